# Sign-off of both levels and the project's own checks

# Find each level's run folder
# The own checks read the final netlist, SPEF and database that signoff
# left in each level's run folder.
SIGNOFF_RUNS ?= $(BUILD)/signoff
LANE_RUN ?= $(SIGNOFF_RUNS)/hfe_lane
TOP_RUN ?= $(SIGNOFF_RUNS)/hfe_top
LANE_SCHEDULE ?= $(LANE)/reports/clock_offsets.tsv
TOP_SCHEDULE ?= $(TOP)/reports/clock_offsets.tsv
LANE_START ?= $(LANE)/floorplan.odb
FLAT_SDC_func ?= constraints/hfe_top.func.sdc
FLAT_SDC_shift ?= constraints/hfe_top.shift.sdc
CHECK_SDCS ?= $(sort $(wildcard constraints/*.sdc))
CHECKS ?= $(BUILD)/own_checks

STA := sta -no_splash -exit
PYTHON := python3
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)/$(corner)))
FLAT_STATUS := $(foreach session,$(FLAT_SESSIONS),$(CHECKS)/flat/$(session)/status)
SLOW_SESSION := $(CHECKS)/flat/func/SS
OWN_CHECKS := insertion_delay clock_skew clock_offsets hold_buffers slvt lane_utilization clock_slew lane_input_slew bank_landings
OWN_STATUS := $(FLAT_STATUS) $(foreach check,$(OWN_CHECKS),$(CHECKS)/$(check).status)

# Rerun on changed or missing inputs
rerun_on = $(wildcard $(1)) $(if $(filter-out $(wildcard $(1)),$(1)),FORCE)

# Run a check and go on
# Its log and exit status are kept. A check that crashes leaves no PASS
# line, and its status counts.
define run_check
	@mkdir -p $(dir $(2))
	@echo "== $(1)"
	@$(3) 2>&1 | tee $(2).log; echo $$? > $(2).status
endef

.PHONY: signoff signoff-levels own-checks signoff-checks signoff-bad-cases

# Sign off both levels
# Each level's run may end OPEN or FAIL without stopping the own checks
# and simulations, which read its folders. The summary fails on a FAIL.
.NOTPARALLEL: signoff
signoff: signoff-levels own-checks latency-table sim-scan-shift sim-four-state
	@$(PYTHON) scripts/checks/summary.py $(CHECKS) --levels hfe_lane hfe_top --simulations sim-scan-shift sim-four-state

# The skew schedule is built first, since each level's run compares it
# with the committed one.
signoff-levels: lane-final top-final skew-schedule
	@mkdir -p $(CHECKS)
	signoff run signoff/hfe_lane.toml --out $(LANE_RUN) 2>&1 | tee $(CHECKS)/signoff_hfe_lane.log || true
	signoff run signoff/hfe_top.toml --out $(TOP_RUN) 2>&1 | tee $(CHECKS)/signoff_hfe_top.log || true

# Run the own checks alone
own-checks: $(OWN_STATUS)

signoff-checks: own-checks
	@$(PYTHON) scripts/checks/summary.py $(CHECKS)

# Time the flat design
# One session runs for each mode and corner.
FLAT_INPUTS := $(TOP_RUN)/layout/final.v $(LANE_RUN)/layout/final.v \
	$(foreach corner,$(FLAT_CORNERS),$(TOP_RUN)/parasitics/$(corner).spef $(LANE_RUN)/parasitics/$(corner).spef)

$(CHECKS)/flat/%/status: scripts/checks/flat_timing.tcl $(call rerun_on,$(FLAT_INPUTS)) $(wildcard $(LANE_SCHEDULE) $(TOP_SCHEDULE))
	@mkdir -p $(@D)
	@echo "== flat timing $*"
	@MODE=$(word 1,$(subst /, ,$*)) CORNER=$(word 2,$(subst /, ,$*)) TOP_RUN=$(TOP_RUN) LANE_RUN=$(LANE_RUN) \
		SDC="$(FLAT_SDC_$(word 1,$(subst /, ,$*)))" LANE_OFFSETS=$(LANE_SCHEDULE) TOP_OFFSETS=$(TOP_SCHEDULE) \
		REPORT_DIR=$(@D) $(STA) scripts/checks/flat_timing.tcl 2>&1 | tee $(@D)/session.log | grep --line-buffered -v "^Warning"; \
		echo $${PIPESTATUS[0]} > $@

# Check the clock tree
$(CHECKS)/insertion_delay.status: scripts/checks/insertion_delay.py $(SLOW_SESSION)/status
	$(call run_check,core_clk insertion delay,$(basename $@),$(PYTHON) $< --sinks $(SLOW_SESSION)/clock_sinks.tsv)

$(CHECKS)/clock_skew.status: scripts/checks/clock_skew.py $(SLOW_SESSION)/status
	$(call run_check,clock skew,$(basename $@),$(PYTHON) $< --sinks $(SLOW_SESSION)/clock_sinks.tsv \
		--lane-offsets $(LANE_SCHEDULE) --top-offsets $(TOP_SCHEDULE))

$(CHECKS)/clock_offsets.status: scripts/checks/clock_offsets.py $(SLOW_SESSION)/status
	$(call run_check,scheduled clock offsets,$(basename $@),$(PYTHON) $< --measured $(SLOW_SESSION)/clock_offsets.tsv \
		--lane-offsets $(LANE_SCHEDULE) --top-offsets $(TOP_SCHEDULE))

# Tabulate core_clk latency by sink class at each corner
.PHONY: latency-table
latency-table: $(CHECKS)/latency_table.rst

$(CHECKS)/latency_table.rst: scripts/checks/latency_table.py $(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat/func/$(corner)/status)
	$(PYTHON) $< --corners $(FLAT_CORNERS) --sinks $(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat/func/$(corner)/clock_sinks.tsv) \
		--out $@

# Check clock-path slew
$(CHECKS)/clock_slew.status: scripts/checks/clock_slew.py $(FLAT_STATUS) $(CHECK_SDCS)
	$(call run_check,clock-path slew,$(basename $@),$(PYTHON) $< --sdc $(CHECK_SDCS) \
		--tables $(foreach session,$(FLAT_SESSIONS),$(CHECKS)/flat/$(session)/clock_slew.tsv))

# Check the slew at the lanes' cells that the top's nets drive
$(CHECKS)/lane_input_slew.status: scripts/checks/lane_input_slew.py $(FLAT_STATUS)
	$(call run_check,lane input slew,$(basename $@),$(PYTHON) $< \
		--tables $(foreach session,$(FLAT_SESSIONS),$(CHECKS)/flat/$(session)/data_slew.tsv))

# Check the cell mix
$(CHECKS)/hold_buffers.status: scripts/checks/hold_buffers.py $(call rerun_on,$(LANE_RUN)/layout/final.v $(TOP_RUN)/layout/final.v)
	$(call run_check,hold-buffer area,$(basename $@),$(PYTHON) $< --lane-netlist $(LANE_RUN)/layout/final.v \
		--top-netlist $(TOP_RUN)/layout/final.v)

$(CHECKS)/slvt.status: scripts/checks/slvt.py $(call rerun_on,$(LANE_RUN)/layout/final.v $(TOP_RUN)/layout/final.v)
	$(call run_check,SLVT share,$(basename $@),$(PYTHON) $< --lane-netlist $(LANE_RUN)/layout/final.v \
		--top-netlist $(TOP_RUN)/layout/final.v)

# Check lane utilization
$(CHECKS)/lane_utilization.status: scripts/checks/lane_utilization.tcl $(call rerun_on,$(LANE_START) $(LANE_RUN)/layout/final.odb)
	$(call run_check,lane utilization,$(basename $@),START_DB=$(LANE_START) FINAL_DB=$(LANE_RUN)/layout/final.odb \
		TARGET_PCT=52 $(OPENROAD) $<)

# Check the grid's landings on the lane's banks
# Sign-off's DRC of the top does not draw the banks inside the lanes'
# layout, so this check matches each of its M4.W.3 markers to a landing.
BANK_LANDING_INPUTS := $(LANE_RUN)/layout/final.odb $(TOP_RUN)/layout/final.odb $(TOP_RUN)/drc/violations.txt

$(CHECKS)/bank_landings.status: scripts/checks/bank_landings.tcl $(call rerun_on,$(BANK_LANDING_INPUTS))
	$(call run_check,bank landings,$(basename $@),LANE_DB=$(LANE_RUN)/layout/final.odb BANK_MASTER=fakeregfile_128x64 \
		TOP_DB=$(TOP_RUN)/layout/final.odb MARKERS=$(TOP_RUN)/drc/violations.txt $(OPENROAD) $<)

# Run the bad cases
# Each check must fail on its bad input, and for the planted reason.
BAD := $(CHECKS)/bad

define bad_case
	@echo "== bad case of $(1)"
	@if $(2) > $(BAD)/$(1).log 2>&1; then echo "$(1) passed its bad case"; exit 1; fi
	@if ! grep "FAIL" $(BAD)/$(1).log | grep -q "$(3)"; then \
		echo "$(1) failed its bad case for another reason:"; tail -3 $(BAD)/$(1).log; exit 1; fi
	@grep "FAIL" $(BAD)/$(1).log | tail -1
endef

signoff-bad-cases: $(SLOW_SESSION)/status
	@mkdir -p $(BAD)/flat
	$(call bad_case,flat_timing,MODE=func CORNER=SS TOP_RUN=$(TOP_RUN) LANE_RUN=$(LANE_RUN) \
		SDC="$(FLAT_SDC_func) tests/cases/bad_flat_timing.sdc" LANE_OFFSETS= TOP_OFFSETS= REPORT_DIR=$(BAD)/flat \
		$(STA) scripts/checks/flat_timing.tcl,negative slack)
	$(PYTHON) tests/cases/bad_insertion_delay.py $(SLOW_SESSION)/clock_sinks.tsv $(BAD)/insertion_delay.tsv
	$(call bad_case,insertion_delay,$(PYTHON) scripts/checks/insertion_delay.py --sinks $(BAD)/insertion_delay.tsv,bad_case)
	$(PYTHON) tests/cases/bad_clock_skew.py $(SLOW_SESSION)/clock_sinks.tsv $(BAD)/clock_skew.tsv
	$(call bad_case,clock_skew,$(PYTHON) scripts/checks/clock_skew.py --sinks $(BAD)/clock_skew.tsv \
		--lane-offsets $(LANE_SCHEDULE) --top-offsets $(TOP_SCHEDULE),bad_case)
	$(PYTHON) tests/cases/bad_clock_offsets.py $(BAD)/clock_offsets
	$(call bad_case,clock_offsets,$(PYTHON) scripts/checks/clock_offsets.py --measured $(BAD)/clock_offsets/measured.tsv \
		--lane-offsets $(BAD)/clock_offsets/lane.tsv --top-offsets $(BAD)/clock_offsets/top.tsv,bad_case)
	$(PYTHON) tests/cases/bad_hold_buffers.py $(LANE_RUN)/layout/final.v $(BAD)/hold_buffers.v
	$(call bad_case,hold_buffers,$(PYTHON) scripts/checks/hold_buffers.py --lane-netlist $(BAD)/hold_buffers.v \
		--top-netlist $(TOP_RUN)/layout/final.v,hold buffers take)
	$(PYTHON) tests/cases/bad_slvt.py $(LANE_RUN)/layout/final.v $(BAD)/slvt.v
	$(call bad_case,slvt,$(PYTHON) scripts/checks/slvt.py --lane-netlist $(BAD)/slvt.v \
		--top-netlist $(TOP_RUN)/layout/final.v,hfe_lane)
	DATABASE=$(LANE_START) CASE_OUT=$(BAD)/lane_start.odb $(OPENROAD) tests/cases/bad_lane_utilization.tcl
	$(call bad_case,lane_utilization,START_DB=$(BAD)/lane_start.odb FINAL_DB=$(LANE_RUN)/layout/final.odb \
		TARGET_PCT=52 $(OPENROAD) scripts/checks/lane_utilization.tcl,does not round)
	$(call bad_case,clock_slew,$(PYTHON) scripts/checks/clock_slew.py --sdc $(CHECK_SDCS) tests/cases/bad_clock_slew.sdc \
		--tables $(SLOW_SESSION)/clock_slew.tsv,over)
	$(call bad_case,lane_input_slew,$(PYTHON) scripts/checks/lane_input_slew.py \
		--tables tests/cases/bad_lane_input_slew/func/SS/data_slew.tsv,u_lane7/hold2455/A)
	$(PYTHON) tests/cases/bad_latency_table.py $(CHECKS)/flat/func/FF/clock_sinks.tsv $(BAD)/latency_table_FF.tsv
	$(call bad_case,latency_table,$(PYTHON) scripts/checks/latency_table.py --corners SS FF \
		--sinks $(SLOW_SESSION)/clock_sinks.tsv $(BAD)/latency_table_FF.tsv --out $(BAD)/latency_table.rst,has no sink)
	LANE_DB=$(LANE_RUN)/layout/final.odb BAD_DB=$(BAD)/bank_landings.odb $(OPENROAD) tests/cases/bad_bank_landings.tcl
	$(call bad_case,bank_landings,LANE_DB=$(BAD)/bank_landings.odb BANK_MASTER=fakeregfile_128x64 \
		TOP_DB=$(TOP_RUN)/layout/final.odb MARKERS=$(TOP_RUN)/drc/violations.txt \
		$(OPENROAD) scripts/checks/bank_landings.tcl,not on a bank pin)
	$(PYTHON) tests/cases/bad_bank_landings_drc.py --markers $(TOP_RUN)/drc/violations.txt --out $(BAD)/bank_landings_drc.txt
	$(call bad_case,bank_landings_drc,LANE_DB=$(LANE_RUN)/layout/final.odb BANK_MASTER=fakeregfile_128x64 \
		TOP_DB=$(TOP_RUN)/layout/final.odb MARKERS=$(BAD)/bank_landings_drc.txt \
		$(OPENROAD) scripts/checks/bank_landings.tcl,: 1 of [0-9]* M4.W.3 markers lie off every bank landing (first at (20.0 20.0) (20.0 20.096)))
	LANE_DB=$(LANE_RUN)/layout/final.odb LANE_PLACEMENT=tests/cases/bad_bank_landings/lanes.tsv \
		BAD_MARKERS=$(BAD)/bank_landings_case.txt $(OPENROAD) tests/cases/bad_bank_landings/markers.tcl
	$(call bad_case,bank_landings_case,LANE_DB=$(LANE_RUN)/layout/final.odb BANK_MASTER=fakeregfile_128x64 \
		LANE_PLACEMENT=tests/cases/bad_bank_landings/lanes.tsv MARKERS=$(BAD)/bank_landings_case.txt \
		$(OPENROAD) scripts/checks/bank_landings.tcl,: 1 of [0-9]* M4.W.3 markers lie off every bank landing (first at (20.0 20.0) (20.0 20.096)))
	@echo "Every own check failed on its bad case"

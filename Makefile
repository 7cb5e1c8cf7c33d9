# Watrous-HFE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

BUILD ?= build
LANE := $(BUILD)/hfe_lane
TOP := $(BUILD)/hfe_top
KEY := scripts/content_key.sh
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q -c

# Sources
# The flow maps clock_gate and clock_mux to cells, so their behavioural
# wrappers are left out of synthesis.
FLOW_CELLS := flow/cells/clock_gate.v flow/cells/clock_mux.v
COMMON_RTL := $(filter-out rtl/common/clock_gate.sv rtl/common/clock_mux.sv,$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL ?= $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
LANE_UNITS := event_capture event_fifo issue_window timestamp_rf interval_bin bank_router hist_bank frame_scan
TOP_UNITS := clock_reset register_port frame_control readout_arbiter slope_unit flux_convert flux_map flux_stream cal_store
SYNTH_SCRIPTS := flow/synth.tcl flow/abc.script $(FLOW_CELLS)
COMMON_SCRIPTS := flow/common.tcl

# Level settings passed to the tools
LANE_ENV := DESIGN=hfe_lane OUT_DIR=$(LANE) MACROS=fakeregfile_128x64 BLOCKS= BLOCK_DIR= \
	SDC_FUNC=constraints/hfe_lane.func.sdc SDC_SHIFT=constraints/hfe_lane.shift.sdc

# Lane views for the top
# They come from the routed lane. CI, which stops at placement, times the
# top's early run on views of the placed lane, kept in a folder of their own.
LANE_VIEW_SOURCE ?= final
LANE_VIEW_DIR := $(LANE)/$(if $(filter place,$(LANE_VIEW_SOURCE)),abstract_place,abstract)
LANE_VIEWS := $(LANE_VIEW_DIR)/hfe_lane.lef $(LANE_VIEW_DIR)/hfe_lane.slow.lib $(LANE_VIEW_DIR)/hfe_lane.fast.lib \
	$(LANE_VIEW_DIR)/hfe_lane.typical.lib
TOP_ENV := DESIGN=hfe_top OUT_DIR=$(TOP) MACROS="fakeram_256x64 fakeram7_256x32" BLOCKS=hfe_lane \
	BLOCK_DIR=$(LANE_VIEW_DIR) SDC_FUNC=constraints/hfe_top.func.sdc SDC_SHIFT=constraints/hfe_top.shift.sdc

.PHONY: FORCE lane-synth lane-floorplan lane-pdn lane-global-place lane-repair-design lane-repair lane-place lane-abstract \
	top-synth top-floorplan top-pdn top-pads top-global-place top-repair-design top-repair top-place \
	ci-flow check-floorplan check-floorplan-bad early-lane early-top pictures pictures-final clean-lane clean-top

# Lane stages
lane-synth: $(LANE)/synth.v
lane-floorplan: $(LANE)/floorplan.odb
lane-pdn: $(LANE)/pdn.odb
lane-global-place: $(LANE)/global_place.odb
lane-repair-design: $(LANE)/repair_design.odb
lane-repair: $(LANE)/repair_timing.odb
lane-place: $(LANE)/place.odb
lane-abstract: $(LANE_VIEWS)

$(LANE)/synth.key: FORCE
	@$(KEY) $@ $(LANE_RTL) $(SYNTH_SCRIPTS) "$(LANE_UNITS)"

$(LANE)/synth.v: $(LANE)/synth.key
	@mkdir -p $(LANE)/logs $(LANE)/reports
	DESIGN=hfe_lane OUT_DIR=$(LANE) RTL_FILES="$(LANE_RTL)" KEEP_MODULES="$(LANE_UNITS)" BLACKBOXES= \
		$(YOSYS) flow/synth.tcl 2>&1 | tee $(LANE)/logs/synth.log

$(LANE)/floorplan.key: $(LANE)/synth.v FORCE
	@$(KEY) $@ $< $(COMMON_SCRIPTS) flow/hfe_lane/config.tcl flow/hfe_lane/floorplan.tcl flow/scan_swap.tcl constraints/hfe_lane.func.sdc

$(LANE)/floorplan.odb: $(LANE)/floorplan.key
	$(LANE_ENV) $(OPENROAD) flow/hfe_lane/floorplan.tcl 2>&1 | tee $(LANE)/logs/floorplan.log

$(LANE)/pdn.key: $(LANE)/floorplan.odb FORCE
	@$(KEY) $@ $< $(COMMON_SCRIPTS) flow/hfe_lane/config.tcl flow/hfe_lane/pdn.tcl

$(LANE)/pdn.odb: $(LANE)/pdn.key
	$(LANE_ENV) $(OPENROAD) flow/hfe_lane/pdn.tcl 2>&1 | tee $(LANE)/logs/pdn.log

$(LANE)/global_place.key: $(LANE)/pdn.odb FORCE
	@$(KEY) $@ $< $(COMMON_SCRIPTS) flow/hfe_lane/config.tcl flow/global_place.tcl flow/scan_stitch.tcl constraints/hfe_lane.func.sdc

$(LANE)/global_place.odb: $(LANE)/global_place.key
	$(LANE_ENV) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LANE)/logs/global_place.log

$(LANE)/repair_design.key: $(LANE)/global_place.odb FORCE
	@$(KEY) $@ $< $(COMMON_SCRIPTS) flow/hfe_lane/config.tcl flow/repair_design.tcl flow/split_fanout.tcl constraints/hfe_lane.func.sdc

$(LANE)/repair_design.odb: $(LANE)/repair_design.key
	$(LANE_ENV) $(OPENROAD) flow/repair_design.tcl 2>&1 | tee $(LANE)/logs/repair_design.log

$(LANE)/repair_timing.key: $(LANE)/repair_design.odb FORCE
	@$(KEY) $@ $< $(COMMON_SCRIPTS) flow/hfe_lane/config.tcl flow/repair_timing.tcl constraints/hfe_lane.func.sdc

$(LANE)/repair_timing.odb: $(LANE)/repair_timing.key
	$(LANE_ENV) $(OPENROAD) flow/repair_timing.tcl 2>&1 | tee $(LANE)/logs/repair_timing.log

$(LANE)/place.key: $(LANE)/repair_timing.odb FORCE
	@$(KEY) $@ $< $(COMMON_SCRIPTS) flow/hfe_lane/config.tcl flow/detail_place.tcl constraints/hfe_lane.func.sdc

$(LANE)/place.odb: $(LANE)/place.key
	$(LANE_ENV) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LANE)/logs/detail_place.log

# Lane views for the top
# Each corner's Liberty is written in a session of its own, since with
# several corners loaded the fast view gets the slow clock-to-output.
$(LANE_VIEW_DIR)/views.key: $(LANE)/$(LANE_VIEW_SOURCE).odb FORCE
	@$(KEY) $@ $< $(COMMON_SCRIPTS) flow/abstract.tcl flow/parasitics.tcl constraints/hfe_lane.func.sdc

$(LANE_VIEW_DIR)/hfe_lane.lef: $(LANE_VIEW_DIR)/views.key
	$(LANE_ENV) VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW_DIR=$(LANE_VIEW_DIR) CORNERS=slow VIEW=lef \
		$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(LANE)/logs/views_$(LANE_VIEW_SOURCE)_lef.log

$(LANE_VIEW_DIR)/hfe_lane.%.lib: $(LANE_VIEW_DIR)/views.key
	$(LANE_ENV) VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW_DIR=$(LANE_VIEW_DIR) CORNERS=$* VIEW=liberty \
		$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(LANE)/logs/views_$(LANE_VIEW_SOURCE)_$*.log

# Top stages
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-global-place: $(TOP)/global_place.odb
top-repair-design: $(TOP)/repair_design.odb
top-repair: $(TOP)/repair_timing.odb
top-place: $(TOP)/place.odb

$(TOP)/synth.key: FORCE
	@$(KEY) $@ $(TOP_RTL) $(SYNTH_SCRIPTS) "$(TOP_UNITS)"

$(TOP)/synth.v: $(TOP)/synth.key
	@mkdir -p $(TOP)/logs $(TOP)/reports
	DESIGN=hfe_top OUT_DIR=$(TOP) RTL_FILES="$(TOP_RTL)" KEEP_MODULES="$(TOP_UNITS)" BLACKBOXES=hfe_lane \
		$(YOSYS) flow/synth.tcl 2>&1 | tee $(TOP)/logs/synth.log

$(TOP)/floorplan.key: $(TOP)/synth.v $(LANE_VIEWS) FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/floorplan.tcl flow/scan_swap.tcl constraints/hfe_top.func.sdc

$(TOP)/floorplan.odb: $(TOP)/floorplan.key
	$(TOP_ENV) $(OPENROAD) flow/hfe_top/floorplan.tcl 2>&1 | tee $(TOP)/logs/floorplan.log

$(TOP)/pdn.key: $(TOP)/floorplan.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/pdn.tcl

$(TOP)/pdn.odb: $(TOP)/pdn.key
	$(TOP_ENV) $(OPENROAD) flow/hfe_top/pdn.tcl 2>&1 | tee $(TOP)/logs/pdn.log

# Bonding pad sources for sign-off, from the top's M9 straps
top-pads: $(TOP)/pdn.odb
	$(TOP_ENV) DATABASE=$(TOP)/pdn.odb $(OPENROAD) scripts/pad_sources.tcl 2>&1 | tee $(TOP)/logs/pad_sources.log

$(TOP)/global_place.key: $(TOP)/pdn.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/global_place.tcl flow/scan_stitch.tcl constraints/hfe_top.func.sdc

$(TOP)/global_place.odb: $(TOP)/global_place.key
	$(TOP_ENV) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(TOP)/logs/global_place.log

$(TOP)/repair_design.key: $(TOP)/global_place.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/repair_design.tcl constraints/hfe_top.func.sdc

$(TOP)/repair_design.odb: $(TOP)/repair_design.key
	$(TOP_ENV) $(OPENROAD) flow/repair_design.tcl 2>&1 | tee $(TOP)/logs/repair_design.log

$(TOP)/repair_timing.key: $(TOP)/repair_design.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/repair_timing.tcl constraints/hfe_top.func.sdc

$(TOP)/repair_timing.odb: $(TOP)/repair_timing.key
	$(TOP_ENV) $(OPENROAD) flow/repair_timing.tcl 2>&1 | tee $(TOP)/logs/repair_timing.log

$(TOP)/place.key: $(TOP)/repair_timing.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/detail_place.tcl constraints/hfe_top.func.sdc

$(TOP)/place.odb: $(TOP)/place.key
	$(TOP_ENV) $(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(TOP)/logs/detail_place.log

# Flow check for CI
# The lane through global placement, read back in each mode, must have
# no unconstrained endpoint, no SDC name that matches nothing, legal
# SRAMs and every supply pin on the grid.
ci-flow: $(LANE)/global_place.odb
	$(LANE_ENV) MODE=func $(OPENROAD) flow/ci_check.tcl 2>&1 | tee $(LANE)/logs/ci_check_func.log
	$(LANE_ENV) MODE=shift $(OPENROAD) flow/ci_check.tcl 2>&1 | tee $(LANE)/logs/ci_check_shift.log

# Floorplan and scan targets on the placed lane
check-floorplan: $(LANE)/place.odb
	$(LANE_ENV) DATABASE=$(LANE)/place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LANE)/logs/check_floorplan.log

# The same check must fail on a lane with a bank turned the wrong way and
# on a lane whose chain ends on a synchronizer's first stage
check-floorplan-bad: $(LANE)/place.odb
	@mkdir -p $(BUILD)/cases
	@for case in bad_orientation bad_chain_end; do \
		$(LANE_ENV) DATABASE=$(LANE)/place.odb CASE_OUT=$(BUILD)/cases/$$case.odb \
			$(OPENROAD) tests/cases/$$case.tcl 2>&1 | tee $(LANE)/logs/$$case.log || exit 1; \
		if $(LANE_ENV) DATABASE=$(BUILD)/cases/$$case.odb $(OPENROAD) scripts/check_floorplan.tcl \
			> $(LANE)/logs/check_floorplan_$$case.log 2>&1; then \
			echo "check_floorplan passed the bad lane $$case"; exit 1; \
		fi; \
		grep "FAIL" $(LANE)/logs/check_floorplan_$$case.log; echo "check_floorplan failed on $$case, as it must"; \
	done

# Constraints and taps of the placed lane in signoff
early-lane: $(LANE)/place.odb
	signoff run signoff/hfe_lane.toml --early $(LANE)/place.odb --out $(BUILD)/flow/early_lane

# The top's constraints on its synthesized netlist, with the lane's views
early-top: $(TOP)/synth.v $(LANE_VIEWS)
	signoff run signoff/hfe_top.toml --early $(TOP)/synth.v -D lane_views=$(notdir $(LANE_VIEW_DIR)) \
		--out $(BUILD)/flow/early_top

# Pictures of the placed levels
pictures: $(LANE)/place.odb $(TOP)/place.odb
	DATABASE=$(LANE)/place.odb OUTLINE=$(LANE)/reports/place.outline.txt $(OPENROAD) scripts/layout_outline.tcl
	python3 scripts/layout_picture.py $(LANE)/reports/place.outline.txt $(LANE)/reports/place.png 6
	DATABASE=$(TOP)/place.odb OUTLINE=$(TOP)/reports/place.outline.txt $(OPENROAD) scripts/layout_outline.tcl
	python3 scripts/layout_picture.py $(TOP)/reports/place.outline.txt $(TOP)/reports/place.png 1.6

# Pictures of the routed levels, fill left out
pictures-final: $(LANE)/final.odb $(TOP)/final.odb
	DATABASE=$(LANE)/final.odb OUTLINE=$(LANE)/reports/final.outline.txt $(OPENROAD) scripts/layout_outline.tcl
	python3 scripts/layout_picture.py $(LANE)/reports/final.outline.txt $(LANE)/reports/final.png 6
	DATABASE=$(TOP)/final.odb OUTLINE=$(TOP)/reports/final.outline.txt $(OPENROAD) scripts/layout_outline.tcl
	python3 scripts/layout_picture.py $(TOP)/reports/final.outline.txt $(TOP)/reports/final.png 1.6

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

# Model self-test and throughput estimate
.PHONY: model ci ci-bench ci-early
model:
	python3 model/hfe_model.py --selftest
	python3 model/hfe_model.py

# Function checks of both levels in signoff
ci-bench:
	signoff run signoff/hfe_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/lane_function
	signoff run signoff/hfe_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/top_function

# Constraints of every level before routing
ci-early: early-lane
	$(MAKE) early-top LANE_VIEW_SOURCE=place

# The test command
ci: model ci-bench sim-reset-split sim-reset-split-bad ci-flow ci-early check-floorplan check-floorplan-bad
	@echo "CI PASS"

# Backend stages, sign-off and gate-level simulations
include mk/backend.mk mk/signoff.mk mk/gatesim.mk mk/views.mk mk/probes.mk mk/reset_split.mk

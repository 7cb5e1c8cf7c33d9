# Gate-level simulations

GATESIM := $(BUILD)/gatesim
GATESIM_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_CELLS = $(sort $(wildcard $(GATESIM_MODELS)/asap7sc7p5t_*.v)) $(GATESIM_MODELS)/empty.v
GATESIM_SCRIPTS := scripts/gatesim/netlist.py scripts/gatesim/prepare_netlist.py scripts/gatesim/scan_chains.py
GATESIM_SRAMS := sim/fakeregfile_128x64.sv sim/fakeram_256x64.sv sim/fakeram7_256x32.sv
IVERILOG := iverilog -g2012 -Wno-timescale

# Final netlists, from sign-off's layout run if there is one, else from the flow
LANE_NETLIST ?= $(firstword $(wildcard $(BUILD)/signoff/hfe_lane/layout/final.v) $(LANE)/final.v)
TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/signoff/hfe_top/layout/final.v) $(TOP)/final.v)

.PHONY: sim-scan-shift sim-scan-shift-lane sim-scan-shift-top sim-four-state sim-four-state-lane sim-four-state-top \
	gatesim-bad-cases

sim-scan-shift: sim-scan-shift-lane sim-scan-shift-top
sim-four-state: sim-four-state-lane sim-four-state-top

# Run a bench and pass only on its own PASS line
# Arguments: log, title, command, pass line
define run_bench
	@echo "$(2)"
	@start=$$(date +%s); $(3) 2>&1 | tee $(1); echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(1)
	@grep -q "^$(4)" $(1) || { echo "$(2) did not pass"; exit 1; }
endef

# Netlist of a database, for runs before the final netlist exists
$(GATESIM)/%.v: $(GATESIM)/%.odb scripts/gatesim/write_netlist.tcl
	DATABASE=$< NETLIST=$@ $(OPENROAD) scripts/gatesim/write_netlist.tcl

# Netlist keys
# The netlists are read by content, since a sign-off folder copied in
# keeps its files' dates: a run's sim.v newer than a new netlist would
# otherwise be taken as up to date.
$(GATESIM)/hfe_lane/netlist.key: $(LANE_NETLIST) FORCE
	@$(KEY) $@ $(LANE_NETLIST) $(GATESIM_SCRIPTS)

$(GATESIM)/hfe_top/netlist.key: $(TOP_NETLIST) $(LANE_NETLIST) FORCE
	@$(KEY) $@ $(TOP_NETLIST) $(LANE_NETLIST) $(GATESIM_SCRIPTS)

# Lane chains, netlist and benches
$(GATESIM)/hfe_lane/chains.mem: $(GATESIM)/hfe_lane/netlist.key
	@mkdir -p $(@D)
	python3 scripts/gatesim/scan_chains.py --netlist $(LANE_NETLIST) --top hfe_lane \
		--report $(@D)/chains.txt --memory $@

$(GATESIM)/hfe_lane/sim.v: $(GATESIM)/hfe_lane/netlist.key
	@mkdir -p $(@D)
	python3 scripts/gatesim/prepare_netlist.py --netlist $(LANE_NETLIST) --output $@ --wrappers $(@D)/flops.v \
		--cells $(@D)/cells.txt

$(GATESIM)/hfe_lane/scan.vvp: $(GATESIM)/hfe_lane/sim.v tb/gl/hfe_lane_scan_tb.sv tb/gl/scan_check.svh
	$(IVERILOG) -o $@ -I tb/gl -s hfe_lane_scan_tb tb/gl/hfe_lane_scan_tb.sv $(@D)/flops.v $< $(GATESIM_SRAMS) \
		$(GATESIM_CELLS) > $(@D)/scan_compile.log 2>&1 || { cat $(@D)/scan_compile.log; exit 1; }

$(GATESIM)/hfe_lane/reset.vvp: $(GATESIM)/hfe_lane/sim.v tb/gl/hfe_lane_reset_tb.sv
	$(IVERILOG) -o $@ -s hfe_lane_reset_tb tb/gl/hfe_lane_reset_tb.sv $(@D)/flops.v $< $(GATESIM_SRAMS) \
		$(GATESIM_CELLS) > $(@D)/reset_compile.log 2>&1 || { cat $(@D)/reset_compile.log; exit 1; }

# Top chains, flat netlist with the lanes, and benches
$(GATESIM)/hfe_top/chains.mem: $(GATESIM)/hfe_top/netlist.key
	@mkdir -p $(@D)
	python3 scripts/gatesim/scan_chains.py --netlist $(TOP_NETLIST) --netlist $(LANE_NETLIST) --top hfe_top \
		--report $(@D)/chains.txt --memory $@

$(GATESIM)/hfe_top/sim.v: $(GATESIM)/hfe_top/netlist.key
	@mkdir -p $(@D)
	python3 scripts/gatesim/prepare_netlist.py --netlist $(TOP_NETLIST) --netlist $(LANE_NETLIST) --output $@ \
		--wrappers $(@D)/flops.v --cells $(@D)/cells.txt

$(GATESIM)/hfe_top/scan.vvp: $(GATESIM)/hfe_top/sim.v tb/gl/hfe_top_scan_tb.sv tb/gl/scan_check.svh
	$(IVERILOG) -o $@ -I tb/gl -s hfe_top_scan_tb tb/gl/hfe_top_scan_tb.sv $(@D)/flops.v $< $(GATESIM_SRAMS) \
		$(GATESIM_CELLS) > $(@D)/scan_compile.log 2>&1 || { cat $(@D)/scan_compile.log; exit 1; }

$(GATESIM)/hfe_top/reset.vvp: $(GATESIM)/hfe_top/sim.v tb/gl/hfe_top_reset_tb.sv
	$(IVERILOG) -o $@ -s hfe_top_reset_tb tb/gl/hfe_top_reset_tb.sv $(@D)/flops.v $< $(GATESIM_SRAMS) \
		$(GATESIM_CELLS) > $(@D)/reset_compile.log 2>&1 || { cat $(@D)/reset_compile.log; exit 1; }

# Scan shift through every chain
sim-scan-shift-lane: $(GATESIM)/hfe_lane/scan.vvp $(GATESIM)/hfe_lane/chains.mem
	$(call run_bench,$(GATESIM)/hfe_lane/scan.log,hfe_lane scan shift,vvp -n $< +chains=$(GATESIM)/hfe_lane/chains.mem,SCAN SHIFT PASS)

sim-scan-shift-top: $(GATESIM)/hfe_top/scan.vvp $(GATESIM)/hfe_top/chains.mem
	$(call run_bench,$(GATESIM)/hfe_top/scan.log,hfe_top scan shift,vvp -n $< +chains=$(GATESIM)/hfe_top/chains.mem,SCAN SHIFT PASS)

# Four-state reset check
sim-four-state-lane: $(GATESIM)/hfe_lane/reset.vvp
	$(call run_bench,$(GATESIM)/hfe_lane/reset.log,hfe_lane four-state reset,vvp -n $<,FOUR STATE PASS)

sim-four-state-top: $(GATESIM)/hfe_top/reset.vvp
	$(call run_bench,$(GATESIM)/hfe_top/reset.log,hfe_top four-state reset,vvp -n $<,FOUR STATE PASS)

# Bad lane netlists
# A broken link and two swapped flops must stop the chain extraction, a
# flop with its scan enable stuck low the scan shift, and a control output
# flop without its reset the four-state check.
GATESIM_CASES := $(GATESIM)/cases

$(GATESIM_CASES)/%/netlist.v: $(LANE_NETLIST) tests/cases/gatesim_bad_netlist.py $(GATESIM_SCRIPTS)
	@mkdir -p $(@D)
	python3 tests/cases/gatesim_bad_netlist.py --case $* --netlist $(LANE_NETLIST) --output $@

$(GATESIM_CASES)/%/sim.v: $(GATESIM_CASES)/%/netlist.v $(GATESIM_SCRIPTS)
	@mkdir -p $(@D)
	python3 scripts/gatesim/prepare_netlist.py --netlist $< --output $@ --wrappers $(@D)/flops.v

gatesim-bad-cases: $(GATESIM_CASES)/broken_link/netlist.v $(GATESIM_CASES)/swapped_flops/netlist.v \
		$(GATESIM_CASES)/scan_enable_stuck/sim.v $(GATESIM_CASES)/control_without_reset/sim.v \
		$(GATESIM)/hfe_lane/chains.mem
	@for case in broken_link swapped_flops; do \
		if python3 scripts/gatesim/scan_chains.py --netlist $(GATESIM_CASES)/$$case/netlist.v --top hfe_lane \
			--report $(GATESIM_CASES)/$$case/chains.txt --memory $(GATESIM_CASES)/$$case/chains.mem \
			> $(GATESIM_CASES)/$$case/chains.log 2>&1; then \
			echo "chain extraction passed the bad netlist $$case"; exit 1; \
		fi; \
		grep -m 3 "FAULT" $(GATESIM_CASES)/$$case/chains.log; echo "chain extraction failed on $$case, as it must"; \
	done
	@case=scan_enable_stuck; \
	$(IVERILOG) -o $(GATESIM_CASES)/$$case/scan.vvp -I tb/gl -s hfe_lane_scan_tb tb/gl/hfe_lane_scan_tb.sv \
		$(GATESIM_CASES)/$$case/flops.v $(GATESIM_CASES)/$$case/sim.v $(GATESIM_SRAMS) $(GATESIM_CELLS) \
		> $(GATESIM_CASES)/$$case/compile.log 2>&1 || { cat $(GATESIM_CASES)/$$case/compile.log; exit 1; }; \
	python3 scripts/gatesim/scan_chains.py --netlist $(GATESIM_CASES)/$$case/netlist.v --top hfe_lane \
		--report $(GATESIM_CASES)/$$case/chains.txt --memory $(GATESIM_CASES)/$$case/chains.mem \
		> $(GATESIM_CASES)/$$case/chains.log 2>&1 || { cat $(GATESIM_CASES)/$$case/chains.log; exit 1; }; \
	vvp -n $(GATESIM_CASES)/$$case/scan.vvp +chains=$(GATESIM_CASES)/$$case/chains.mem > $(GATESIM_CASES)/$$case/scan.log 2>&1; \
	if grep -q "^SCAN SHIFT PASS" $(GATESIM_CASES)/$$case/scan.log; then \
		echo "scan shift passed the bad netlist $$case"; exit 1; \
	fi; \
	grep -m 3 "ERROR\|FAIL" $(GATESIM_CASES)/$$case/scan.log; echo "scan shift failed on $$case, as it must"
	@case=control_without_reset; \
	$(IVERILOG) -o $(GATESIM_CASES)/$$case/reset.vvp -s hfe_lane_reset_tb tb/gl/hfe_lane_reset_tb.sv \
		$(GATESIM_CASES)/$$case/flops.v $(GATESIM_CASES)/$$case/sim.v $(GATESIM_SRAMS) $(GATESIM_CELLS) \
		> $(GATESIM_CASES)/$$case/compile.log 2>&1 || { cat $(GATESIM_CASES)/$$case/compile.log; exit 1; }; \
	vvp -n $(GATESIM_CASES)/$$case/reset.vvp > $(GATESIM_CASES)/$$case/reset.log 2>&1; \
	if grep -q "^FOUR STATE PASS" $(GATESIM_CASES)/$$case/reset.log; then \
		echo "four-state check passed the bad netlist $$case"; exit 1; \
	fi; \
	grep -m 3 "ERROR\|FAIL" $(GATESIM_CASES)/$$case/reset.log; echo "four-state check failed on $$case, as it must"

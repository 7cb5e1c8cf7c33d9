# Backend stages of both levels

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= $(firstword $(wildcard /opt/eda/bin/python3) python3)
GDS_TECHNOLOGY := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The SRAMs ship no layout, so their cells stay empty in the stream
GDS_ALLOW_EMPTY := fake.*

.PHONY: lane-cts lane-route lane-final lane-views top-cts top-route top-final

# Lane clock tree, offsets and repair
lane-cts: $(LANE)/repair_post_cts.odb

$(LANE)/cts.key: $(LANE)/place.odb FORCE
	@$(KEY) $@ $< $(COMMON_SCRIPTS) flow/hfe_lane/config.tcl flow/hfe_lane/backend.tcl flow/cts.tcl flow/gate_balance.tcl \
		constraints/hfe_lane.func.sdc

$(LANE)/cts.odb: $(LANE)/cts.key
	$(LANE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LANE)/logs/cts.log

$(LANE)/clock_offsets.key: $(LANE)/cts.odb FORCE
	@$(KEY) $@ $< $(COMMON_SCRIPTS) flow/hfe_lane/config.tcl flow/hfe_lane/backend.tcl flow/clock_offsets.tcl constraints/hfe_lane.func.sdc

$(LANE)/clock_offsets.odb: $(LANE)/clock_offsets.key
	$(LANE_ENV) $(OPENROAD) flow/clock_offsets.tcl 2>&1 | tee $(LANE)/logs/clock_offsets.log

$(LANE)/repair_post_cts.key: $(LANE)/clock_offsets.odb FORCE
	@$(KEY) $@ $< $(COMMON_SCRIPTS) flow/hfe_lane/config.tcl flow/hfe_lane/backend.tcl flow/repair_post_cts.tcl constraints/hfe_lane.func.sdc

$(LANE)/repair_post_cts.odb: $(LANE)/repair_post_cts.key
	$(LANE_ENV) $(OPENROAD) flow/repair_post_cts.tcl 2>&1 | tee $(LANE)/logs/repair_post_cts.log

$(LANE)/repair_shift.key: $(LANE)/repair_post_cts.odb FORCE
	@$(KEY) $@ $< $(COMMON_SCRIPTS) flow/hfe_lane/config.tcl flow/hfe_lane/backend.tcl flow/repair_shift.tcl constraints/hfe_lane.shift.sdc

$(LANE)/repair_shift.odb: $(LANE)/repair_shift.key
	$(LANE_ENV) $(OPENROAD) flow/repair_shift.tcl 2>&1 | tee $(LANE)/logs/repair_shift.log

# Lane routing
lane-route: $(LANE)/detail_route.odb

$(LANE)/global_route.key: $(LANE)/repair_shift.odb FORCE
	@$(KEY) $@ $< $(COMMON_SCRIPTS) flow/hfe_lane/config.tcl flow/hfe_lane/backend.tcl flow/global_route.tcl constraints/hfe_lane.func.sdc

$(LANE)/global_route.odb: $(LANE)/global_route.key
	$(LANE_ENV) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LANE)/logs/global_route.log

$(LANE)/detail_route.key: $(LANE)/global_route.odb FORCE
	@$(KEY) $@ $< $(COMMON_SCRIPTS) flow/hfe_lane/config.tcl flow/hfe_lane/backend.tcl flow/detail_route.tcl flow/parasitics.tcl constraints/hfe_lane.func.sdc

$(LANE)/detail_route.odb: $(LANE)/detail_route.key
	$(LANE_ENV) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LANE)/logs/detail_route.log

# Lane SRAM clock offsets on the routed database
# The banks' clock buffers are sized again on extracted wires, since the
# offsets chosen on the placement estimate came out 14 to 24 ps short of
# the plan once routed (bank 3 at 76.5 ps in lane run 25).
$(LANE)/sram_offsets.key: $(LANE)/detail_route.odb FORCE
	@$(KEY) $@ $< $(LANE)/detail_route.spef $(COMMON_SCRIPTS) flow/hfe_lane/config.tcl flow/hfe_lane/backend.tcl flow/sram_offset_eco.tcl \
		flow/parasitics.tcl constraints/hfe_lane.func.sdc constraints/hfe_lane.shift.sdc

$(LANE)/sram_offsets.odb: $(LANE)/sram_offsets.key
	$(LANE_ENV) $(OPENROAD) flow/sram_offset_eco.tcl 2>&1 | tee $(LANE)/logs/sram_offsets.log

# Lane fill, final views and layout stream
lane-final: $(LANE)/final.gds

$(LANE)/final.key: $(LANE)/sram_offsets.odb FORCE
	@$(KEY) $@ $< $(COMMON_SCRIPTS) flow/hfe_lane/config.tcl flow/hfe_lane/backend.tcl flow/finish.tcl flow/parasitics.tcl constraints/hfe_lane.func.sdc

$(LANE)/final.odb: $(LANE)/final.key
	$(LANE_ENV) FINISH_FROM=sram_offsets $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LANE)/logs/finish.log

$(LANE)/final.gds.key: $(LANE)/final.odb FORCE
	@$(KEY) $@ $< scripts/write_gds.py

$(LANE)/final.gds: $(LANE)/final.gds.key
	$(PYTHON_EXE) scripts/write_gds.py --design hfe_lane --def $(LANE)/final.def --lyt $(GDS_TECHNOLOGY) \
		--lef $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --gds $(KIT_GDS) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | tee $(LANE)/logs/write_gds.log

# Lane views for the top, from the routed lane
# The Makefile writes the LEF and each corner's Liberty, and the stream
# joins them here.
lane-views: $(LANE_VIEWS) $(LANE)/abstract/hfe_lane.gds

$(LANE)/abstract/hfe_lane.gds: $(LANE)/final.gds
	@mkdir -p $(LANE)/abstract
	cp $< $@

# Top clock tree, offsets and repair
top-cts: $(TOP)/repair_post_cts.odb

$(TOP)/cts.key: $(TOP)/place.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl flow/cts.tcl constraints/hfe_top.func.sdc

$(TOP)/cts.odb: $(TOP)/cts.key
	$(TOP_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(TOP)/logs/cts.log

$(TOP)/clock_offsets.key: $(TOP)/cts.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl flow/clock_offsets.tcl constraints/hfe_top.func.sdc

$(TOP)/clock_offsets.odb: $(TOP)/clock_offsets.key
	$(TOP_ENV) $(OPENROAD) flow/clock_offsets.tcl 2>&1 | tee $(TOP)/logs/clock_offsets.log

$(TOP)/repair_post_cts.key: $(TOP)/clock_offsets.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl flow/repair_post_cts.tcl constraints/hfe_top.func.sdc

$(TOP)/repair_post_cts.odb: $(TOP)/repair_post_cts.key
	$(TOP_ENV) $(OPENROAD) flow/repair_post_cts.tcl 2>&1 | tee $(TOP)/logs/repair_post_cts.log

$(TOP)/repair_shift.key: $(TOP)/repair_post_cts.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl flow/repair_shift.tcl constraints/hfe_top.shift.sdc

$(TOP)/repair_shift.odb: $(TOP)/repair_shift.key
	$(TOP_ENV) $(OPENROAD) flow/repair_shift.tcl 2>&1 | tee $(TOP)/logs/repair_shift.log

# Top routing
top-route: $(TOP)/detail_route.odb

$(TOP)/global_route.key: $(TOP)/repair_shift.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl flow/hfe_top/routing.tcl flow/global_route.tcl flow/gr_repair.tcl flow/block_clock_guides.tcl constraints/hfe_top.func.sdc

# The clock nets' guides are rewritten where the router took them out of
# their way, the top repairs again on its global routes, and the guides
# of the nets that the repair's incremental routing took again are
# rewritten once more (flow/block_clock_guides.tcl, flow/gr_repair.tcl)
$(TOP)/global_route.odb: $(TOP)/global_route.key
	$(TOP_ENV) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(TOP)/logs/global_route.log
	$(TOP_ENV) $(OPENROAD) flow/block_clock_guides.tcl 2>&1 | tee $(TOP)/logs/block_clock_guides.log
	$(TOP_ENV) $(OPENROAD) flow/gr_repair.tcl 2>&1 | tee $(TOP)/logs/gr_repair.log
	$(TOP_ENV) $(OPENROAD) flow/block_clock_guides.tcl 2>&1 | tee $(TOP)/logs/block_clock_guides_repaired.log

$(TOP)/detail_route.key: $(TOP)/global_route.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl flow/detail_route.tcl flow/parasitics.tcl constraints/hfe_top.func.sdc

$(TOP)/detail_route.odb: $(TOP)/detail_route.key
	$(TOP_ENV) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(TOP)/logs/detail_route.log

# Top timing repair on the routed database, one mode a stage
# Hold is repaired to ECO_HOLD_MARGIN, since the routed repair's new wires
# and sign-off's extraction took up to 18 ps of the 5 ps margin of run 22.
# With 10 ps, run 39's flat timing found a lane 6 sum output into a slot
# register 0.7 ps short at FF, where sign-off's timing of the top on the
# lanes' views left every hold path +5.6 ps or more.
# Shift mode comes first, so that the functional stage, which repairs
# setup and the Liberty limits, has the last word on the functional paths:
# in run 22 the shift stage's hold buffers left a register-port path
# 12 ps short of its functional max_delay.
ECO_HOLD_MARGIN := 15.0

# The shift stage loads the fast corner alone. Its output ports' budget
# is set from the register clock pin nearest the mean arrival, which with
# both corners loaded is chosen for both at once: run 26's repair reached
# +10.1 ps of hold on that pin, and sign-off, one corner at a time, found
# the reg_rdata outputs 5.0 ps short at FF.
ECO_SHIFT_CORNERS := fast

# The shift stage repairs hold to a margin of its own: on run 38 it reached
# +8.0 ps in its own timing with ECO_HOLD_MARGIN, and sign-off found six
# reg_rdata outputs up to 1.2 ps short at FF.
ECO_SHIFT_HOLD_MARGIN := 15.0

# The functional stage sizes for setup to this margin, in ps
ECO_SETUP_MARGIN := 20.0

# With ECO_REPAIR_LIMITS set to 1, the functional stage repairs the
# Liberty limits on the routed wires, except on the nets of paths within
# ECO_LIMIT_GUARD ps of their setup limit. It is off: on run 29 the
# two halves of a lane reset net that the repair had split, whose pins
# lie 55 and 103 um apart, came out of the incremental routing at 81.5
# and 121.8 fF (14.2 and 11.0 kOhm), against 43.9 fF for the whole net
# before, and the path missed setup by 1,405 ps.
ECO_REPAIR_LIMITS := 0
ECO_LIMIT_GUARD := 40.0

# With ECO_SLEW_SIZING set to 1, the functional stages size the drivers of
# pins over their Liberty slew limit on the routed wires, and insert no
# buffer: on run 32's trial from its shift-mode stage, sizing took the
# pins over the limit at SS from 122 to 23 on the extracted wires.
ECO_SLEW_SIZING := 1

# The functional stage routes only the changed nets in detail. With
# ECO_FUNC_ROUTE set to full it routes the whole level again from its
# global routes, which the incremental global router had changed: on run
# 29 the rerouted level then missed setup by 1,367 ps, on a reset net
# whose capacitance rose from 43.9 to 78.5 fF.
ECO_FUNC_ROUTE := incremental

# Top SRAM clock offsets on the routed database, ahead of the routed repair
$(TOP)/sram_offsets.key: $(TOP)/detail_route.odb FORCE
	@$(KEY) $@ $< $(TOP)/detail_route.spef $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl \
		flow/hfe_top/routing.tcl flow/sram_offset_eco.tcl flow/parasitics.tcl constraints/hfe_top.func.sdc constraints/hfe_top.shift.sdc

$(TOP)/sram_offsets.odb: $(TOP)/sram_offsets.key
	$(TOP_ENV) $(OPENROAD) flow/sram_offset_eco.tcl 2>&1 | tee $(TOP)/logs/sram_offsets.log

# The second session of a routed repair stage (flow/corner_round.tcl)
# The router can stop ten minutes in with DRT-1231, a pin without an
# access point, on a net that the round had not touched (run 41's
# functional stage, a scan enable pin). The pins that a try names go to
# reports/<stage>.access_pins.txt, whose nets' wires the next try takes
# off too; three tries at most, from the first session's database.
# $(1): stage, $(2): SDC, $(3): further environment
define corner_round
	rm -f $(TOP)/reports/$(1).access_pins.txt $(TOP)/logs/$(1)_corner*.log
	for try in 1 2 3; do \
	  log=$(TOP)/logs/$(1)_corner$$( [ $$try -gt 1 ] && echo _$$try ).log; \
	  if $(TOP_ENV) $(3) ECO_STAGE=$(1) ECO_SDC=$(2) $(OPENROAD) flow/corner_round.tcl > $$log 2>&1; then \
	    tail -n 40 $$log; exit 0; \
	  fi; \
	  tail -n 40 $$log; \
	  grep -q 'DRT-1231' $$log || exit 1; \
	  sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $$log >> $(TOP)/reports/$(1).access_pins.txt; \
	  [ -s $(TOP)/reports/$(1).access_pins.txt ] || exit 1; \
	done; \
	exit 1
endef

# Registers that the tree builder left on a column tree's inner nets go
# to the nearest leaf buffer's net (flow/eco_edits.tcl with the rule of
# flow/branch_sinks.tcl), ahead of the routed repair, which then repairs
# their paths: in run 49 two of them came 31.7 ps before any other
# register of the top, and the skew through the hierarchy read 114.2 ps.
$(TOP)/eco_sinks.key: $(TOP)/sram_offsets.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(TOP)/sram_offsets.spef $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl flow/hfe_top/routing.tcl \
		flow/eco_edits.tcl flow/branch_sinks.tcl flow/corner_round.tcl flow/trunk_keepout.tcl flow/hold_wires.tcl \
		flow/parasitics.tcl constraints/hfe_top.func.sdc

$(TOP)/eco_sinks.odb: $(TOP)/eco_sinks.key
	$(TOP_ENV) ECO_FROM=sram_offsets ECO_STAGE=eco_sinks ECO_SDC=constraints/hfe_top.func.sdc ECO_EDITS=flow/branch_sinks.tcl \
		$(OPENROAD) flow/eco_edits.tcl 2>&1 | tee $(TOP)/logs/eco_sinks.log
	$(call corner_round,eco_sinks,constraints/hfe_top.func.sdc,)

$(TOP)/eco_shift.key: $(TOP)/eco_sinks.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(TOP)/eco_sinks.spef $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl flow/hfe_top/routing.tcl flow/eco.tcl flow/corner_round.tcl flow/trunk_keepout.tcl flow/hold_wires.tcl \
		flow/parasitics.tcl constraints/hfe_top.shift.sdc "$(ECO_SHIFT_HOLD_MARGIN)" "$(ECO_SHIFT_CORNERS)" "$(ECO_SETUP_MARGIN)"

$(TOP)/eco_shift.odb: $(TOP)/eco_shift.key
	$(TOP_ENV) CORNERS="$(ECO_SHIFT_CORNERS)" ECO_FROM=eco_sinks ECO_STAGE=eco_shift ECO_MODE=shift ECO_SDC=constraints/hfe_top.shift.sdc \
		ECO_HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(TOP)/logs/eco_shift.log
	$(call corner_round,eco_shift,constraints/hfe_top.shift.sdc,CORNERS="$(ECO_SHIFT_CORNERS)")

$(TOP)/eco_func.key: $(TOP)/eco_shift.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(TOP)/eco_shift.spef $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl flow/hfe_top/routing.tcl flow/eco.tcl flow/corner_round.tcl flow/trunk_keepout.tcl flow/hold_wires.tcl flow/slew_sizing.tcl \
		flow/parasitics.tcl constraints/hfe_top.func.sdc "$(ECO_HOLD_MARGIN)" "$(ECO_SETUP_MARGIN)" "$(ECO_REPAIR_LIMITS)" "$(ECO_LIMIT_GUARD)" "$(ECO_FUNC_ROUTE)" "$(ECO_SLEW_SIZING)"

$(TOP)/eco_func.odb: $(TOP)/eco_func.key
	$(TOP_ENV) ECO_FROM=eco_shift ECO_STAGE=eco_func ECO_MODE=func ECO_SDC=constraints/hfe_top.func.sdc \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_REPAIR_LIMITS=$(ECO_REPAIR_LIMITS) \
		ECO_LIMIT_GUARD=$(ECO_LIMIT_GUARD) ECO_ROUTE=$(ECO_FUNC_ROUTE) ECO_SLEW_SIZING=$(ECO_SLEW_SIZING) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(TOP)/logs/eco_func.log
	$(call corner_round,eco_func,constraints/hfe_top.func.sdc,)

# A second functional round sizes the paths that the first one's
# rerouted wires left short: on run 29 the first round reached +20.2 ps
# on the estimate and -24.0 ps on its rerouted wires.
$(TOP)/eco_setup.key: $(TOP)/eco_func.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(TOP)/eco_func.spef $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl flow/hfe_top/routing.tcl flow/eco.tcl flow/corner_round.tcl flow/trunk_keepout.tcl flow/hold_wires.tcl flow/slew_sizing.tcl \
		flow/parasitics.tcl constraints/hfe_top.func.sdc "$(ECO_HOLD_MARGIN)" "$(ECO_SETUP_MARGIN)" "$(ECO_REPAIR_LIMITS)" "$(ECO_LIMIT_GUARD)" "$(ECO_FUNC_ROUTE)" "$(ECO_SLEW_SIZING)"

$(TOP)/eco_setup.odb: $(TOP)/eco_setup.key
	$(TOP_ENV) ECO_FROM=eco_func ECO_STAGE=eco_setup ECO_MODE=func ECO_SDC=constraints/hfe_top.func.sdc \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_REPAIR_LIMITS=$(ECO_REPAIR_LIMITS) \
		ECO_LIMIT_GUARD=$(ECO_LIMIT_GUARD) ECO_ROUTE=$(ECO_FUNC_ROUTE) ECO_SLEW_SIZING=$(ECO_SLEW_SIZING) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(TOP)/logs/eco_setup.log
	$(call corner_round,eco_setup,constraints/hfe_top.func.sdc,)

# A threshold swap on the routed wires takes the paths that the rerouted
# wires of the second functional round left short of ECO_VT_MARGIN (ps)
# at SS, with no new routing: run 36's -24.8 ps came to +10.9 ps with 16
# swaps.
ECO_VT_MARGIN := 10.0

$(TOP)/eco_vt.key: $(TOP)/eco_setup.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(TOP)/eco_setup.spef $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl flow/eco_vt.tcl \
		flow/parasitics.tcl constraints/hfe_top.func.sdc "$(ECO_VT_MARGIN)" "$(ECO_HOLD_MARGIN)"

$(TOP)/eco_vt.odb: $(TOP)/eco_vt.key
	$(TOP_ENV) ECO_FROM=eco_setup ECO_STAGE=eco_vt ECO_VT_MARGIN=$(ECO_VT_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		$(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(TOP)/logs/eco_vt.log

# The repeated trunk's nets that hop under the grid's via stacks on M2
# and M3 are routed again on M6 (flow/trunk_reroute.tcl): in run 41 the
# first two took 15.2 and 18.0 ps of wire at SS and the insertion delay
# missed 600 ps by 7.8 ps.
$(TOP)/eco_trunk.key: $(TOP)/eco_vt.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl flow/trunk_reroute.tcl \
		flow/trunk_keepout.tcl flow/parasitics.tcl constraints/hfe_top.func.sdc

$(TOP)/eco_trunk.odb: $(TOP)/eco_trunk.key
	$(TOP_ENV) ECO_FROM=eco_vt ECO_STAGE=eco_trunk $(OPENROAD) flow/trunk_reroute.tcl 2>&1 | tee $(TOP)/logs/eco_trunk.log

# Clock buffers that drive nothing are taken out and the nets that fed
# them routed again (flow/unloaded_clock.tcl): in run 42's database twelve
# clock buffers that the clock offsets stage had emptied toggled without
# a load.
$(TOP)/eco_unloaded.key: $(TOP)/eco_trunk.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl flow/unloaded_clock.tcl \
		flow/trunk_keepout.tcl flow/parasitics.tcl constraints/hfe_top.func.sdc

$(TOP)/eco_unloaded.odb: $(TOP)/eco_unloaded.key
	$(TOP_ENV) ECO_FROM=eco_trunk ECO_STAGE=eco_unloaded $(OPENROAD) flow/unloaded_clock.tcl 2>&1 | tee $(TOP)/logs/eco_unloaded.log

# A second threshold swap (flow/eco_vt.tcl) after the clock stages, to
# ECO_VT_LATE_MARGIN ps at SS. The trunk and unloaded-buffer stages move
# the clock after the first swap (run 43: setup on the views from +21.2
# to +17.4 ps). The lane's timing view is written with no slew at its
# core_clk pin, where the top's trunk arrives at 54 ps at SS, and its
# clock-to-output arcs are indexed by load alone: run 43's flat timing
# read the paths from the lanes' sum_valid outputs 12.3 to 14.3 ps
# shorter than sign-off on the views (+3.1 against +17.4 ps). The margin
# is ECO_VT_MARGIN with that error added.
ECO_VT_LATE_MARGIN := 25.0

$(TOP)/eco_vt_late.key: $(TOP)/eco_unloaded.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(TOP)/eco_unloaded.spef $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl flow/eco_vt.tcl \
		flow/parasitics.tcl constraints/hfe_top.func.sdc "$(ECO_VT_LATE_MARGIN)" "$(ECO_HOLD_MARGIN)"

$(TOP)/eco_vt_late.odb: $(TOP)/eco_vt_late.key
	$(TOP_ENV) ECO_FROM=eco_unloaded ECO_STAGE=eco_vt_late ECO_VT_MARGIN=$(ECO_VT_LATE_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		$(OPENROAD) flow/eco_vt.tcl 2>&1 | tee $(TOP)/logs/eco_vt_late.log

# The routed edits stage (flow/eco_edits.tcl) runs above with a rule
# (eco_sinks). Its list of top run 47, flow/hfe_top/eco_signoff.tcl, names
# objects of top run 46's database, is not part of the build and runs at
# commit da9c91e. A layout that sign-off finds short of a limit that no
# stage repairs gets a rule or a list of its own.
# The metal of other nets nearer than the wide spacing to the trunk's wide
# wires is routed again (flow/wide_corner.tcl): run 41's functional
# routed repair left one via stack 71 nm from a trunk wire's end.
$(TOP)/eco_wide.key: $(TOP)/eco_vt_late.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl flow/wide_corner.tcl \
		flow/trunk_keepout.tcl flow/hold_wires.tcl flow/parasitics.tcl constraints/hfe_top.func.sdc

$(TOP)/eco_wide.odb: $(TOP)/eco_wide.key
	$(TOP_ENV) ECO_FROM=eco_vt_late ECO_STAGE=eco_wide $(OPENROAD) flow/wide_corner.tcl 2>&1 | tee $(TOP)/logs/eco_wide.log

# Top fill, final views and layout stream with the lanes' layout
top-final: $(TOP)/final.gds

$(TOP)/final.key: $(TOP)/eco_wide.odb FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/hfe_top/config.tcl flow/hfe_top/backend.tcl flow/finish.tcl flow/parasitics.tcl constraints/hfe_top.func.sdc

$(TOP)/final.odb: $(TOP)/final.key
	$(TOP_ENV) FINISH_FROM=eco_wide $(OPENROAD) flow/finish.tcl 2>&1 | tee $(TOP)/logs/finish.log

$(TOP)/final.gds.key: $(TOP)/final.odb $(LANE)/abstract/hfe_lane.gds FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(LANE)/abstract/hfe_lane.gds scripts/write_gds.py

$(TOP)/final.gds: $(TOP)/final.gds.key
	$(PYTHON_EXE) scripts/write_gds.py --design hfe_top --def $(TOP)/final.def --lyt $(GDS_TECHNOLOGY) \
		--lef $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
		$(LANE)/abstract/hfe_lane.lef \
		--gds $(LANE)/abstract/hfe_lane.gds $(KIT_GDS) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | tee $(TOP)/logs/write_gds.log

# Skew schedule from the routed databases
# Each level is measured alone. The flat design, with the lane's netlist
# in each of its eight places, gives the latencies from the corner pin.
# The schedule is written into the build, and sign-off compares it with
# the committed doc/skew_schedule.rst; SKEW_SCHEDULE=doc/skew_schedule.rst
# writes the committed copy.
SKEW_SCHEDULE ?= $(BUILD)/skew_schedule.rst
SKEW_LEVELS := $(LANE)/reports/skew_schedule.tsv $(TOP)/reports/skew_schedule.tsv
SKEW_FLAT := $(TOP)/reports/skew_schedule_flat.SS.tsv $(TOP)/reports/skew_schedule_flat.FF.tsv
.PHONY: skew-schedule

skew-schedule: $(SKEW_LEVELS) $(SKEW_FLAT)
	@mkdir -p $(dir $(SKEW_SCHEDULE))
	$(PYTHON_EXE) scripts/skew_schedule.py --schedules $(SKEW_LEVELS) \
		--loops $(LANE)/reports/skew_loops.tsv $(TOP)/reports/skew_loops.tsv \
		--block-pins $(TOP)/reports/skew_block_pins.tsv --flat-ss $(word 1,$(SKEW_FLAT)) --flat-ff $(word 2,$(SKEW_FLAT)) \
		--out $(SKEW_SCHEDULE)

$(LANE)/reports/skew_schedule.tsv: $(LANE)/final.odb $(LANE)/reports/clock_offsets.tsv scripts/skew_schedule.tcl flow/parasitics.tcl \
	constraints/hfe_lane.func.sdc
	$(LANE_ENV) $(OPENROAD) scripts/skew_schedule.tcl 2>&1 | tee $(LANE)/logs/skew_schedule.log

$(TOP)/reports/skew_schedule.tsv: $(TOP)/final.odb $(TOP)/reports/clock_offsets.tsv scripts/skew_schedule.tcl flow/parasitics.tcl \
	constraints/hfe_top.func.sdc $(LANE_VIEWS)
	$(TOP_ENV) $(OPENROAD) scripts/skew_schedule.tcl 2>&1 | tee $(TOP)/logs/skew_schedule.log

$(TOP)/reports/skew_schedule_flat.%.tsv: $(SKEW_LEVELS) $(LANE)/final.odb $(TOP)/final.odb scripts/skew_schedule_flat.tcl \
	constraints/hfe_top.func.sdc
	CORNER=$* LANE_DIR=$(LANE) TOP_DIR=$(TOP) SDC_FUNC=constraints/hfe_top.func.sdc REPORT=$@ \
		sta -no_splash -exit scripts/skew_schedule_flat.tcl 2>&1 | tee $(TOP)/logs/skew_schedule_flat_$*.log

# Hand-off views of both levels

# Name the views of each level
# Chip integration places the top from its folder, and the lane's serve a
# rebuild of the top.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
TOP_ABSTRACT := $(TOP)/abstract
view_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),.$(corner).lib .$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),.$(mode).sdc))
LANE_VIEW_FILES := $(call view_files,hfe_lane)
TOP_VIEW_FILES := $(call view_files,hfe_top) $(VIEWS)/hfe_top/hfe_top.port_clocks.tsv

.PHONY: views
.SECONDARY: $(TOP_ABSTRACT)/hfe_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_ABSTRACT)/hfe_top.$(corner).lib \
	$(TOP)/reports/port_clocks.$(corner).tsv)

views: $(LANE_VIEW_FILES) $(TOP_VIEW_FILES)
	@echo "Views of hfe_lane and hfe_top in $(VIEWS)"

# Lane views
# The LEF, Liberty and SPEF are those that the top was built with. The
# netlists keep the hierarchy's / inside their flat names, so the SPEF
# copies take | as their divider, as sign-off's do.
$(VIEWS)/hfe_lane/hfe_lane.gds: $(LANE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/hfe_lane/hfe_lane.v: $(LANE)/final.odb
	@mkdir -p $(@D)
	cp $(LANE)/final.v $@

$(VIEWS)/hfe_lane/hfe_lane.lef: $(LANE)/abstract/hfe_lane.lef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/hfe_lane/hfe_lane.%.lib: $(LANE)/abstract/hfe_lane.%.lib
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/hfe_lane/hfe_lane.%.spef: $(LANE)/abstract/hfe_lane.%.lib
	@mkdir -p $(@D)
	sed -e 's/^\*DIVIDER \/$$/*DIVIDER |/' $(LANE)/abstract/hfe_lane.$*.spef > $@

$(VIEWS)/hfe_lane/hfe_lane.%.sdc: constraints/hfe_lane.%.sdc $(LANE)/abstract/hfe_lane.slow.lib scripts/views_sdc.tcl
	@mkdir -p $(@D)
	$(LANE_ENV) CORNERS="$(VIEW_CORNERS)" SDC=$< SPEF=$(LANE)/abstract/hfe_lane.slow.spef VIEW_SDC=$@ \
		$(OPENROAD) scripts/views_sdc.tcl 2>&1 | tee $(LANE)/logs/views_sdc_$*.log

# Top abstract and timing views
# Each corner's Liberty is written in a session of its own, from the SDC
# without set_driving_cell, as the lane's are.
$(TOP_ABSTRACT)/views.key: $(TOP)/final.odb $(LANE_VIEWS) FORCE
	@$(KEY) $@ $< $(LANE_VIEWS) $(COMMON_SCRIPTS) flow/abstract.tcl flow/parasitics.tcl constraints/hfe_top.func.sdc

$(TOP_ABSTRACT)/hfe_top.lef: $(TOP_ABSTRACT)/views.key
	$(TOP_ENV) VIEW_SOURCE=final VIEW_DIR=$(TOP_ABSTRACT) CORNERS=slow VIEW=lef \
		$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(TOP)/logs/views_lef.log

$(TOP_ABSTRACT)/hfe_top.%.lib: $(TOP_ABSTRACT)/views.key
	$(TOP_ENV) VIEW_SOURCE=final VIEW_DIR=$(TOP_ABSTRACT) CORNERS=$* VIEW=liberty \
		$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(TOP)/logs/views_$*.log

# Top views
$(VIEWS)/hfe_top/hfe_top.gds: $(TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/hfe_top/hfe_top.v: $(TOP)/final.odb
	@mkdir -p $(@D)
	cp $(TOP)/final.v $@

$(VIEWS)/hfe_top/hfe_top.lef: $(TOP_ABSTRACT)/hfe_top.lef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/hfe_top/hfe_top.%.lib: $(TOP_ABSTRACT)/hfe_top.%.lib
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/hfe_top/hfe_top.%.spef: $(TOP_ABSTRACT)/hfe_top.%.lib
	@mkdir -p $(@D)
	sed -e 's/^\*DIVIDER \/$$/*DIVIDER |/' $(TOP_ABSTRACT)/hfe_top.$*.spef > $@

$(VIEWS)/hfe_top/hfe_top.%.sdc: constraints/hfe_top.%.sdc $(TOP_ABSTRACT)/hfe_top.slow.lib $(LANE_VIEWS) scripts/views_sdc.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) CORNERS="$(VIEW_CORNERS)" SDC=$< SPEF=$(TOP_ABSTRACT)/hfe_top.slow.spef VIEW_SDC=$@ \
		$(OPENROAD) scripts/views_sdc.tcl 2>&1 | tee $(TOP)/logs/views_sdc_$*.log

# Clock latency at the flux and register ports
# The ISP and the register master clock their side of the port budgets
# with the latency of the budgets' reference register, at each corner.
$(TOP)/reports/port_clocks.%.tsv: $(TOP_ABSTRACT)/hfe_top.%.lib $(LANE_VIEWS) scripts/port_clocks.tcl constraints/hfe_top.func.sdc
	$(TOP_ENV) CORNERS=$* SPEF=$(TOP_ABSTRACT)/hfe_top.$*.spef REPORT=$@ \
		$(OPENROAD) scripts/port_clocks.tcl 2>&1 | tee $(TOP)/logs/port_clocks_$*.log

$(VIEWS)/hfe_top/hfe_top.port_clocks.tsv: $(foreach corner,$(VIEW_CORNERS),$(TOP)/reports/port_clocks.$(corner).tsv)
	head -n 1 $< > $@
	tail -q -n +2 $^ >> $@

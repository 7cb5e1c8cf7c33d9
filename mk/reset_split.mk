# Reset split benches
# Each bench gives one endpoint of a reset the synchronizer's fall before a
# clock edge and the others after it, by a force probed from the design, and
# checks that no event is issued twice and no access runs that the master
# did not send. The bad case runs them on the RTL with the synchronizer
# outputs unregistered, where both must fail.
SPLIT_DIR := $(BUILD)/reset_split
SPLIT_COMMON := $(sort $(wildcard rtl/common/*.sv))
SPLIT_LANE := $(sort $(wildcard rtl/lane/*.sv)) sim/fakeregfile_128x64.sv tb/reset_split/lane_reset_split_tb.sv
SPLIT_TOP := rtl/top/clock_reset.sv rtl/top/register_port.sv tb/reset_split/register_reset_split_tb.sv
.PHONY: sim-reset-split sim-reset-split-bad

# Run both benches on the RTL under $(1), into $(2), and pass only on two PASS lines
define split_run
	@mkdir -p $(2)
	iverilog -g2012 -o $(2)/lane.vvp -s lane_reset_split_tb $(addprefix $(1)/,$(SPLIT_COMMON) $(SPLIT_LANE)) 2>&1 | grep -v 'sorry: procedural continuous' || true
	iverilog -g2012 -o $(2)/register.vvp -s register_reset_split_tb $(addprefix $(1)/,$(SPLIT_COMMON) $(SPLIT_TOP)) 2>&1 | grep -v 'sorry: procedural continuous' || true
	vvp -n $(2)/lane.vvp | tee $(2)/lane.log
	vvp -n $(2)/register.vvp | tee $(2)/register.log
	@grep -h '^PASS\|^FAIL' $(2)/lane.log $(2)/register.log > $(2)/verdicts.txt || true
endef

sim-reset-split: $(SPLIT_COMMON) $(SPLIT_LANE) $(SPLIT_TOP)
	@rm -rf $(SPLIT_DIR)/design
	$(call split_run,.,$(SPLIT_DIR)/design)
	@if [ "$$(grep -c '^PASS' $(SPLIT_DIR)/design/verdicts.txt)" != 2 ] || grep -q '^FAIL' $(SPLIT_DIR)/design/verdicts.txt; then \
		echo "reset split benches: FAIL"; exit 1; fi
	@echo "reset split benches: PASS"

sim-reset-split-bad: $(SPLIT_COMMON) $(SPLIT_LANE) $(SPLIT_TOP) tests/cases/reset_unregistered.patch
	@rm -rf $(SPLIT_DIR)/bad
	@mkdir -p $(SPLIT_DIR)/bad/tree
	cp -r rtl sim tb $(SPLIT_DIR)/bad/tree/
	patch -d $(SPLIT_DIR)/bad/tree -p1 < tests/cases/reset_unregistered.patch
	$(call split_run,$(SPLIT_DIR)/bad/tree,$(SPLIT_DIR)/bad)
	@if grep -q 'FAIL: pixel 4' $(SPLIT_DIR)/bad/verdicts.txt && grep -q 'FAIL: FLUX_SCALE' $(SPLIT_DIR)/bad/verdicts.txt \
		&& ! grep -q '^PASS' $(SPLIT_DIR)/bad/verdicts.txt; then \
		echo "reset split benches failed on the unregistered resets, as they must"; \
	else echo "reset split benches did not fail on the unregistered resets"; exit 1; fi

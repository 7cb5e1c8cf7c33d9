# Lane timing probe
# RTL simulation of the lane at nominal clocks, at twenty phases of evt_clk
# against core_clk. It measures the figures that the interface
# specification gives for resets, bank operations and the frame scan; it
# judges nothing.
PROBE_DIR := $(BUILD)/probes
PROBE_PHASES := $(shell seq 0.02 0.1 1.99)
.PHONY: probe-lane-timing

probe-lane-timing: $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv)) sim/fakeregfile_128x64.sv tb/probes/lane_timing_probe.sv tb/probes/summarize.py
	@mkdir -p $(PROBE_DIR)
	iverilog -g2012 -o $(PROBE_DIR)/lane_timing.vvp -s lane_timing_probe $(filter %.sv,$^)
	@rm -f $(PROBE_DIR)/lane_timing.txt
	for probe in sweep latency clears; do \
		for phase in $(PROBE_PHASES); do \
			vvp -n $(PROBE_DIR)/lane_timing.vvp +probe=$$probe +phase=$$phase | grep '^RESULT' >> $(PROBE_DIR)/lane_timing.txt || exit 1; \
		done; \
	done
	for probe in acceptance fall; do \
		vvp -n $(PROBE_DIR)/lane_timing.vvp +probe=$$probe +phase=0.52 +seed=3 | grep '^RESULT' >> $(PROBE_DIR)/lane_timing.txt || exit 1; \
	done
	python3 tb/probes/summarize.py $(PROBE_DIR)/lane_timing.txt | tee $(PROBE_DIR)/lane_timing_summary.txt

POWER_DIR ?= build/power
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ACTIVITY_FILES := power/activity.vlt tb/icg_model.sv models/fakeram_256x64.sv $(RTL_FILES) $(BENCH_FILES) power/activity.sv
ACTIVITY_SIM := $(POWER_DIR)/obj/monoceros_activity

export POWER_DIR

.PHONY: power gated-flops

$(ACTIVITY_SIM): $(ACTIVITY_FILES)
	@mkdir -p $(POWER_DIR)
	verilator --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  --top-module monoceros_activity --Mdir $(POWER_DIR)/obj -o monoceros_activity \
	  --build-jobs $(THREADS) --verilate-jobs $(THREADS) $(ACTIVITY_FILES) \
	  > $(POWER_DIR)/build.log 2>&1 || { tail -n 30 $(POWER_DIR)/build.log; exit 1; }

# each window is one frame period: from the first beat of the workload's second frame, whose label
# pass overlaps the next ingest as in steady state, to that of its third, and 14,500 cycles from the
# first beat of the partial run; the idle window is 2,000 cycles once the AHB port has been quiet for 100
WINDOW_workload := +open_frame=2 +close_frame=3
WINDOW_partial := +open_frame=1 +window_cycles=14500
WINDOW_idle := +quiet_cycles=100 +window_cycles=2000

$(POWER_DIR)/%.saif: $(ACTIVITY_SIM)
	rm -f $@ $@.window
	$(ACTIVITY_SIM) +test=$* $(WINDOW_$*) +activity=$@ > $(POWER_DIR)/$*.log 2>&1 || { tail -n 20 $(POWER_DIR)/$*.log; exit 1; }
	@test -f $@.window || { echo "$*: the activity window never closed"; exit 1; }
	@grep '^ACTIVITY' $(POWER_DIR)/$*.log

power: place $(POWER_DIR)/workload.saif $(POWER_DIR)/partial.saif $(POWER_DIR)/idle.saif
	$(call pnr_command,power/power.tcl) > $(POWER_DIR)/power.log 2>&1 || { tail -n 30 $(POWER_DIR)/power.log; exit 1; }
	@grep '^power:' $(POWER_DIR)/power.log
	@cat $(POWER_DIR)/power.rpt

gated-flops: place
	$(call pnr_command,power/gated_flops.tcl) > $(BUILD_DIR)/gated_flops.log 2>&1 || { tail -n 30 $(BUILD_DIR)/gated_flops.log; exit 1; }
	@sed -n '/^gated flops:/,$$p' $(BUILD_DIR)/gated_flops.log

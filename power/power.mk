POWER_DIR ?= build/power
LAYOUT_DB ?= $(BUILD_DIR)/final.odb
LAYOUT_SPEF ?= $(BUILD_DIR)/final.spef
FAULT_DIR ?= $(BUILD_DIR)/faults
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ACTIVITY_FILES := power/activity.vlt tb/icg_model.sv models/fakeram_256x64.sv $(RTL_FILES) $(BENCH_FILES) power/activity.sv
ACTIVITY_SIM := $(POWER_DIR)/obj/monoceros_activity
ACTIVITY := $(POWER_DIR)/workload.saif $(POWER_DIR)/partial.saif $(POWER_DIR)/idle.saif

export POWER_DIR LAYOUT_DB LAYOUT_SPEF THREADS

.PHONY: power gated-flops vt-share utilization utilization-place power-checks
.PHONY: power-fault gated-flops-fault vt-share-fault utilization-fault power-faults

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

# the checks read the routed database unless LAYOUT_DB and LAYOUT_SPEF name another, and
# LAYOUT_SPEF=estimate takes the parasitics from the placement
power: $(LAYOUT_DB) $(ACTIVITY)
	@rm -f $(POWER_DIR)/power.rpt
	@status=0; $(call pnr_command,power/power.tcl) > $(POWER_DIR)/power.log 2>&1 || status=1; \
	grep '^power:' $(POWER_DIR)/power.log | grep -v 'default activity on'; \
	if [ -f $(POWER_DIR)/power.rpt ]; then cat $(POWER_DIR)/power.rpt; else tail -n 30 $(POWER_DIR)/power.log; fi; \
	exit $$status

gated-flops: $(LAYOUT_DB)
	$(call pnr_command,power/gated_flops.tcl) > $(BUILD_DIR)/gated_flops.log 2>&1 || { tail -n 30 $(BUILD_DIR)/gated_flops.log; exit 1; }
	@sed -n '/^gated flops:/,$$p' $(BUILD_DIR)/gated_flops.log

vt-share: $(LAYOUT_DB)
	$(call pnr_command,power/vt_share.tcl) > $(BUILD_DIR)/vt_share.log 2>&1 || { tail -n 20 $(BUILD_DIR)/vt_share.log; exit 1; }
	@sed -n '/^threshold voltage:/,$$p' $(BUILD_DIR)/vt_share.log

utilization: $(LAYOUT_DB)
	$(call pnr_command,power/utilization.tcl) > $(BUILD_DIR)/utilization.log 2>&1 || { tail -n 20 $(BUILD_DIR)/utilization.log; exit 1; }
	@sed -n '/^utilization:/,$$p' $(BUILD_DIR)/utilization.log

# placement may add up to two points of repair cells to the floorplan's 63%
utilization-place: place
	LAYOUT_DB=$(BUILD_DIR)/place.odb UTILIZATION_MAX=0.65 $(call pnr_command,power/utilization.tcl) \
	  > $(BUILD_DIR)/utilization_place.log 2>&1 || { tail -n 20 $(BUILD_DIR)/utilization_place.log; exit 1; }
	@sed -n '/^utilization:/,$$p' $(BUILD_DIR)/utilization_place.log

power-checks: power gated-flops vt-share utilization

# each check must fail on a bad copy of its input
power-fault: $(LAYOUT_DB) $(ACTIVITY)
	python3 tests/cases/idle_gates_open.py $(POWER_DIR) $(FAULT_DIR)/idle_gates_open
	@if POWER_DIR=$(FAULT_DIR)/idle_gates_open $(call pnr_command,power/power.tcl) > $(FAULT_DIR)/idle_gates_open/power.log 2>&1; then \
	  echo "power check passed an idle run with every clock gate open"; exit 1; \
	fi
	@grep '^FAIL idle/workload' $(FAULT_DIR)/idle_gates_open/power.log
	python3 tests/cases/activity_elsewhere.py $(POWER_DIR) $(FAULT_DIR)/activity_elsewhere
	@if POWER_DIR=$(FAULT_DIR)/activity_elsewhere $(call pnr_command,power/power.tcl) > $(FAULT_DIR)/activity_elsewhere/power.log 2>&1; then \
	  echo "power check passed a workload whose activity matches no flop"; exit 1; \
	fi
	@grep '^FAIL workload gives activity to' $(FAULT_DIR)/activity_elsewhere/power.log
	@echo "power check failed on the open clock gates and on the unmatched activity, as it must"

gated-flops-fault: $(LAYOUT_DB)
	@mkdir -p $(FAULT_DIR)
	FAULT_DB=$(FAULT_DIR)/gates_bypassed.odb $(call pnr_command,tests/cases/gates_bypassed.tcl) > $(FAULT_DIR)/gates_bypassed.log 2>&1 || { tail -n 20 $(FAULT_DIR)/gates_bypassed.log; exit 1; }
	@if LAYOUT_DB=$(FAULT_DIR)/gates_bypassed.odb $(call pnr_command,power/gated_flops.tcl) > $(FAULT_DIR)/gated_flops.log 2>&1; then \
	  echo "gated-flop check passed a design whose clock gates are bypassed"; exit 1; \
	fi
	@grep '^gated flop share\|^FAIL' $(FAULT_DIR)/gated_flops.log
	@echo "gated-flop check failed on the bypassed clock gates, as it must"

vt-share-fault: $(LAYOUT_DB)
	@mkdir -p $(FAULT_DIR)
	FAULT_DB=$(FAULT_DIR)/slvt_swap.odb $(call pnr_command,tests/cases/slvt_swap.tcl) > $(FAULT_DIR)/slvt_swap.log 2>&1 || { tail -n 20 $(FAULT_DIR)/slvt_swap.log; exit 1; }
	@if LAYOUT_DB=$(FAULT_DIR)/slvt_swap.odb $(call pnr_command,power/vt_share.tcl) > $(FAULT_DIR)/vt_share.log 2>&1; then \
	  echo "SLVT check passed a design past its SLVT limit"; exit 1; \
	fi
	@grep '^SLVT share\|^FAIL' $(FAULT_DIR)/vt_share.log
	@echo "SLVT check failed on the swapped cells, as it must"

utilization-fault: $(LAYOUT_DB)
	@mkdir -p $(FAULT_DIR)
	FAULT_DB=$(FAULT_DIR)/utilization_buffers.odb $(call pnr_command,tests/cases/utilization_buffers.tcl) > $(FAULT_DIR)/utilization_buffers.log 2>&1 || { tail -n 20 $(FAULT_DIR)/utilization_buffers.log; exit 1; }
	@if LAYOUT_DB=$(FAULT_DIR)/utilization_buffers.odb $(call pnr_command,power/utilization.tcl) > $(FAULT_DIR)/utilization.log 2>&1; then \
	  echo "utilization check passed a core filled past its limit"; exit 1; \
	fi
	@grep '^utilization \|^FAIL' $(FAULT_DIR)/utilization.log
	@echo "utilization check failed on the added buffers, as it must"

power-faults: power-fault gated-flops-fault vt-share-fault utilization-fault

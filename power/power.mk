POWER_DIR ?= build/power$(GRADE_SUFFIX)
POWER_RTL_DIR ?= $(POWER_DIR)/rtl
LAYOUT_DB ?= $(BUILD_DIR)/final.odb
LAYOUT_SPEF ?= $(BUILD_DIR)/final.spef
ROUTED_NETLIST ?= $(BUILD_DIR)/final.v
FAULT_DIR ?= $(BUILD_DIR)/faults
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_RUNS := workload partial idle

# routed netlist, with the kit's RVT models
POWER_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
GATE_NETLIST := $(POWER_DIR)/netlist.v
GATE_ACTIVITY_FILES := power/activity.vlt models/fakeram_256x64.sv $(POWER_CELL_MODELS) $(GATE_NETLIST) $(BENCH_FILES) power/activity.sv
GATE_ACTIVITY_SIM := $(POWER_DIR)/obj/monoceros_activity
GATE_SAIF := $(POWER_RUNS:%=$(POWER_DIR)/%.saif)
GATE_ACTIVITY := $(POWER_RUNS:%=$(POWER_DIR)/%.netlist.saif)

# RTL, for the early estimate
RTL_ACTIVITY_FILES := power/activity.vlt tb/icg_model.sv models/fakeram_256x64.sv $(RTL_FILES) $(BENCH_FILES) power/activity.sv
RTL_ACTIVITY_SIM := $(POWER_RTL_DIR)/obj/monoceros_activity
RTL_ACTIVITY := $(POWER_RUNS:%=$(POWER_RTL_DIR)/%.saif)

export POWER_DIR LAYOUT_DB LAYOUT_SPEF THREADS

.PHONY: power power-rtl gated-flops vt-share utilization utilization-place power-checks
.PHONY: power-fault power-rtl-fault gated-flops-fault vt-share-fault utilization-fault power-faults

$(GATE_NETLIST): $(ROUTED_NETLIST) tests/gate_netlist.py
	@mkdir -p $(POWER_DIR)
	python3 tests/gate_netlist.py $< $@ > $(POWER_DIR)/netlist.log
	@cat $(POWER_DIR)/netlist.log

# $(1) folder, $(2) sources
define activity_build
	@mkdir -p $(1)
	@start=$$(date +%s); \
	$(call activity_build_command,$(1)/obj,monoceros_activity,$(2)) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }; \
	echo "activity build in $(1): $$(( $$(date +%s) - start )) s"
endef

$(GATE_ACTIVITY_SIM): $(GATE_ACTIVITY_FILES)
	$(call activity_build,$(POWER_DIR),$(GATE_ACTIVITY_FILES))

$(RTL_ACTIVITY_SIM): $(RTL_ACTIVITY_FILES)
	$(call activity_build,$(POWER_RTL_DIR),$(RTL_ACTIVITY_FILES))

# each window is one frame period: from the first beat of the workload's second frame, whose label
# pass overlaps the next ingest as in steady state, to that of its third, and 14,500 cycles from the
# first beat of the partial run; the idle window is 2,000 cycles once the AHB port has been quiet for 100
WINDOW_workload := +open_frame=2 +close_frame=3
WINDOW_partial := +open_frame=1 +window_cycles=14500
WINDOW_idle := +quiet_cycles=100 +window_cycles=2000

# $(1) simulation, $(2) folder, $(3) run
define activity_run
	@rm -f $(2)/$(3).saif $(2)/$(3).saif.window
	@start=$$(date +%s); \
	$(1) +test=$(3) $(WINDOW_$(3)) +period_ns=$(CORE_PERIOD_NS) +activity=$(2)/$(3).saif > $(2)/$(3).log 2>&1 || { tail -n 20 $(2)/$(3).log; exit 1; }; \
	echo "$(3) in $(2): simulated in $$(( $$(date +%s) - start )) s"
	@test -f $(2)/$(3).saif.window || { echo "$(3): the activity window never closed"; exit 1; }
	@grep '^ACTIVITY' $(2)/$(3).log
endef

$(GATE_SAIF): $(POWER_DIR)/%.saif: $(GATE_ACTIVITY_SIM)
	$(call activity_run,$(GATE_ACTIVITY_SIM),$(POWER_DIR),$*)

$(RTL_ACTIVITY): $(POWER_RTL_DIR)/%.saif: $(RTL_ACTIVITY_SIM)
	$(call activity_run,$(RTL_ACTIVITY_SIM),$(POWER_RTL_DIR),$*)

# the design's scope alone, over its window
$(GATE_ACTIVITY): $(POWER_DIR)/%.netlist.saif: $(POWER_DIR)/%.saif power/saif_window.py
	python3 power/saif_window.py $< $<.window $@ --scope monoceros_activity/tb/dut --top monoceros

# the power figures are judged on the routed netlist's own activity; power-rtl carries the RTL's through the
# netlist as an early estimate, and reads the routed database unless LAYOUT_DB and LAYOUT_SPEF name another
# (LAYOUT_SPEF=estimate takes the parasitics from the placement)
# $(1) activity source, $(2) folder
define power_run
	@rm -f $(2)/power.rpt
	@status=0; POWER_DIR=$(2) ACTIVITY_SOURCE=$(1) $(call pnr_command,power/power.tcl) > $(2)/power.log 2>&1 || status=1; \
	grep '^power:' $(2)/power.log | grep -v 'default activity on\|not from the simulation'; \
	if [ -f $(2)/power.rpt ]; then cat $(2)/power.rpt; else tail -n 30 $(2)/power.log; fi; \
	exit $$status
endef

# the three windows' activity alone, which make signoff runs side by side with the sign-off run
.PHONY: power-activity
power-activity: $(GATE_ACTIVITY)

power: $(LAYOUT_DB) $(GATE_ACTIVITY)
	$(call power_run,netlist,$(POWER_DIR))

power-rtl: $(LAYOUT_DB) $(RTL_ACTIVITY)
	$(call power_run,rtl,$(POWER_RTL_DIR))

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
# $(1) activity source, $(2) folder of the bad copy, $(3) what it passed, $(4) pattern of the failure
define power_fault
	@if POWER_DIR=$(2) ACTIVITY_SOURCE=$(1) $(call pnr_command,power/power.tcl) > $(2)/power.log 2>&1; then \
	  echo "power check passed $(3)"; exit 1; \
	fi
	@grep '$(4)' $(2)/power.log
endef

power-fault: $(LAYOUT_DB) $(GATE_ACTIVITY) $(GATE_NETLIST)
	python3 tests/cases/clock_activity.py gates_open $(GATE_NETLIST) $(POWER_DIR) $(FAULT_DIR)/idle_clocks_open
	$(call power_fault,netlist,$(FAULT_DIR)/idle_clocks_open,an idle run whose clock gates are all open,^FAIL idle/workload)
	python3 tests/cases/clock_activity.py unrecorded $(GATE_NETLIST) $(POWER_DIR) $(FAULT_DIR)/clock_unrecorded
	$(call power_fault,netlist,$(FAULT_DIR)/clock_unrecorded,a workload without the activity of its clock pins,^FAIL workload: .* from the simulation)
	@echo "power check failed on the open clock gates and on the unrecorded clock pins, as it must"

power-rtl-fault: $(LAYOUT_DB) $(RTL_ACTIVITY)
	python3 tests/cases/idle_gates_open.py $(POWER_RTL_DIR) $(FAULT_DIR)/idle_gates_open
	$(call power_fault,rtl,$(FAULT_DIR)/idle_gates_open,an idle run with every clock gate open,^FAIL idle/workload)
	python3 tests/cases/activity_elsewhere.py $(POWER_RTL_DIR) $(FAULT_DIR)/activity_elsewhere
	$(call power_fault,rtl,$(FAULT_DIR)/activity_elsewhere,a workload whose activity matches no flop,^FAIL workload gives activity to)
	@echo "early power estimate failed on the open clock gates and on the unmatched activity, as it must"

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

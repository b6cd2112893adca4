SIM_DIR ?= build/sim$(GRADE_SUFFIX)
SIM_TIMEOUT ?= 900
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(sort $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v))
RESET_NETLIST ?= $(BUILD_DIR)/synth.v
# the routed netlist once it exists, else one written from the placed database
SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD_DIR)/final.v) $(SIM_DIR)/place.v)
FAULT_CHAIN ?= 2

.PHONY: reset-fourstate reset-fourstate-rtl reset-fourstate-gate reset-fourstate-fault scan-shift scan-shift-fault

# $(1) work folder, $(2) case label, $(3) RTL files
reset_rtl_run = mkdir -p $(1) \
  && printf '%s\n' tests/reset_fourstate.sv tb/icg_model.sv models/fakeram_256x64.sv $(3) > $(1)/files.f \
  && python3 tests/run_check.py --name reset-fourstate --case "$(2)" --log $(1)/sim.log --timeout $(SIM_TIMEOUT) \
     -- $(call sim_command,$(1)/files.f,reset_fourstate_tb)

# $(1) work folder, $(2) case label, $(3) netlist
reset_gate_run = mkdir -p $(1) \
  && python3 tests/gate_netlist.py $(3) $(1)/netlist.v > $(1)/prepare.log \
  && printf '%s\n' tests/reset_fourstate.sv models/fakeram_256x64.sv $(CELL_MODELS) $(1)/netlist.v > $(1)/files.f \
  && python3 tests/run_check.py --name reset-fourstate --case "$(2)" --log $(1)/sim.log --timeout $(SIM_TIMEOUT) \
     -- $(call gate_sim_command,$(1)/files.f,reset_fourstate_tb)

# $(1) work folder, $(2) case label, $(3) netlist
scan_shift_run = mkdir -p $(1) \
  && python3 tests/gate_netlist.py $(3) $(1)/netlist.v > $(1)/prepare.log \
  && python3 tests/scan_shift/chains.py $(1)/netlist.v --json $(1)/chains.json --plusargs $(1)/chains.f \
  && printf '%s\n' tests/scan_shift/scan_shift_tb.sv models/fakeram_256x64.sv $(CELL_MODELS) $(1)/netlist.v > $(1)/files.f \
  && cat $(1)/chains.f >> $(1)/files.f \
  && python3 tests/run_check.py --name scan-shift --case "$(2)" --log $(1)/sim.log --timeout $(SIM_TIMEOUT) \
     -- $(call gate_sim_command,$(1)/files.f,scan_shift_tb)

# $(1) check, $(2) its log, $(3) case label, $(4) pattern that the log must show
expect_failure = if ( $(1) ) > $(2) 2>&1; then cat $(2); echo "$(3): FAIL, the check passed the fault"; exit 1; fi; \
  cat $(2); \
  grep -q -E '$(4)' $(2) || { echo "$(3): FAIL, the check failed without naming the fault"; exit 1; }; \
  echo "$(3): PASS, the check failed on the fault"

# four-state reset
reset-fourstate: reset-fourstate-rtl reset-fourstate-gate

reset-fourstate-rtl:
	@$(call reset_rtl_run,$(SIM_DIR)/reset_rtl,reset-fourstate rtl,$(RTL_FILES))

reset-fourstate-gate: $(RESET_NETLIST)
	@$(call reset_gate_run,$(SIM_DIR)/reset_gate,reset-fourstate $(notdir $(RESET_NETLIST)),$(RESET_NETLIST))

# the output register of m_axis_tlast loses its reset, in a copy of the RTL and of the netlist
reset-fourstate-fault: $(RESET_NETLIST)
	@mkdir -p $(SIM_DIR)/reset_fault
	@python3 tests/cases/reset_dropped.py rtl rtl/point_queue.sv m_axis_tlast $(SIM_DIR)/reset_fault/point_queue.sv
	@$(call expect_failure,$(call reset_rtl_run,$(SIM_DIR)/reset_fault/rtl,reset-fourstate rtl fault,$(patsubst rtl/point_queue.sv,$(SIM_DIR)/reset_fault/point_queue.sv,$(RTL_FILES))),$(SIM_DIR)/reset_fault/rtl.log,reset-fourstate-fault rtl,m_axis_tlast=x)
	@python3 tests/cases/reset_dropped.py netlist $(RESET_NETLIST) u_point_queue.m_axis_tlast $(SIM_DIR)/reset_fault/netlist.v
	@$(call expect_failure,$(call reset_gate_run,$(SIM_DIR)/reset_fault/gate,reset-fourstate gate fault,$(SIM_DIR)/reset_fault/netlist.v),$(SIM_DIR)/reset_fault/gate.log,reset-fourstate-fault gate,m_axis_tlast=x)

# scan shift
$(SIM_DIR)/place.v: $(BUILD_DIR)/place.odb tests/scan_shift/placed_netlist.tcl
	@mkdir -p $(SIM_DIR)
	@PLACED_DB=$< PLACED_NETLIST=$@ $(call pnr_command,tests/scan_shift/placed_netlist.tcl) > $(SIM_DIR)/placed_netlist.log 2>&1 \
	  || { tail -n 20 $(SIM_DIR)/placed_netlist.log; exit 1; }

scan-shift: $(SCAN_NETLIST)
	@$(call scan_shift_run,$(SIM_DIR)/scan_shift,scan-shift $(notdir $(SCAN_NETLIST)),$(SCAN_NETLIST))

# one chain with a scan input moved, one cut and one flop whose scan enable is tied low; the last is seen
# by the simulation alone, since the chain's structure is intact
scan-shift-fault: $(SCAN_NETLIST)
	@mkdir -p $(SIM_DIR)/scan_fault
	@python3 tests/cases/scan_broken.py moved $(SCAN_NETLIST) $(SIM_DIR)/scan_fault/moved.v --chain $(FAULT_CHAIN)
	@$(call expect_failure,$(call scan_shift_run,$(SIM_DIR)/scan_fault/moved,scan-shift moved,$(SIM_DIR)/scan_fault/moved.v),$(SIM_DIR)/scan_fault/moved.log,scan-shift-fault moved,chain $(FAULT_CHAIN): forks)
	@python3 tests/cases/scan_broken.py cut $(SCAN_NETLIST) $(SIM_DIR)/scan_fault/cut.v --chain $(FAULT_CHAIN)
	@$(call expect_failure,$(call scan_shift_run,$(SIM_DIR)/scan_fault/cut,scan-shift cut,$(SIM_DIR)/scan_fault/cut.v),$(SIM_DIR)/scan_fault/cut.log,scan-shift-fault cut,chain $(FAULT_CHAIN): stops)
	@python3 tests/cases/scan_broken.py enable $(SCAN_NETLIST) $(SIM_DIR)/scan_fault/enable.v --chain $(FAULT_CHAIN)
	@$(call expect_failure,$(call scan_shift_run,$(SIM_DIR)/scan_fault/enable,scan-shift enable,$(SIM_DIR)/scan_fault/enable.v),$(SIM_DIR)/scan_fault/enable.log,scan-shift-fault enable,chain $(FAULT_CHAIN): length .* FAIL)

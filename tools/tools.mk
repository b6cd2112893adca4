THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr

synth_command = THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl $(TOP) $(BUILD_DIR) $(SDC) $(RTL_FILES)
pnr_command = $(PNR_TOOL) -exit $(1)
equiv_command = $(SHELL) tools/equiv.sh $(BUILD_DIR) $(TOP) $(RTL_FILES)
include tools/sim.mk

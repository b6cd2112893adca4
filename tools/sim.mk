SIM_TOOL = poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1

# $(1) file list, $(2) top module
sim_command = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(SIM_SEED) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# gate netlists start from X and run without the cells' specify blocks
gate_sim_command = $(call sim_command,$(1),$(2)) -nospecify

# activity capture for the power checks, with Verilator's options through the simulator's own front end
# $(1) object folder, $(2) top module and executable, $(3) sources
activity_build_command = $(SIM_TOOL) verilate --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --top-module $(2) --Mdir $(1) -o $(2) --build-jobs $(SIM_THREADS) --verilate-jobs $(SIM_THREADS) $(3)

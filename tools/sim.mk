SIM_TOOL = poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1

# $(1) file list, $(2) top module
sim_command = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(SIM_SEED) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# gate netlists start from X and run without the cells' specify blocks
gate_sim_command = $(call sim_command,$(1),$(2)) -nospecify

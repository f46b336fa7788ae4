# ----------------------------------------------------------------------------
# netlist_sim.mk : simulator command line for gate-level netlists
# ----------------------------------------------------------------------------

SIM_SEED ?= 1

# Arguments: file list, top module, then the run's plusargs
# Specify blocks are dropped, so the kit cells run without delay. The SRAM
# models carry no time unit and get 1ns/1ps.
SIM_NETLIST = $(SIM_POPPY) sim -nospecify --timescale 1ns/1ps --seed $(SIM_SEED) \
  --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2)

# ----------------------------------------------------------------------------
# sim.mk : simulator command line of the testbench
# ----------------------------------------------------------------------------

SIM_SEED ?= 1

# Arguments: file list, top module, then the run's plusargs
# Timing checks of the kit models are off, since the RTL runs without delays
SIM_BENCH = $(SIM_POPPY) sim --seed $(SIM_SEED) +notimingchecks -f $(1) --top $(2)

# Same, with every register of the router started from a random value
SIM_BENCH_RANDOM = $(SIM_POPPY) sim --seed $(3) +notimingchecks --two-state=random:$(3) --two-state-module noc_router -f $(1) --top $(2)

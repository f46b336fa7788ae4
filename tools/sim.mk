# ----------------------------------------------------------------------------
# sim.mk : simulator command line of the testbench
# ----------------------------------------------------------------------------

SIM_SEED ?= 1

# Arguments: file list, top module, then the run's plusargs
# Timing checks of the kit models are off, since the RTL runs without delays
SIM_BENCH = $(SIM_POPPY) sim --seed $(SIM_SEED) +notimingchecks -f $(1) --top $(2)

# ----------------------------------------------------------------------------
# strip.mk : the trial top level noc_strip, which holds the base as a
#            hardened block read from its hand-off views
# ----------------------------------------------------------------------------

STRIP_BUILD      := build/noc_strip
STRIP_RTL        := strip/rtl/strip_reset_sync.sv strip/rtl/strip_link.sv strip/rtl/strip_cfg.sv strip/rtl/noc_strip.sv
STRIP_SDC_FUNC   := strip/constraints/func.sdc
STRIP_SDC_SHIFT  := strip/constraints/shift.sdc
STRIP_VIEWS      := build/noc_router/handoff/noc_router
STRIP_BLOCK_LIB  := $(STRIP_VIEWS)/noc_router_slow_1p08V_125C.lib
STRIP_BLOCK_LEF  := $(STRIP_VIEWS)/noc_router.lef
STRIP_CONFIG     := signoff/noc_strip.toml

-include strip/layout.mk
-include strip/flat.mk
-include strip/tests.mk
-include strip/bench.mk
-include strip/tm2.mk

# The layout and sign-off read the block's hand-off folder, whose list of
# checksums the base's hand-off rule writes after the base's whole sign-off
STRIP_HANDOFF    := $(STRIP_VIEWS)/sha256sums.txt

.PHONY: strip-synth
strip-synth: $(STRIP_BUILD)/synth/1_synth.v

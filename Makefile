# ----------------------------------------------------------------------------
# Makefile : build, check and hand-off targets of noc_router
# ----------------------------------------------------------------------------

SHELL    := /bin/bash
BUILD    ?= build/noc_router
NUM_CONN ?= 6
THREADS  ?= 4

RTL_FILES := rtl/rtr_pkg.sv $(filter-out rtl/rtr_pkg.sv rtl/noc_router.sv,$(sort $(wildcard rtl/*.sv))) rtl/noc_router.sv

.PHONY: all FORCE
all: synth

FORCE:

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include tests/tests.mk
-include eco/eco1.mk
-include eco/eco2.mk

# ============================================================================
# Late changes
# ============================================================================

ECO1_PATCH := eco/eco1_backlog_promotion.patch
ECO1_TRIAL := $(BUILD)/eco1_trial

# Trial synthesis of the first late change, to count what it adds
.PHONY: eco1-trial
eco1-trial: $(BUILD)/synth/1_synth.v
	rm -rf $(ECO1_TRIAL)/src
	mkdir -p $(ECO1_TRIAL)/src
	cp -r rtl $(ECO1_TRIAL)/src/
	patch -d $(ECO1_TRIAL)/src -p1 < $(ECO1_PATCH)
	$(MAKE) synth BUILD=$(ECO1_TRIAL) RTL_FILES="$(addprefix $(ECO1_TRIAL)/src/,$(RTL_FILES))"
	paste $(BUILD)/synth/synth_counts.txt $(ECO1_TRIAL)/synth/synth_counts.txt \
	  | awk '{ printf "%-18s %12s %12s %+10.1f\n", $$1, $$2, $$4, $$4 - $$2 }'

# ============================================================================
# Sign-off and continuous integration
# ============================================================================

SIGNOFF_CONFIG := signoff/noc_router.toml
CI_CHECKS      ?= lock,design,bench,mutants,coverage

# Testbench and its sign-off checks on the RTL
.PHONY: signoff-bench
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff_bench -j $(THREADS)

# Constraints and taps of the placed design
.PHONY: signoff-early
signoff-early: $(BUILD)/flow/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff_early -j $(THREADS)

.PHONY: ci
ci: signoff-bench place check-floorplan equiv-place signoff-early

# Feed points of the top level's TopMetal2 straps, generated from the routed database
signoff/noc_router.power.toml: $(BUILD)/flow/6_final.odb scripts/power_sources.tcl
	DATABASE=$< OUTPUT=$@ $(PNR) -exit -no_init -threads $(THREADS) scripts/power_sources.tcl

# Equivalence of the placed netlist, scan held off and its outputs taken off
.PHONY: equiv-place
equiv-place: $(BUILD)/flow/3_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/flow/3_place.v EQUIV_HINTS= EQUIV_DIR=$(BUILD)/equiv_place \
	  EQUIV_REMOVE_PORTS=scan_out

# Small layout picture of the routed block for the README, generated
runs/layout.png: $(BUILD)/flow/final.png
	convert $< -resize 900x -colors 64 PNG8:$@

# Whole build from the RTL to GDS, both late changes included, then sign-off
# and the project's own checks of every database
.PHONY: signoff
signoff: gds final-picture check-floorplan equiv-place
	$(MAKE) scan-shift xcheck
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
	$(MAKE) eco1-gds eco1-equiv
	$(MAKE) scan-shift xcheck GATE_NETLIST=$(BUILD)/eco1/6_final.v GATE_DIR=$(BUILD)/eco1/netlist_checks
	$(MAKE) eco1-signoff
	$(MAKE) eco2-gds eco2-equiv
	$(MAKE) scan-shift xcheck GATE_NETLIST=$(BUILD)/eco2/6_final.v GATE_DIR=$(BUILD)/eco2/netlist_checks
	$(MAKE) eco2-signoff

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

-include strip/strip.mk
-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk
-include tests/tests.mk
-include eco/eco1.mk
-include eco/eco2.mk
-include eco/eco1_metal.mk
-include flow/drc_full.mk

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

# Sign-off's own workers in the continuous-integration checks, apart from the
# layout's threads, which stay fixed so that layouts repeat exactly
SIGNOFF_JOBS   ?= $(THREADS)

# Testbench and its sign-off checks on the RTL
.PHONY: signoff-bench
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff_bench -j $(SIGNOFF_JOBS)

# Constraints and taps of the placed design
.PHONY: signoff-early
signoff-early: $(BUILD)/flow/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD)/signoff_early -j $(SIGNOFF_JOBS)

# The grade and the power recovery revision read the base's floorplan, so
# they follow the base. The derivative and the revision with deadlines from
# arrival touch nothing of the base's, so make -j runs them beside it.
.PHONY: ci ci-level ci-chain ci-side
ci: ci-chain ci-side

ci-chain:
	$(MAKE) ci-level
	$(MAKE) f150-ci-level
	$(MAKE) lp-ci-level

ci-side:
	$(MAKE) c8-ci-level
	$(MAKE) ts-ci-level
	$(MAKE) strip-ci-level

ci-level: signoff-bench place check-floorplan equiv-place signoff-early

# Feed points of the top level's TopMetal2 straps, generated from the routed database
signoff/noc_router.power.toml: $(BUILD)/flow/6_final.odb scripts/power_sources.tcl
	DATABASE=$< OUTPUT=$@ $(PNR) -exit -no_init -threads $(THREADS) scripts/power_sources.tcl

# Equivalence of the placed netlist, scan held off and its outputs taken off
.PHONY: equiv-place
equiv-place: $(BUILD)/flow/3_place.odb
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/flow/3_place.v EQUIV_HINTS= EQUIV_DIR=$(BUILD)/equiv_place \
	  EQUIV_REMOVE_PORTS=scan_out

# Equivalence of the routed netlist, scan held off and its outputs taken off
.PHONY: equiv-final
equiv-final: $(BUILD)/flow/6_final.odb
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/flow/6_final.v EQUIV_HINTS= EQUIV_DIR=$(BUILD)/equiv_final \
	  EQUIV_REMOVE_PORTS=scan_out

# Small layout picture of the routed block for the README, generated
runs/layout.png: $(BUILD)/flow/final.png
	convert $< -resize 900x -colors 64 PNG8:$@

# ============================================================================
# Project checks of each routed database
# ============================================================================

# Floorplan and scan targets on the routed DEF, clock figures at the slow and
# fast corners, shift through every chain, the four-state reset check and the
# proof of the ECC flags against the RTL.
# Arguments: database folder, its name
define database_checks
	@echo "checks of $(2): floorplan, scan and layers"
	@$(FLOW_ENV) FLOORPLAN_DEF=$(FLOW_OUT)/2_1_floorplan.def PLACED_DEF=$(1)/6_final.def CHECK_STAGE=final \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(1)/check_final.log 2>&1 \
	  || { cat $(1)/check_final.log; exit 1; }
	@grep -E '^(PASS|FAIL) ' $(1)/check_final.log
	@echo "checks of $(2): clock figures"
	@mkdir -p $(1)/reports
	@for corner in slow fast; do \
	  BUILD=$(BUILD) FLOW_OUT=$(1) SDC=$(SDC_FUNC) THREADS=$(THREADS) FLOW_VARIANT=$(FLOW_VARIANT) CLOCK_STAGE=6_final \
	  PARASITICS=extracted CORNER=$$corner CLOCK_REPORT=$(1)/reports/clock_6_final_$$corner.rpt \
	  $(PNR) -exit -no_init -threads $(THREADS) scripts/clock_report.tcl > $(1)/clock_$$corner.log 2>&1 \
	  || { tail -n 30 $(1)/clock_$$corner.log; exit 1; }; \
	done
	@cat $(1)/reports/clock_6_final_slow.rpt $(1)/reports/clock_6_final_fast.rpt > $(1)/reports/clock_final.rpt
	@cat $(1)/reports/clock_final.rpt
	@echo "checks of $(2): scan shift and reset"
	$(MAKE) scan-shift xcheck GATE_NETLIST=$(1)/6_final.v GATE_DIR=$(1)/netlist_checks
	@echo "checks of $(2): ECC flags against the RTL"
	$(MAKE) flag-proof-$(2)
endef

.PHONY: checks checks-eco1 checks-eco2
checks: gds
	$(call database_checks,$(FLOW_OUT),noc_router)

checks-eco1: eco1-gds
	$(call database_checks,$(ECO1_DIR),noc_router_eco1)

checks-eco2: eco2-gds
	$(call database_checks,$(ECO2_DIR),noc_router_eco2)

# Whole build from the RTL to GDS, both late changes included, then the
# project's own checks and the whole sign-off of every database. SIGNOFF_FLAGS
# takes --record or --release.
SIGNOFF_FLAGS ?=

.PHONY: signoff
# The base, its three changes, the grade and the power recovery revision run
# in turn, because they read the base's floorplan or routed database. The
# derivative and the revision with deadlines from arrival touch nothing of the
# base's, so make -j runs them beside that chain. The trial top level waits
# for the base's whole sign-off and then takes the first free stream.
.PHONY: signoff signoff-base signoff-changes signoff-chain signoff-side
signoff: signoff-chain signoff-side signoff-strip

signoff-chain: signoff-changes
	$(MAKE) f150-signoff
	$(MAKE) lp-signoff

signoff-side:
	$(MAKE) signoff-c8
	$(MAKE) ts-signoff

signoff-base: gds final-picture check-floorplan equiv-place
	$(MAKE) checks
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-changes: signoff-base
	$(MAKE) eco1-gds eco1-equiv
	$(MAKE) checks-eco1
	$(MAKE) eco1-signoff
	$(MAKE) eco2-gds eco2-equiv
	$(MAKE) checks-eco2
	$(MAKE) eco2-signoff
	$(MAKE) eco1-metal-gds eco1-metal-equiv
	$(MAKE) checks-eco1-metal
	$(MAKE) eco1-metal-signoff

# ============================================================================
# Eight-connection derivative
# ============================================================================

# The same RTL at NUM_CONN = 8, in its own build folder and outline, with its
# own settings file and sign-off configuration. Any target of the base runs
# on it as c8-TARGET.
C8_BUILD := build/noc_router_c8
C8_MAKE  := $(MAKE) BUILD=$(C8_BUILD) NUM_CONN=8 FLOW_VARIANT=noc_router_c8 \
            SIGNOFF_CONFIG=signoff/noc_router_c8.toml

c8-%: FORCE
	$(C8_MAKE) $*

.PHONY: signoff-c8 checks-c8 handoff-c8
signoff-c8:
	$(C8_MAKE) gds final-picture check-floorplan equiv-place
	$(C8_MAKE) checks
	signoff run signoff/noc_router_c8.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

checks-c8:
	$(C8_MAKE) checks

handoff: handoff-c8
handoff-c8:
	$(C8_MAKE) $(C8_BUILD)/handoff/noc_router/sha256sums.txt

# Feed points of the derivative's grid, generated from its routed database
signoff/noc_router_c8.power.toml: $(C8_BUILD)/flow/6_final.odb scripts/power_sources.tcl
	DATABASE=$< OUTPUT=$@ $(PNR) -exit -no_init -threads $(THREADS) scripts/power_sources.tcl

runs/layout_c8.png: $(C8_BUILD)/flow/final.png
	convert $< -resize 900x -colors 64 PNG8:$@

# ============================================================================
# Speed grade at 150 MHz
# ============================================================================

# The base's RTL at NUM_CONN = 6 in the base's outline, pins and grid, with
# its own synthesis, layout and sign-off at a router period of 6.667 ns. Any
# target of the base runs on it as f150-TARGET. Its testbench runs the router
# clock at 20/3 ns, three periods to one of cfg_clk.
F150_BUILD  := build/noc_router_f150
F150_PERIOD := +period_ns=6.666667
F150_MAKE   := $(MAKE) BUILD=$(F150_BUILD) NUM_CONN=6 FLOW_VARIANT=noc_router_f150 \
               SIGNOFF_CONFIG=signoff/noc_router_f150.toml SDC_FUNC=constraints/func_f150.sdc \
               SDC_SHIFT=constraints/shift_f150.sdc SYNTH_SDC=constraints/func_f150.sdc \
               BENCH_PERIOD=$(F150_PERIOD) PIN_SOURCE=$(FLOW_OUT)/2_floorplan.def

# The grade's pins are placed where the base's floorplan has them
f150-%: FORCE
	$(MAKE) $(FLOW_OUT)/2_floorplan.odb
	$(F150_MAKE) $*

.PHONY: f150-signoff checks-f150 handoff-f150 f150-eco-benches
f150-signoff:
	$(MAKE) $(FLOW_OUT)/2_floorplan.odb
	$(F150_MAKE) gds final-picture check-floorplan equiv equiv-place equiv-final
	$(F150_MAKE) checks
	signoff run signoff/noc_router_f150.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

checks-f150:
	$(MAKE) $(FLOW_OUT)/2_floorplan.odb
	$(F150_MAKE) checks

handoff: handoff-f150
handoff-f150:
	$(F150_MAKE) $(F150_BUILD)/handoff/noc_router/sha256sums.txt

# Patched testbenches of both late changes on the base's RTL at the grade's
# clock, in the grade's build folder
f150-eco-benches:
	$(MAKE) BUILD=$(F150_BUILD) BENCH_PERIOD=$(F150_PERIOD) eco1-bench eco2-bench

runs/layout_f150.png: $(F150_BUILD)/flow/final.png
	convert $< -resize 900x -colors 64 PNG8:$@

# ============================================================================
# Power recovery revision
# ============================================================================

# The base's RTL at NUM_CONN = 6 with the clock gates of RTR_LOW_POWER, in
# the base's outline, pins and grid and at the base's clocks and budgets. Any
# target of the base runs on it as lp-TARGET.
LP_BUILD   := build/noc_router_lp
LP_DEFINES := RTR_LOW_POWER=1
LP_MAKE    := $(MAKE) BUILD=$(LP_BUILD) NUM_CONN=6 FLOW_VARIANT=noc_router_lp \
              SIGNOFF_CONFIG=signoff/noc_router_lp.toml RTL_DEFINES=$(LP_DEFINES) \
              TB_DEFINES="RTR_NUM_CONN=6 $(LP_DEFINES)" PIN_SOURCE=$(FLOW_OUT)/2_floorplan.def

# The revision's pins are placed where the base's floorplan has them
lp-%: FORCE
	$(MAKE) $(FLOW_OUT)/2_floorplan.odb
	$(LP_MAKE) $*

.PHONY: lp-signoff checks-lp handoff-lp lp-eco-benches
lp-signoff:
	$(MAKE) $(FLOW_OUT)/2_floorplan.odb
	$(LP_MAKE) gds final-picture check-floorplan equiv equiv-place equiv-final
	$(LP_MAKE) checks
	signoff run signoff/noc_router_lp.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

checks-lp:
	$(MAKE) $(FLOW_OUT)/2_floorplan.odb
	$(LP_MAKE) checks

handoff: handoff-lp
handoff-lp:
	$(LP_MAKE) $(LP_BUILD)/handoff/noc_router/sha256sums.txt

# Patched testbenches of both late changes with the revision's define set, in
# the revision's build folder
lp-eco-benches:
	$(MAKE) BUILD=$(LP_BUILD) TB_DEFINES="RTR_NUM_CONN=6 $(LP_DEFINES)" eco1-bench eco2-bench

runs/layout_lp.png: $(LP_BUILD)/flow/final.png
	convert $< -resize 900x -colors 64 PNG8:$@

# ============================================================================
# Revision with deadlines from arrival
# ============================================================================

# The power recovery revision's RTL with arrival stamps at NUM_CONN = 6, at
# the base's clocks and budgets, in an outline, pins and grid of its own. Any
# target of the base runs on it as ts-TARGET. Synthesis aims at speed, because
# the default goal leaves the slack decrements as ripple chains.
TS_BUILD   := build/noc_router_ts
TS_DEFINES := RTR_LOW_POWER=1 RTR_ARRIVAL_STAMP=1
TS_MAKE    := $(MAKE) BUILD=$(TS_BUILD) NUM_CONN=6 FLOW_VARIANT=noc_router_ts \
              SIGNOFF_CONFIG=signoff/noc_router_ts.toml SIGNOFF_OUT=build/signoff/noc_router_ts \
              RTL_DEFINES="$(TS_DEFINES)" TB_DEFINES="RTR_NUM_CONN=6 $(TS_DEFINES)" SYNTH_GOAL=speed

# Patched testbench copy and its runs, and the two stamp placements
-include rev/ts_bench.mk
-include rev/ts_compare.mk

ts-%: FORCE
	$(TS_MAKE) $*

# Sign-off's bench reads the patched testbench copy, so every sign-off run of
# the revision makes the copy first
.PHONY: ts-signoff ts-signoff-bench ts-signoff-early ts-ci-level checks-ts handoff-ts
ts-signoff:
	$(TS_MAKE) ts-tb-sources
	$(TS_MAKE) gds final-picture check-floorplan equiv equiv-place equiv-final
	$(TS_MAKE) checks
	$(TS_MAKE) signoff/noc_router_ts.power.toml
	signoff run signoff/noc_router_ts.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

ts-signoff-bench ts-signoff-early:
	$(TS_MAKE) ts-tb-sources
	$(TS_MAKE) $(patsubst ts-%,%,$@)

# Sign-off's bench check runs the patched copy's twelve runs
ts-ci-level:
	$(TS_MAKE) ts-tb-sources
	$(TS_MAKE) ci-level

checks-ts:
	$(TS_MAKE) checks

handoff: handoff-ts
handoff-ts:
	$(TS_MAKE) $(TS_BUILD)/handoff/noc_router/sha256sums.txt

# Feed points of the revision's grid, generated from its routed database
signoff/noc_router_ts.power.toml: $(TS_BUILD)/flow/6_final.odb scripts/power_sources.tcl
	DATABASE=$< OUTPUT=$@ $(PNR) -exit -no_init -threads $(THREADS) scripts/power_sources.tcl

runs/layout_ts.png: $(TS_BUILD)/flow/final.png
	convert $< -resize 900x -colors 64 PNG8:$@

# ============================================================================
# Trial top level
# ============================================================================

# noc_strip reads the base's hand-off views, made from the base's whole
# sign-off, and its own whole run reads that run through the check of levels,
# so it follows the base. Its flat timing and the sum of both levels' drops
# read both runs.
.PHONY: strip-signoff strip-signoff-bench strip-signoff-early strip-ci-level signoff-strip
strip-signoff-bench:
	signoff run $(STRIP_CONFIG) --only $(CI_CHECKS) --out $(STRIP_BUILD)/signoff_bench -j $(SIGNOFF_JOBS)

strip-signoff-early: $(STRIP_BUILD)/synth/1_synth.v
	signoff run $(STRIP_CONFIG) --early $< --out $(STRIP_BUILD)/signoff_early -j $(SIGNOFF_JOBS)

strip-ci-level: strip-signoff-bench strip-signoff-early

strip-signoff:
	$(MAKE) $(STRIP_HANDOFF)
	$(MAKE) strip-gds strip-final strip-picture
	$(MAKE) checks-strip STRIP_CHECK_DEF=$(STRIP_BUILD)/flow/6_final.def
	$(MAKE) signoff/noc_strip.power.toml
	signoff run $(STRIP_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
	$(MAKE) strip-flat strip-drop

signoff-strip: signoff-base
	$(MAKE) strip-signoff

runs/layout_strip.png: $(STRIP_BUILD)/flow/final.png
	convert $< -resize 1200x -colors 64 PNG8:$@

# The top's pins straight outside the block's pins, placed for the
# comparison of the south window's congestion (review row I1)
STRIP_STRAIGHT := build/noc_strip_straight/flow
.PHONY: strip-compare
strip-compare: runs/strip_congestion_partner.png runs/strip_congestion_straight.png

runs/strip_congestion_partner.png: FORCE
	$(MAKE) $(STRIP_BUILD)/flow/congestion_south.png
	convert $(STRIP_BUILD)/flow/congestion_south.png -colors 64 PNG8:$@

runs/strip_congestion_straight.png: FORCE
	$(MAKE) $(STRIP_STRAIGHT)/congestion_south.png STRIP_FLOW_OUT=$(STRIP_STRAIGHT) STRIP_PIN_ORDER=straight
	convert $(STRIP_STRAIGHT)/congestion_south.png -colors 64 PNG8:$@

# Table of the last whole sign-off of each database, generated for runs/
SUMMARY_RUN ?= Runs of make signoff.

.PHONY: signoff-summary
signoff-summary:
	python3 scripts/signoff_summary.py \
	  build/signoff/noc_router/report.json:$(FLOW_OUT)/6_final.def \
	  build/signoff/noc_router_eco1/report.json:$(ECO1_DIR)/6_final.def \
	  build/signoff/noc_router_eco2/report.json:$(ECO2_DIR)/6_final.def \
	  build/signoff/noc_router_eco1_metal/report.json:$(EM_DIR)/6_final.def \
	  build/signoff/noc_router_c8/report.json:$(C8_BUILD)/flow/6_final.def \
	  build/signoff/noc_router_f150/report.json:$(F150_BUILD)/flow/6_final.def \
	  build/signoff/noc_router_lp/report.json:$(LP_BUILD)/flow/6_final.def \
	  build/signoff/noc_router_ts/report.json:$(TS_BUILD)/flow/6_final.def \
	  build/signoff/noc_strip/report.json:$(STRIP_BUILD)/flow/6_final.def \
	  --title "Sign-off figures of each database" --run "$(SUMMARY_RUN)" --output runs/signoff-summary.rst

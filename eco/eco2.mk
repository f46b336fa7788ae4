# ----------------------------------------------------------------------------
# eco2.mk : best-effort credit reserve on the first late change
# ----------------------------------------------------------------------------

ECO1_DIR       ?= $(BUILD)/eco1
ECO1_PATCH     ?= eco/eco1_backlog_promotion.patch
ECO1_TB_PATCH  ?= eco/eco1_tb.patch
ECO2_DIR       := $(BUILD)/eco2
ECO2_SRC       := $(ECO2_DIR)/src
ECO2_PATCH     := eco/eco2_credit_reserve.patch
ECO2_TB_PATCH  := eco/eco2_tb.patch
ECO2_RTL       := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_TB        := $(addprefix $(ECO2_SRC)/,$(TB_FILES) $(TB_INCS))

# ============================================================================
# Patched copies of the RTL and the testbench
# ============================================================================

# Both late changes apply in order to copies, and the frozen sources stay as
# they are
$(ECO2_RTL) &: $(RTL_FILES) $(ECO1_PATCH) $(ECO2_PATCH)
	rm -rf $(ECO2_SRC)/rtl
	mkdir -p $(ECO2_SRC)
	cp -r rtl $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $(ECO2_PATCH)

$(ECO2_TB) &: $(TB_FILES) $(TB_INCS) $(ECO1_TB_PATCH) $(ECO2_TB_PATCH)
	rm -rf $(ECO2_SRC)/tb
	mkdir -p $(ECO2_SRC)
	cp -r tb $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $(ECO1_TB_PATCH)
	patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $(ECO2_TB_PATCH)

.PHONY: eco2-sources
eco2-sources: $(ECO2_RTL) $(ECO2_TB)

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The same script and constraints as the base. The netlist is the reference
# of the sign-off equivalence check and the trial count of the change.
$(ECO2_DIR)/synth/1_synth.v: $(ECO2_RTL)
	$(MAKE) synth BUILD=$(ECO2_DIR) RTL_FILES="$(ECO2_RTL)"

# Counted against the first late change alone, which is the design it patches
.PHONY: eco2-trial
eco2-trial: $(ECO2_DIR)/synth/1_synth.v
	$(MAKE) eco1-trial
	paste $(ECO1_TRIAL)/synth/synth_counts.txt $(ECO2_DIR)/synth/synth_counts.txt \
	  | awk '{ printf "%-18s %12s %12s %+10.1f\n", $$1, $$2, $$4, $$4 - $$2 }'

# ============================================================================
# Testbench on the patched RTL
# ============================================================================

ECO2_BENCH_DIR  := $(ECO2_DIR)/tb
ECO2_BENCH_BIN  := $(ECO2_BENCH_DIR)/obj/V$(TB_TOP)
ECO2_BENCH_RUNS := $(BENCH_RUNS)

$(ECO2_BENCH_BIN): $(ECO2_RTL) $(ECO2_TB) $(ECO2_BENCH_DIR)/bench_defines.txt
	@mkdir -p $(ECO2_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  -I$(ECO2_SRC)/tb $(addprefix +define+,$(TB_DEFINES)) --top-module $(TB_TOP) -Mdir $(ECO2_BENCH_DIR)/obj \
	  $(ECO2_RTL) $(KIT_MODELS) $(addprefix $(ECO2_SRC)/,$(TB_FILES)) > $(ECO2_BENCH_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(ECO2_BENCH_DIR)/build.log; exit 1)

# Each run's log ends in BENCH PASS or the run fails
.PHONY: eco2-bench
eco2-bench: $(ECO2_BENCH_BIN)
	@status=0; \
	for run in $(ECO2_BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(ECO2_BENCH_DIR)/$$(echo $$run | tr ',=' '__').log; \
	  $(ECO2_BENCH_BIN) $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  result=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	  printf '%-24s %s\n' "$$run" "$$result"; \
	  if [ "$$result" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then status=1; fi; \
	done; \
	grep -h 'FIGURE output_payload_mbps' $(ECO2_BENCH_DIR)/test_workload.log; \
	exit $$status

# ============================================================================
# Database change
# ============================================================================

# The change is made on the routed database of the first late change
ECO2_START := $(ECO1_DIR)/6_final.odb

$(ECO2_DIR)/6_final.odb: $(ECO2_START) eco/eco2.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@echo "layout: eco/eco2.tcl"
	@BUILD=$(BUILD) FLOW_OUT=$(ECO2_DIR) ECO_START=$(ECO2_START) SDC=$(SDC_FUNC) NUM_CONN=$(NUM_CONN) \
	  THREADS=$(THREADS) $(PNR) -exit -no_init -threads $(THREADS) eco/eco2.tcl > $(ECO2_DIR)/eco2.log 2>&1 \
	  || { tail -n 30 $(ECO2_DIR)/eco2.log; rm -f $@; exit 1; }

$(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.v: $(ECO2_DIR)/6_final.odb
	@test -f $@

$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_final.def flow/gds.py
	@echo "layout: flow/gds.py"
	@FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) DEF=$(abspath $<) GDS=$(abspath $@) \
	  $(PYTHON_EXE) flow/gds.py > $(ECO2_DIR)/gds.log 2>&1 \
	  || { tail -n 30 $(ECO2_DIR)/gds.log; rm -f $@; exit 1; }

.PHONY: eco2 eco2-gds
eco2: $(ECO2_DIR)/6_final.odb
eco2-gds: $(ECO2_DIR)/6_final.gds

# ============================================================================
# Checks
# ============================================================================

# Routed netlist against the doubly patched RTL, scan held off
.PHONY: eco2-equiv
eco2-equiv: $(ECO2_DIR)/6_final.v $(ECO2_RTL)
	$(MAKE) equiv EQUIV_NETLIST=$(ECO2_DIR)/6_final.v EQUIV_HINTS= EQUIV_DIR=$(ECO2_DIR)/equiv \
	  EQUIV_REMOVE_PORTS=scan_out EQUIV_RTL="$(ECO2_RTL)"

ECO2_CONFIG := signoff/noc_router_eco2.toml
ECO2_CHECKS ?= lock,design,bench,equiv,frozen,slack

# Whole sign-off, and the checks of the change alone between layouts
.PHONY: eco2-signoff eco2-signoff-partial
eco2-signoff: eco2-sources $(ECO2_DIR)/synth/1_synth.v $(ECO2_DIR)/6_final.gds
	signoff run $(ECO2_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

eco2-signoff-partial: eco2-sources $(ECO2_DIR)/synth/1_synth.v $(ECO2_DIR)/6_final.gds
	signoff run $(ECO2_CONFIG) --only $(ECO2_CHECKS) --out $(ECO2_DIR)/signoff -j $(THREADS)

# ============================================================================
# Hand-off views
# ============================================================================

ECO2_VIEWS := $(ECO2_DIR)/views

# The base's steps, on this database as it stands
$(eval $(call views_rules,$(ECO2_DIR),$(ECO2_VIEWS),build/signoff/noc_router_eco2))
$(eval $(call handoff_rules,$(ECO2_DIR),$(ECO2_VIEWS),noc_router_eco2))

.PHONY: eco2-views
eco2-views: $(ECO2_VIEWS)/noc_router.lef $(foreach corner,$(VIEW_CORNERS),$(ECO2_VIEWS)/noc_router_$(corner).lib)
handoff: $(HANDOFF_DIR)/noc_router_eco2/sha256sums.txt

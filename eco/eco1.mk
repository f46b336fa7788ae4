# ----------------------------------------------------------------------------
# eco1.mk : backlog promotion on the routed database
# ----------------------------------------------------------------------------

ECO1_DIR       := $(BUILD)/eco1
ECO1_SRC       := $(ECO1_DIR)/src
ECO1_BASE      := $(BUILD)/flow
ECO1_RTL_PATCH := eco/eco1_backlog_promotion.patch
ECO1_TB_PATCH  := eco/eco1_tb.patch
ECO1_RTL       := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_TB        := $(addprefix $(ECO1_SRC)/,$(TB_FILES) $(TB_INCS))
ECO1_LIBERTY   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_CONFIG    := signoff/noc_router_eco1.toml

# ============================================================================
# Patched copies of the RTL and the testbench
# ============================================================================

# The frozen sources stay as they are, and only the copies are patched
$(ECO1_RTL) &: $(RTL_FILES) $(ECO1_RTL_PATCH)
	rm -rf $(ECO1_SRC)/rtl
	mkdir -p $(ECO1_SRC)
	cp -r rtl $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $(ECO1_RTL_PATCH)

$(ECO1_TB) &: $(TB_FILES) $(TB_INCS) $(ECO1_TB_PATCH)
	rm -rf $(ECO1_SRC)/tb
	mkdir -p $(ECO1_SRC)
	cp -r tb $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $(ECO1_TB_PATCH)

.PHONY: eco1-sources
eco1-sources: $(ECO1_RTL) $(ECO1_TB)

# Reference netlist of the patched RTL, with the base synthesis script
$(ECO1_DIR)/synth/1_synth.v: $(ECO1_RTL)
	$(MAKE) synth BUILD=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL)"

# ============================================================================
# Database change
# ============================================================================

# Patch points of every guaranteed queue, checked by simulation against
# the synthesized patched RTL
$(ECO1_DIR)/patch_points.txt: $(ECO1_BASE)/6_final.v $(ECO1_DIR)/synth/1_synth.v eco/eco1_nets.py
	@mkdir -p $(@D)
	@echo "eco: eco/eco1_nets.py"
	@NETLIST=$< REFERENCE=$(ECO1_DIR)/synth/1_synth.v LIBERTY=$(ECO1_LIBERTY) NUM_CONN=$(NUM_CONN) \
	  OUTPUT=$@ python3 eco/eco1_nets.py > $(ECO1_DIR)/patch_points.log 2>&1 \
	  || { tail -n 30 $(ECO1_DIR)/patch_points.log; rm -f $@; exit 1; }

$(ECO1_DIR)/6_final.odb: $(ECO1_BASE)/6_final.odb $(ECO1_DIR)/patch_points.txt eco/eco1.tcl \
                         flow/settings.tcl
	@echo "layout: eco/eco1.tcl"
	@BUILD=$(BUILD) FLOW_OUT=$(ECO1_BASE) ECO_OUT=$(ECO1_DIR) PATCH_POINTS=$(ECO1_DIR)/patch_points.txt \
	  SDC=$(SDC_FUNC) THREADS=$(THREADS) \
	  $(PNR) -exit -no_init -threads $(THREADS) eco/eco1.tcl > $(ECO1_DIR)/eco1.log 2>&1 \
	  || { tail -n 30 $(ECO1_DIR)/eco1.log; rm -f $@; exit 1; }

$(ECO1_DIR)/6_final.def $(ECO1_DIR)/6_final.v: $(ECO1_DIR)/6_final.odb
	@test -f $@

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/6_final.def flow/gds.py
	@echo "layout: flow/gds.py"
	@FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) DEF=$(abspath $<) GDS=$(abspath $@) \
	  $(PYTHON_EXE) flow/gds.py > $(ECO1_DIR)/gds.log 2>&1 \
	  || { tail -n 30 $(ECO1_DIR)/gds.log; rm -f $@; exit 1; }

.PHONY: eco1 eco1-gds
eco1: $(ECO1_DIR)/6_final.odb
eco1-gds: $(ECO1_DIR)/6_final.gds

# ============================================================================
# Checks
# ============================================================================

# Routed netlist against the patched RTL, scan held off
.PHONY: eco1-equiv
eco1-equiv: $(ECO1_DIR)/6_final.v $(ECO1_RTL)
	$(MAKE) equiv EQUIV_NETLIST=$(ECO1_DIR)/6_final.v EQUIV_HINTS= EQUIV_DIR=$(ECO1_DIR)/equiv \
	  EQUIV_REMOVE_PORTS=scan_out EQUIV_RTL="$(ECO1_RTL)"

# Testbench copy on the patched RTL, each run ending in BENCH PASS
ECO1_TB_DIR := $(ECO1_DIR)/tb
ECO1_TB_BIN := $(ECO1_TB_DIR)/obj/V$(TB_TOP)

$(ECO1_TB_BIN): $(ECO1_RTL) $(ECO1_TB) $(ECO1_TB_DIR)/bench_defines.txt
	@mkdir -p $(ECO1_TB_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  -I$(ECO1_SRC)/tb $(addprefix +define+,$(TB_DEFINES)) --top-module $(TB_TOP) -Mdir $(ECO1_TB_DIR)/obj \
	  $(ECO1_RTL) $(KIT_MODELS) $(addprefix $(ECO1_SRC)/,$(TB_FILES)) > $(ECO1_TB_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(ECO1_TB_DIR)/build.log; exit 1)

.PHONY: eco1-bench
eco1-bench: $(ECO1_TB_BIN)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(ECO1_TB_DIR)/$$(echo $$run | tr ',=' '__').log; \
	  $(ECO1_TB_BIN) $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  result=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	  printf '%-24s %s\n' "$$run" "$$result"; \
	  if [ "$$result" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then status=1; fi; \
	done; \
	exit $$status

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: eco1-signoff
eco1-signoff: $(ECO1_DIR)/6_final.gds $(ECO1_DIR)/synth/1_synth.v $(ECO1_RTL) $(ECO1_TB)
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

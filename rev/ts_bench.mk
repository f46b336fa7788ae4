# ----------------------------------------------------------------------------
# ts_bench.mk : patched testbench of the arrival-stamp revision
# ----------------------------------------------------------------------------

TS_BUILD      ?= build/noc_router_ts
TS_TB_DEFINES ?= RTR_NUM_CONN=6 RTR_LOW_POWER=1 RTR_ARRIVAL_STAMP=1
TS_TB_PATCH   := rev/ts_tb.patch
TS_SRC        := $(TS_BUILD)/src
TS_TB         := $(addprefix $(TS_SRC)/,$(TB_FILES) $(TB_INCS))

# ============================================================================
# Patched copy of the testbench
# ============================================================================

# The locked testbench stays as it is, and the revision's model and cases
# are applied to a copy
$(TS_TB) &: $(TB_FILES) $(TB_INCS) $(TS_TB_PATCH)
	rm -rf $(TS_SRC)/tb
	mkdir -p $(TS_SRC)
	cp -r tb $(TS_SRC)/
	patch -d $(TS_SRC) -p1 --no-backup-if-mismatch < $(TS_TB_PATCH)

.PHONY: ts-tb-sources
ts-tb-sources: $(TS_TB)

# ============================================================================
# Verilator
# ============================================================================

TS_BENCH_DIR := $(TS_BUILD)/bench
TS_BENCH_BIN := $(TS_BENCH_DIR)/obj/V$(TB_TOP)

$(TS_BENCH_DIR)/bench_defines.txt: TB_DEFINES = $(TS_TB_DEFINES)

$(TS_BENCH_BIN): $(RTL_FILES) $(TS_TB) $(TS_BENCH_DIR)/bench_defines.txt
	@mkdir -p $(TS_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  -I$(TS_SRC)/tb $(addprefix +define+,$(TS_TB_DEFINES)) --top-module $(TB_TOP) -Mdir $(TS_BENCH_DIR)/obj \
	  $(RTL_FILES) $(KIT_MODELS) $(addprefix $(TS_SRC)/,$(TB_FILES)) > $(TS_BENCH_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(TS_BENCH_DIR)/build.log; exit 1)

# Each run's log ends in BENCH PASS or the run fails. Sign-off allows 40 s
# for all runs together, so the total is printed beside each run's time.
.PHONY: ts-bench
ts-bench: $(TS_BENCH_BIN)
	@status=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(TS_BENCH_DIR)/$$(echo $$run | tr ',=' '__').log; \
	  start=$$(date +%s.%N); \
	  $(TS_BENCH_BIN) $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  result=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	  printf '%-24s %-12s %6.2f s\n' "$$run" "$$result" $$seconds; \
	  if [ "$$result" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then status=1; fi; \
	done; \
	printf '%-24s %-12s %6.2f s\n' "all runs" "" $$total; \
	grep -h 'FIGURE output_payload_mbps' $(TS_BENCH_DIR)/test_workload.log || status=1; \
	exit $$status

# ============================================================================
# Four-state simulator
# ============================================================================

$(TS_BENCH_DIR)/bench.f: $(RTL_FILES) $(TS_TB) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +incdir+$(TS_SRC)/tb $(addprefix +define+,$(TS_TB_DEFINES)) $(RTL_FILES) $(KIT_MODELS) \
	  $(addprefix $(TS_SRC)/,$(TB_FILES)) > $@

.PHONY: ts-bench-four-state
ts-bench-four-state: $(TS_BENCH_DIR)/bench.f
	@status=0; total=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(TS_BENCH_DIR)/sim_$$(echo $$run | tr ',=' '__').log; \
	  start=$$(date +%s.%N); \
	  $(call SIM_BENCH,$(TS_BENCH_DIR)/bench.f,$(TB_TOP)) $$args $(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  result=$$(grep 'BENCH' $$log | tail -n 1); \
	  printf '%-24s %-12s exit %d %8.2f s\n' "$$run" "$$result" $$code $$seconds; \
	  if [ $$code -ne 0 ] || ! grep -q 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then status=1; fi; \
	done; \
	printf '%-24s %-12s        %8.2f s\n' "all runs" "" $$total; \
	grep -h 'FIGURE output_payload_mbps' $(TS_BENCH_DIR)/sim_test_workload.log || status=1; \
	exit $$status

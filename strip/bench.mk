# ----------------------------------------------------------------------------
# bench.mk : the strip's testbench in the four-state simulator
# ----------------------------------------------------------------------------

# The runs of design_strip.json's bench, which sign-off's bench check runs
# in Verilator; here each runs in the project's simulator
STRIP_TB_DIR   := $(STRIP_BUILD)/tb
STRIP_TB_TOP   := noc_strip_tb
STRIP_TB_FILES := tb/rtr_tb_pkg.sv tb/rtr_ref_model.sv strip/tb/noc_strip_tb.sv
STRIP_TB_RUNS  := test=workload test=random,seed=1 test=random,seed=2 test=random,seed=3 test=regs \
                  test=resets test=resets,seed=2 test=early test=scan test=order

$(STRIP_TB_DIR)/bench.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +incdir+tb +incdir+strip/tb $(RTL_FILES) $(STRIP_RTL) $(KIT_MODELS) $(STRIP_TB_FILES) > $@

# Each run passes with exit 0 and BENCH PASS as its last bench line
.PHONY: strip-bench
strip-bench: $(STRIP_TB_DIR)/bench.f
	@status=0; \
	for run in $(STRIP_TB_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(STRIP_TB_DIR)/sim_$$(echo $$run | tr ',=' '__').log; \
	  start=$$(date +%s.%N); \
	  $(call SIM_BENCH,$(STRIP_TB_DIR)/bench.f,$(STRIP_TB_TOP)) $$args +period_ns=7.5 > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  result=$$(grep 'BENCH' $$log | tail -n 1); \
	  printf '%-24s %-12s exit %d %6.2f s\n' "$$run" "$$result" $$code $$(echo "$$end - $$start" | bc); \
	  if [ $$code -ne 0 ] || [ "$$result" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	exit $$status

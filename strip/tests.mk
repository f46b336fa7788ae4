# ----------------------------------------------------------------------------
# tests.mk : scan, reset and equivalence checks of noc_strip
# ----------------------------------------------------------------------------

STRIP_GATE_NETLIST  ?= $(STRIP_BUILD)/flow/6_final.v
STRIP_GATE_CHAINS   ?= $(STRIP_BUILD)/flow/reports/scan_chains.rpt
STRIP_BLOCK_NETLIST ?= build/noc_router/flow/6_final.v
STRIP_GATE_DIR      ?= $(STRIP_BUILD)/netlist_checks
STRIP_GATE_TIMEOUT  ?= 900

# The checks read the netlists that the layouts left and never rebuild them
define strip_netlists_present
	@for netlist in $(STRIP_GATE_NETLIST) $(STRIP_BLOCK_NETLIST); do \
	  test -f $$netlist || { echo "no netlist $$netlist"; exit 1; }; \
	done
	@mkdir -p $(STRIP_GATE_DIR)
endef

# Arguments: bench, run name, pass line, plusargs
# The top's netlist runs linked with the block's routed netlist. A run passes
# only with exit 0 and its pass line, so a crash or a time-out fails.
define strip_gate_run
	@printf '%s\n' +incdir+strip/tests $(GATE_MODELS) $(STRIP_BLOCK_NETLIST) $(STRIP_GATE_NETLIST) \
	  strip/tests/$(1).sv > $(STRIP_GATE_DIR)/$(1).f
	@start=$$(date +%s.%N); \
	timeout $(STRIP_GATE_TIMEOUT) $(call SIM_NETLIST,$(STRIP_GATE_DIR)/$(1).f,$(1)) $(4) > $(STRIP_GATE_DIR)/$(2).log 2>&1; \
	code=$$?; \
	end=$$(date +%s.%N); \
	grep -v ': warning: ' $(STRIP_GATE_DIR)/$(2).log | grep -v '^ *$$' | tail -n 24; \
	printf '%s: exit %d, %.1f s\n' $(2) $$code $$(echo "$$end - $$start" | bc); \
	test $$code -eq 0 && grep -q '^$(3)$$' $(STRIP_GATE_DIR)/$(2).log
endef

# ============================================================================
# Scan shift through both levels
# ============================================================================

# Each chain's length is traced from the two netlists, partner flops then the
# block's chain. The shift runs even when the trace disagrees with the chain
# report, so that both results are seen.
.PHONY: strip-scan-shift
strip-scan-shift:
	$(strip_netlists_present)
	@python3 strip/tests/strip_chains.py $(STRIP_GATE_NETLIST) $(STRIP_BLOCK_NETLIST) --report $(STRIP_GATE_CHAINS) \
	  --plusargs $(STRIP_GATE_DIR)/scan_lengths.f > $(STRIP_GATE_DIR)/scan_chains.log 2>&1; \
	echo $$? > $(STRIP_GATE_DIR)/scan_chains.status; \
	cat $(STRIP_GATE_DIR)/scan_chains.log
	$(call strip_gate_run,strip_scan_shift_tb,scan_shift,SCAN SHIFT PASS,-f $(STRIP_GATE_DIR)/scan_lengths.f)
	@test "$$(cat $(STRIP_GATE_DIR)/scan_chains.status)" = 0 || { echo "strip scan chain trace failed"; exit 1; }

# ============================================================================
# Control outputs after reset from X
# ============================================================================

.PHONY: strip-xcheck
strip-xcheck:
	$(strip_netlists_present)
	$(call strip_gate_run,strip_xcheck_tb,xcheck,XCHECK PASS,+idle_fields=x)
	$(call strip_gate_run,strip_xcheck_tb,xcheck_zero,XCHECK PASS,+idle_fields=zero)

# ============================================================================
# Equivalence with the RTL, the block compared at its pins
# ============================================================================

STRIP_EQUIV_BUDGET    ?= 3600
STRIP_EQUIV_SYNTH_DIR ?= $(STRIP_BUILD)/equiv_synth
STRIP_EQUIV_FINAL_DIR ?= $(STRIP_BUILD)/equiv_final

# Arguments: netlist, folder, hints of synthesis (may be empty)
# The router's RTL only gives the box its pins
define strip_equiv
	THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_BUDGET=$(STRIP_EQUIV_BUDGET) \
	BLOCK_RTL="$(RTL_FILES)" STRIP_RTL="$(STRIP_RTL)" tools/strip_equiv.sh $(1) $(2) $(3)
endef

.PHONY: strip-equiv strip-equiv-synth strip-equiv-final
strip-equiv: strip-equiv-synth strip-equiv-final

strip-equiv-synth: $(STRIP_BUILD)/synth/1_synth.v
	$(call strip_equiv,$<,$(STRIP_EQUIV_SYNTH_DIR),$(STRIP_BUILD)/synth/stages)

strip-equiv-final:
	@test -f $(STRIP_GATE_NETLIST) || { echo "no netlist $(STRIP_GATE_NETLIST)"; exit 1; }
	$(call strip_equiv,$(STRIP_GATE_NETLIST),$(STRIP_EQUIV_FINAL_DIR),)

# ============================================================================
# Partner resets at the router's side
# ============================================================================

# The partners alone, from their RTL: each valid, credit and handshake
# register is low in reset and for the synchroniser's two edges after it,
# and in scan_mode only while the reset pin is low. The strip's bench sees
# them at the top's pins only, where the router hides the request level.
.PHONY: strip-partner-reset
strip-partner-reset:
	@mkdir -p $(STRIP_GATE_DIR)
	@printf '%s\n' $(filter-out %/noc_strip.sv,$(STRIP_RTL)) strip/tests/strip_partner_tb.sv \
	  > $(STRIP_GATE_DIR)/strip_partner_tb.f
	@timeout $(STRIP_GATE_TIMEOUT) $(call SIM_BENCH,$(STRIP_GATE_DIR)/strip_partner_tb.f,strip_partner_tb) \
	  > $(STRIP_GATE_DIR)/partner_reset.log 2>&1; \
	code=$$?; grep -E '^(FAIL|PARTNER)' $(STRIP_GATE_DIR)/partner_reset.log; \
	test $$code -eq 0 && grep -q '^PARTNER RESET PASS$$' $(STRIP_GATE_DIR)/partner_reset.log

# ============================================================================
# All checks of the strip
# ============================================================================

.PHONY: checks-strip
checks-strip: checks-strip-floorplan strip-scan-shift strip-xcheck strip-equiv strip-partner-reset strip-tm2 strip-tm2-fault

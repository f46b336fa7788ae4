# ----------------------------------------------------------------------------
# tests.mk : scan shift and reset checks of the routed netlist
# ----------------------------------------------------------------------------

GATE_NETLIST ?= $(BUILD)/flow/6_final.v
GATE_CHAINS  ?= $(BUILD)/flow/reports/scan_chains.rpt
GATE_DIR     ?= $(BUILD)/netlist_checks
GATE_TIMEOUT ?= 900

GATE_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_CELL   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODELS := $(GATE_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(GATE_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
               $(GATE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(GATE_CELL)/sg13g2_udp.v \
               $(GATE_CELL)/sg13g2_stdcell.v

# The checks read whatever netlist the layout left and never rebuild it
define gate_netlist_present
	@test -f $(GATE_NETLIST) || { echo "no netlist $(GATE_NETLIST), run make final first"; exit 1; }
	@mkdir -p $(GATE_DIR)
endef

# Arguments: bench, run name, pass line, plusargs
# A run passes only with exit 0 and its pass line, so a crash or a time-out fails
define gate_run
	@printf '%s\n' +incdir+tests $(GATE_MODELS) $(GATE_NETLIST) tests/$(1).sv > $(GATE_DIR)/$(1).f
	@start=$$(date +%s.%N); \
	timeout $(GATE_TIMEOUT) $(call SIM_NETLIST,$(GATE_DIR)/$(1).f,$(1)) $(4) > $(GATE_DIR)/$(2).log 2>&1; \
	code=$$?; \
	end=$$(date +%s.%N); \
	grep -v ': warning: ' $(GATE_DIR)/$(2).log | grep -v '^ *$$' | tail -n 24; \
	printf '%s: exit %d, %.1f s\n' $(2) $$code $$(echo "$$end - $$start" | bc); \
	test $$code -eq 0 && grep -q '^$(3)$$' $(GATE_DIR)/$(2).log
endef

# ============================================================================
# Scan shift
# ============================================================================

# The expected lengths are traced from the netlist. The shift runs even when
# the trace disagrees with the chain report, so that both results are seen.
.PHONY: scan-shift
scan-shift:
	$(gate_netlist_present)
	@python3 tests/scan_chains.py $(GATE_NETLIST) --report $(GATE_CHAINS) \
	  --plusargs $(GATE_DIR)/scan_lengths.f > $(GATE_DIR)/scan_chains.log; \
	echo $$? > $(GATE_DIR)/scan_chains.status; \
	cat $(GATE_DIR)/scan_chains.log
	$(call gate_run,scan_shift_tb,scan_shift,SCAN SHIFT PASS,-f $(GATE_DIR)/scan_lengths.f)
	@test "$$(cat $(GATE_DIR)/scan_chains.status)" = 0 || { echo "scan chain trace failed"; exit 1; }

# ============================================================================
# Control outputs after reset from X
# ============================================================================

.PHONY: xcheck
xcheck:
	$(gate_netlist_present)
	$(call gate_run,xcheck_tb,xcheck,XCHECK PASS,+idle_fields=x)
	$(call gate_run,xcheck_tb,xcheck_zero,XCHECK PASS,+idle_fields=zero)

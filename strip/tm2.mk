# ----------------------------------------------------------------------------
# tm2.mk : TopMetal2 spacing of noc_strip beside wide lines
# ----------------------------------------------------------------------------

PYTHON_EXE      ?= python3
STRIP_TM2_GDS   ?= $(STRIP_BUILD)/flow/6_final.gds
STRIP_TM2_OUT   ?= $(STRIP_BUILD)/flow/tm2_spacing.txt
STRIP_TM2_CASES ?= $(STRIP_BUILD)/tm2_cases

# ============================================================================
# Final layout
# ============================================================================

# The check reads the GDS that the layout left and never rebuilds it
.PHONY: strip-tm2
strip-tm2:
	@test -f $(STRIP_TM2_GDS) || { echo "no GDS $(STRIP_TM2_GDS)"; exit 1; }
	@$(PYTHON_EXE) scripts/tm2_spacing.py $(STRIP_TM2_GDS) > $(STRIP_TM2_OUT) 2>&1; \
	code=$$?; \
	cat $(STRIP_TM2_OUT); \
	test $$code -eq 0 && grep -q '^TM2.bR PASS$$' $(STRIP_TM2_OUT)

# ============================================================================
# Made layouts, which must fail and pass
# ============================================================================

# Arguments: case, result name, options, exit code, last line
# A case counts only with both its exit code and its last line, so a crash
# never stands for a failure on spacing.
define strip_tm2_expect
	@$(PYTHON_EXE) scripts/tm2_spacing.py $(3) $(STRIP_TM2_CASES)/$(1).gds > $(STRIP_TM2_CASES)/$(2).txt 2>&1; \
	code=$$?; \
	result=$$(tail -n 1 $(STRIP_TM2_CASES)/$(2).txt); \
	echo "$(2): exit $$code, $$result"; \
	test $$code -eq $(4) && test "$$result" = "$(5)"
endef

.PHONY: strip-tm2-fault
strip-tm2-fault:
	@mkdir -p $(STRIP_TM2_CASES)
	@for case in bad beside spaced short narrow empty; do \
	  $(PYTHON_EXE) scripts/tm2_spacing.py --write-case $$case $(STRIP_TM2_CASES)/$$case.gds || exit 1; \
	done
	$(call strip_tm2_expect,bad,bad,,1,TM2.bR FAIL 1 place)
	$(call strip_tm2_expect,beside,beside,,1,TM2.bR FAIL 1 place)
	$(call strip_tm2_expect,spaced,spaced,,0,TM2.bR PASS)
	$(call strip_tm2_expect,short,short,,0,TM2.bR PASS)
	$(call strip_tm2_expect,narrow,narrow,,0,TM2.bR PASS)
	$(call strip_tm2_expect,empty,empty,,1,TM2.bR FAIL no TopMetal2 shapes)
	$(call strip_tm2_expect,empty,empty_allowed,--allow-empty,0,TM2.bR PASS no TopMetal2 shapes (allowed))

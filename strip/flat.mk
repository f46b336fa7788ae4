# ----------------------------------------------------------------------------
# flat.mk : flat timing of the strip and the sum of both drops
# ----------------------------------------------------------------------------

STA        ?= sta
PYTHON_EXE ?= python3

# ============================================================================
# Inputs
# ============================================================================

FLAT_OUT             ?= $(STRIP_BUILD)/flat
FLAT_TOP_NETLIST     ?= $(STRIP_BUILD)/flow/6_final.v
FLAT_TOP_SIGNOFF     ?= build/signoff/noc_strip
FLAT_BLOCK_NETLIST   ?= build/noc_router/flow/6_final.v
FLAT_BLOCK_SIGNOFF   ?= build/signoff/noc_router
FLAT_VIEWS           ?= $(STRIP_VIEWS)
FLAT_LIMITS          ?= signoff/noc_strip.limits.toml
FLAT_JOBS            ?= 8

# Band misses that stand listed, with their cause, as strip-flat: rows
FLAT_PENDING         ?= signoff/pending

# FLAT_DEVELOPMENT=1 times a top without its sign-off parasitics, where
# they are absent, and says so in the tables
FLAT_DEVELOPMENT     ?=

FLAT_MODES   := func shift
FLAT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FLAT_KINDS   := flat liberty

# Liberty of each corner as sign-off reads it. The memories' fast view is
# characterised at -55 C.
FLAT_SRAM_slow_1p08V_125C := slow_1p08V_125C
FLAT_SRAM_typ_1p20V_25C   := typ_1p20V_25C
FLAT_SRAM_fast_1p32V_m40C := fast_1p32V_m55C

FLAT_ROLE_slow_1p08V_125C := slow
FLAT_ROLE_typ_1p20V_25C   := typical
FLAT_ROLE_fast_1p32V_m40C := fast

flat_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
            $(foreach memory,256x32 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_$(memory)_c2_bm_bist_$(FLAT_SRAM_$(1)).lib)

flat_top_spef = $(if $(FLAT_DEVELOPMENT),$(wildcard $(FLAT_TOP_SIGNOFF)/parasitics/$(1).spef),$(FLAT_TOP_SIGNOFF)/parasitics/$(1).spef)

flat_sdc_func  := $(STRIP_SDC_FUNC)
flat_sdc_shift := $(STRIP_SDC_SHIFT)
flat_block_sdc_func  := constraints/func.sdc
flat_block_sdc_shift := constraints/shift.sdc

# ============================================================================
# Sessions
# ============================================================================

# flat_session KIND, MODE, CORNER
define flat_session
$(FLAT_OUT)/$(1)_$(2)_$(3).tsv:
	@echo "flat timing: $(1) $(2) $(3)"
	@FLAT_KIND=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_ROLE=$(FLAT_ROLE_$(3)) FLAT_OUT=$(FLAT_OUT) \
	FLAT_LIBS="$(call flat_libs,$(3))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF="$(call flat_top_spef,$(3))" \
	FLAT_TOP_SDC=$(flat_sdc_$(2)) FLAT_UNCERTAINTY=$(FLAT_OUT)/uncertainty_$(2).tcl \
	FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SIGNOFF)/parasitics/$(3).spef \
	FLAT_BLOCK_SDC=$(flat_block_sdc_$(2)) FLAT_BLOCK_LIB=$(FLAT_VIEWS)/noc_router_$(3).lib \
	$(STA) -no_splash -exit strip/scripts/flat_timing.tcl > $(FLAT_OUT)/$(1)_$(2)_$(3).log 2>&1 \
	  || { grep -A3 '^FAIL' $(FLAT_OUT)/$(1)_$(2)_$(3).log || tail -n 20 $(FLAT_OUT)/$(1)_$(2)_$(3).log; exit 1; }
endef

$(foreach kind,$(FLAT_KINDS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_session,$(kind),$(mode),$(corner))))))

FLAT_SESSIONS := $(foreach kind,$(FLAT_KINDS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
                   $(FLAT_OUT)/$(kind)_$(mode)_$(corner).tsv)))

.PHONY: flat-sessions
flat-sessions: $(FLAT_SESSIONS)

# ============================================================================
# Views against flat timing
# ============================================================================

# Every session runs, and the tables are written, before the verdict. A
# session that fails leaves no facts, which the judge counts as a failure.
.PHONY: strip-flat
strip-flat:
	rm -rf $(FLAT_OUT)
	mkdir -p $(FLAT_OUT)
	$(foreach mode,$(FLAT_MODES),$(PYTHON_EXE) strip/scripts/flat_table.py uncertainty $(FLAT_LIMITS) $(mode) \
	  > $(FLAT_OUT)/uncertainty_$(mode).tcl &&) true
	$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) flat-sessions; \
	$(PYTHON_EXE) strip/scripts/flat_table.py judge $(FLAT_OUT) $(if $(FLAT_DEVELOPMENT),--development) \
	  --pending $(FLAT_PENDING)

# ============================================================================
# Drop of both levels at the router's feed points
# ============================================================================

DROP_POWER     ?= signoff/noc_router.power.toml
DROP_BLOCK_DEF ?= build/noc_router/flow/6_final.def
DROP_TOP_DEF   ?= $(STRIP_BUILD)/flow/6_final.def

.PHONY: strip-drop
strip-drop:
	mkdir -p $(STRIP_BUILD)/drop
	$(PYTHON_EXE) strip/scripts/drop_sum.py --block $(FLAT_BLOCK_SIGNOFF)/ir --top $(FLAT_TOP_SIGNOFF)/ir \
	  --feeds $(DROP_POWER) --block-def $(DROP_BLOCK_DEF) --top-def $(DROP_TOP_DEF) \
	  --out $(STRIP_BUILD)/drop/drop_sum.txt

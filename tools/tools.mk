# ----------------------------------------------------------------------------
# tools.mk : tool commands and synthesis and equivalence rules
# ----------------------------------------------------------------------------

PDK_ROOT ?= /opt/pdk

# ============================================================================
# Commands
# ============================================================================

SYNTH     := gatesyn
PNR       := laypnr
STA       := sta
SIM_POPPY := poppy
EQUIV     := eqcheck

-include tools/sim.mk
-include tools/netlist_sim.mk

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_SDC ?= constraints/func.sdc

# Defines of a revision, NAME=VALUE words, given to synthesis and equivalence
RTL_DEFINES ?=

# Synthesis goal of a revision (speed), empty for the default
SYNTH_GOAL ?=

# Synthesis reruns when the content of its inputs changes, not their time
SYNTH_STAMP := $(BUILD)/synth/inputs.sha

$(SYNTH_STAMP): FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl; echo "NUM_CONN=$(NUM_CONN)"; \
	   $(if $(RTL_DEFINES),echo "RTL_DEFINES=$(RTL_DEFINES)";) \
	   $(if $(SYNTH_GOAL),echo "SYNTH_GOAL=$(SYNTH_GOAL)";) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(BUILD)/synth/1_synth.v: $(SYNTH_STAMP)
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) SYNTH_SDC=$(SYNTH_SDC) NUM_CONN=$(NUM_CONN) THREADS=$(THREADS) \
	RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" SYNTH_GOAL="$(SYNTH_GOAL)" PDK_ROOT=$(PDK_ROOT) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	cat $(@D)/synth_counts.txt

.PHONY: synth
synth: $(BUILD)/synth/1_synth.v

# ============================================================================
# Equivalence of a netlist against the RTL
# ============================================================================

EQUIV_NETLIST ?= $(BUILD)/synth/1_synth.v
EQUIV_HINTS   ?= $(BUILD)/synth/stages
EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_BUDGET  ?= 3600
EQUIV_REMOVE_PORTS ?=
EQUIV_RTL     ?= $(RTL_FILES)

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	NUM_CONN=$(NUM_CONN) THREADS=$(THREADS) RTL_FILES="$(EQUIV_RTL)" RTL_DEFINES="$(RTL_DEFINES)" PDK_ROOT=$(PDK_ROOT) \
	EQUIV_BUDGET=$(EQUIV_BUDGET) SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" \
	tools/equiv.sh $(EQUIV_NETLIST) $(EQUIV_DIR) $(EQUIV_HINTS)

# ============================================================================
# Synthesis of the trial top level
# ============================================================================

# The block enters as a black box of its RTL's ports
STRIP_SYNTH_STAMP := $(STRIP_BUILD)/synth/inputs.sha

$(STRIP_SYNTH_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum $(STRIP_RTL) $(RTL_FILES) $(STRIP_SDC_FUNC) tools/strip_synth.tcl > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(STRIP_BUILD)/synth/1_synth.v: $(STRIP_SYNTH_STAMP)
	rm -rf $(@D)/stages
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) SYNTH_SDC=$(STRIP_SDC_FUNC) THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) \
	RTL_FILES="$(STRIP_RTL)" BLOCK_RTL="$(RTL_FILES)" \
	$(SYNTH) tools/strip_synth.tcl > $(@D)/synth.log 2>&1 || (tail -n 30 $(@D)/synth.log; exit 1)
	cat $(@D)/synth_counts.txt

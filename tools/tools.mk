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
# Input stages and ECC flags against the RTL, registers paired
# ============================================================================

# Registers that reset to 1 are kept as their complement, and the reset runs
# through the scan bypass, so register pairing fails across the whole
# netlist. The proof therefore cuts both designs at the registers that feed
# the five input stages and proves those stages alone.
FLAG_PROOF_NETLIST ?= $(BUILD)/synth/1_synth.v
FLAG_PROOF_RTL     ?= $(RTL_FILES)
FLAG_PROOF_DIR     ?= $(BUILD)/flag_proof
FLAG_PROOF_BUDGET  ?= 600
FLAG_PROOF_ENV      = NUM_CONN=$(NUM_CONN) THREADS=$(THREADS) RTL_FILES="$(FLAG_PROOF_RTL)" \
                      RTL_DEFINES="$(RTL_DEFINES)" PDK_ROOT=$(PDK_ROOT) SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
                      FLAG_PROOF_BUDGET=$(FLAG_PROOF_BUDGET)

.PHONY: flag-proof
flag-proof: $(FLAG_PROOF_NETLIST) $(FLAG_PROOF_RTL)
	$(FLAG_PROOF_ENV) tools/flag_proof.sh $(FLAG_PROOF_NETLIST) $(FLAG_PROOF_DIR)

# The late changes prove the netlist of their patched RTL, which backlog
# promotion in metal shares with the first change
.PHONY: eco1-flag-proof eco2-flag-proof eco1-metal-flag-proof
eco1-flag-proof:
	$(MAKE) flag-proof FLAG_PROOF_NETLIST=$(ECO1_DIR)/synth/1_synth.v FLAG_PROOF_RTL="$(ECO1_RTL)" \
	  FLAG_PROOF_DIR=$(ECO1_DIR)/flag_proof

eco2-flag-proof:
	$(MAKE) flag-proof FLAG_PROOF_NETLIST=$(ECO2_DIR)/synth/1_synth.v FLAG_PROOF_RTL="$(ECO2_RTL)" \
	  FLAG_PROOF_DIR=$(ECO2_DIR)/flag_proof

eco1-metal-flag-proof:
	$(MAKE) flag-proof FLAG_PROOF_NETLIST=$(ECO1_DIR)/synth/1_synth.v FLAG_PROOF_RTL="$(ECO1_RTL)" \
	  FLAG_PROOF_DIR=$(EM_DIR)/flag_proof

# Project checks call the proof by the database's name
.PHONY: flag-proof-noc_router flag-proof-noc_router_eco1 flag-proof-noc_router_eco2 \
        flag-proof-noc_router_eco1_metal
flag-proof-noc_router: flag-proof
flag-proof-noc_router_eco1: eco1-flag-proof
flag-proof-noc_router_eco2: eco2-flag-proof
flag-proof-noc_router_eco1_metal: eco1-metal-flag-proof

# A copy of the netlist in which the single-error flag of port 0 takes the
# double-error flag's next state must fail, with that flag as the difference
FLAG_FAULT_DIR ?= $(BUILD)/flag_proof_fault

.PHONY: flag-proof-fault
flag-proof-fault: $(FLAG_PROOF_NETLIST) $(FLAG_PROOF_RTL)
	@mkdir -p $(FLAG_FAULT_DIR)
	@status=0; \
	FLAG_FAULT="g_port[0].u_input.single_error_q g_port[0].u_input.double_error_q" $(FLAG_PROOF_ENV) \
	  tools/flag_proof.sh $(FLAG_PROOF_NETLIST) $(FLAG_FAULT_DIR)/proof > $(FLAG_FAULT_DIR)/fault.log 2>&1 \
	  || status=$$?; \
	cat $(FLAG_FAULT_DIR)/fault.log; \
	if [ $$status -ne 0 ] && grep -q '^flags *exit 1 ' $(FLAG_FAULT_DIR)/proof/summary.txt \
	   && grep -q '^ *differs g_port\[0\]\.u_input\.single_error_q ' $(FLAG_FAULT_DIR)/proof/summary.txt; then \
	  echo "FLAG PROOF FAULT SEEN: the altered flag fails the proof"; \
	else \
	  echo "FLAG PROOF FAULT MISSED"; exit 1; \
	fi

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

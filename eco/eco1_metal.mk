# ----------------------------------------------------------------------------
# eco1_metal.mk : backlog promotion in metal on the base's spares
# ----------------------------------------------------------------------------

EM_DIR     := $(BUILD)/eco1_metal
EM_STAMPS  := $(EM_DIR)/stamps
EM_BASE    := $(BUILD)/flow
EM_CONFIG  := signoff/noc_router_eco1_metal.toml
EM_ENV     := BUILD=$(BUILD) FLOW_OUT=$(EM_BASE) ECO_OUT=$(EM_DIR) SDC=$(SDC_FUNC) THREADS=$(THREADS) \
              FLOW_VARIANT=noc_router_eco1_metal PATCH_POINTS=$(ECO1_DIR)/patch_points.txt \
              ASSIGNMENT=$(EM_DIR)/assign.txt
EM_SETTINGS := flow/settings.tcl flow/noc_router_eco1_metal.tcl

# A step reruns when the content of its inputs changes, not their time
$(EM_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(EM_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(EM_STAMPS)/points.sha: EM_INPUTS = $(EM_SETTINGS) eco/eco1_metal_points.tcl $(EM_BASE)/6_final.def \
                                     $(ECO1_DIR)/patch_points.txt $(SDC_FUNC)
$(EM_STAMPS)/assign.sha: EM_INPUTS = eco/eco1_metal_assign.py $(EM_DIR)/points.tsv $(EM_DIR)/spares.tsv \
                                     $(EM_DIR)/inputs.tsv $(ECO1_DIR)/patch_points.txt
$(EM_STAMPS)/patch.sha:  EM_INPUTS = $(EM_SETTINGS) eco/eco1_metal.tcl $(EM_DIR)/assign.txt $(EM_BASE)/6_final.def
$(EM_STAMPS)/check.sha:  EM_INPUTS = eco/eco1_metal_check.py $(EM_DIR)/patched.v $(ECO1_DIR)/synth/1_synth.v
$(EM_STAMPS)/route.sha:  EM_INPUTS = $(EM_SETTINGS) eco/eco1_metal_route.tcl $(EM_DIR)/patched.def
$(EM_STAMPS)/splice.sha: EM_INPUTS = eco/def_splice.py $(EM_DIR)/patch_routes.def
$(EM_STAMPS)/final.sha:  EM_INPUTS = $(EM_SETTINGS) eco/eco1_metal_final.tcl $(EM_DIR)/6_final.def
$(EM_STAMPS)/gds.sha:    EM_INPUTS = flow/gds.py $(EM_DIR)/6_final.def

# Generated inputs are made before their checksums are taken
$(EM_STAMPS)/points.sha: $(EM_BASE)/6_final.def $(ECO1_DIR)/patch_points.txt
$(EM_STAMPS)/assign.sha: $(EM_DIR)/points.tsv
$(EM_STAMPS)/patch.sha:  $(EM_DIR)/assign.txt $(EM_BASE)/6_final.def
$(EM_STAMPS)/check.sha:  $(EM_DIR)/patched.v $(ECO1_DIR)/synth/1_synth.v
$(EM_STAMPS)/route.sha:  $(EM_DIR)/patched.def
$(EM_STAMPS)/splice.sha: $(EM_DIR)/patch_routes.def
$(EM_STAMPS)/final.sha:  $(EM_DIR)/6_final.def
$(EM_STAMPS)/gds.sha:    $(EM_DIR)/6_final.def

# em_step SCRIPT, LOG: one layout session, whose target goes if it fails
define em_step
	@echo "eco: $(1)"
	@$(EM_ENV) $(PNR) -exit -no_init -threads $(THREADS) $(1) > $(EM_DIR)/$(2).log 2>&1 \
	  || { tail -n 30 $(EM_DIR)/$(2).log; rm -f $@; exit 1; }
endef

# ============================================================================
# Spare plan
# ============================================================================

# Slack and places of the patch points in the routed base, and the spares
$(EM_DIR)/points.tsv $(EM_DIR)/spares.tsv $(EM_DIR)/inputs.tsv &: $(EM_STAMPS)/points.sha
	@mkdir -p $(EM_DIR)
	$(call em_step,eco/eco1_metal_points.tcl,points)

# Spare gate of each point, with its estimated slack
$(EM_DIR)/assign.txt: $(EM_STAMPS)/assign.sha
	@echo "eco: eco/eco1_metal_assign.py"
	@ECO_OUT=$(EM_DIR) OUTPUT=$@ ESTIMATE=$(EM_DIR)/estimate.txt PATCH_POINTS=$(ECO1_DIR)/patch_points.txt \
	  python3 eco/eco1_metal_assign.py \
	  > $(EM_DIR)/assign.log 2>&1 || { cat $(EM_DIR)/assign.log; rm -f $@; exit 1; }

# ============================================================================
# Connections, check and routes
# ============================================================================

$(EM_DIR)/patched.def $(EM_DIR)/patched.v $(EM_DIR)/touched_nets.txt &: $(EM_STAMPS)/patch.sha
	$(call em_step,eco/eco1_metal.tcl,patch)

# The patched netlist is simulated against the synthesized patched RTL at
# every register, SRAM and output pin before it is routed.
$(EM_DIR)/patch_check.txt: $(EM_STAMPS)/check.sha $(ECO1_DIR)/synth/1_synth.v
	@echo "eco: eco/eco1_metal_check.py"
	@NETLIST=$(EM_DIR)/patched.v REFERENCE=$(ECO1_DIR)/synth/1_synth.v LIBERTY=$(ECO1_LIBERTY) \
	  NUM_CONN=$(NUM_CONN) OUTPUT=$@ python3 eco/eco1_metal_check.py > $(EM_DIR)/patch_check.log 2>&1 \
	  || { tail -n 20 $(EM_DIR)/patch_check.log; rm -f $@; exit 1; }
	@cat $@

$(EM_DIR)/patch_routes.def $(EM_DIR)/released_nets.txt &: $(EM_STAMPS)/route.sha $(EM_DIR)/patch_check.txt
	$(call em_step,eco/eco1_metal_route.tcl,route)

$(EM_DIR)/6_final.def: $(EM_STAMPS)/splice.sha
	@echo "eco: eco/def_splice.py"
	@python3 eco/def_splice.py $(EM_DIR)/patched.def $(EM_DIR)/patch_routes.def $@ \
	  $(EM_DIR)/touched_nets.txt $(EM_DIR)/released_nets.txt > $(EM_DIR)/splice.log 2>&1 \
	  || { cat $(EM_DIR)/splice.log; rm -f $@; exit 1; }

$(EM_DIR)/6_final.odb $(EM_DIR)/6_final.v $(EM_DIR)/6_final.sdc &: $(EM_STAMPS)/final.sha
	$(call em_step,eco/eco1_metal_final.tcl,final)

$(EM_DIR)/6_final.gds: $(EM_STAMPS)/gds.sha
	@echo "eco: flow/gds.py"
	@FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) DEF=$(abspath $(EM_DIR)/6_final.def) GDS=$(abspath $@) \
	  $(PYTHON_EXE) flow/gds.py > $(EM_DIR)/gds.log 2>&1 \
	  || { tail -n 30 $(EM_DIR)/gds.log; rm -f $@; exit 1; }

# Picture of the routed change, its patch nets highlighted (tie nets aside)
$(EM_DIR)/patch.png: $(EM_DIR)/6_final.def scripts/patch_picture.tcl
	@cat $(EM_DIR)/touched_nets.txt $(EM_DIR)/released_nets.txt | grep -v '_tie_' > $(EM_DIR)/patch_nets.txt
	@BUILD=$(BUILD) DEF=$< NETS=$(EM_DIR)/patch_nets.txt IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui scripts/patch_picture.tcl > $(EM_DIR)/picture.log 2>&1 \
	  || { tail -n 30 $(EM_DIR)/picture.log; exit 1; }
	@test -s $@

runs/layout_eco1_metal.png: $(EM_DIR)/patch.png
	convert $< -resize 900x -colors 64 PNG8:$@

.PHONY: eco1-metal eco1-metal-gds
eco1-metal: $(EM_DIR)/6_final.odb
eco1-metal-gds: $(EM_DIR)/6_final.gds

# ============================================================================
# Checks
# ============================================================================

# Routed netlist against the patched RTL, scan held off
.PHONY: eco1-metal-equiv
eco1-metal-equiv: $(EM_DIR)/6_final.v $(ECO1_RTL)
	$(MAKE) equiv EQUIV_NETLIST=$(EM_DIR)/6_final.v EQUIV_HINTS= EQUIV_DIR=$(EM_DIR)/equiv \
	  EQUIV_REMOVE_PORTS=scan_out EQUIV_RTL="$(ECO1_RTL)"

# Mask list: the layers in which the change's GDS differs from the base's
MASK_BASE   ?= $(EM_BASE)/6_final.gds
MASK_CHANGE ?= $(EM_DIR)/6_final.gds
MASK_LIST   ?= $(EM_DIR)/reports/mask_list.rst

.PHONY: eco1-metal-masks
eco1-metal-masks: $(EM_DIR)/6_final.gds
	@mkdir -p $(dir $(MASK_LIST))
	$(PYTHON_EXE) scripts/mask_list.py $(MASK_BASE) $(MASK_CHANGE) $(MASK_LIST)

.PHONY: checks-eco1-metal
checks-eco1-metal: eco1-metal-gds
	$(call database_checks,$(EM_DIR),noc_router_eco1_metal)
	$(MAKE) eco1-metal-masks

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: eco1-metal-signoff
eco1-metal-signoff: $(EM_DIR)/6_final.gds $(ECO1_DIR)/synth/1_synth.v $(ECO1_RTL) $(ECO1_TB)
	signoff run $(EM_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

# ============================================================================
# Hand-off views
# ============================================================================

# The views time with the change's own settings, as its stages do
EM_VIEWS := $(EM_DIR)/views
$(EM_VIEWS)/%: export FLOW_VARIANT := noc_router_eco1_metal

$(eval $(call views_rules,$(EM_DIR),$(EM_VIEWS),build/signoff/noc_router_eco1_metal))
$(eval $(call handoff_rules,$(EM_DIR),$(EM_VIEWS),noc_router_eco1_metal))
$(EM_VIEWS)/stamps/extract.sha $(EM_VIEWS)/stamps/views.sha: STAMP_INPUTS += flow/noc_router_eco1_metal.tcl

.PHONY: eco1-metal-views
eco1-metal-views: $(EM_VIEWS)/noc_router.lef $(foreach corner,$(VIEW_CORNERS),$(EM_VIEWS)/noc_router_$(corner).lib)
handoff: $(HANDOFF_DIR)/noc_router_eco1_metal/sha256sums.txt

# ----------------------------------------------------------------------------
# flow.mk : layout stages from netlist to GDS
# ----------------------------------------------------------------------------

FLOW_OUT  := $(BUILD)/flow
STAMPS    := $(FLOW_OUT)/stamps
LOGS      := $(FLOW_OUT)/logs
NETLIST   ?= $(BUILD)/synth/1_synth.v
SDC_FUNC  ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
OPENROAD  ?= openroad
PYTHON_EXE ?= python3

FLOW_VARIANT ?=
SETTINGS  := flow/settings.tcl $(if $(FLOW_VARIANT),flow/$(FLOW_VARIANT).tcl)

# A layout whose pins must stay where another has them names that layout's
# DEF as PIN_SOURCE
PIN_SOURCE ?=

FLOW_ENV  := BUILD=$(BUILD) FLOW_OUT=$(FLOW_OUT) NETLIST=$(NETLIST) SDC=$(SDC_FUNC) THREADS=$(THREADS) \
             FLOW_VARIANT=$(FLOW_VARIANT) PIN_SOURCE=$(PIN_SOURCE)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their time. Each
# stamp holds the checksums of its inputs and is rewritten only when they differ.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(STAMPS)/floorplan.sha: STAMP_INPUTS = $(SETTINGS) flow/floorplan.tcl $(NETLIST) $(SDC_FUNC)
$(STAMPS)/floorplan.sha: $(NETLIST)
$(STAMPS)/macros.sha:    STAMP_INPUTS = $(SETTINGS) flow/macros.tcl
$(STAMPS)/pins.sha:      STAMP_INPUTS = $(SETTINGS) flow/pins.tcl flow/pins_from_def.tcl $(PIN_SOURCE)
$(STAMPS)/scan.sha:      STAMP_INPUTS = $(SETTINGS) flow/scan.tcl
$(STAMPS)/pdn.sha:       STAMP_INPUTS = $(SETTINGS) flow/pdn.tcl
$(STAMPS)/place.sha:     STAMP_INPUTS = $(SETTINGS) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
                         flow/tie_trees.tcl flow/reset_tree.tcl flow/classes.tcl $(SDC_FUNC)
$(STAMPS)/cts.sha:       STAMP_INPUTS = $(SETTINGS) flow/cts.tcl flow/classes.tcl $(SDC_FUNC)
$(STAMPS)/route.sha:     STAMP_INPUTS = $(SETTINGS) flow/route.tcl $(SDC_FUNC)
$(STAMPS)/final.sha:     STAMP_INPUTS = $(SETTINGS) flow/final.tcl flow/reroute.tcl $(SDC_FUNC)
$(STAMPS)/gds.sha:       STAMP_INPUTS = flow/gds.py

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# run_stage SCRIPT, LOG
# A failed stage loses its database, so that the next call runs it again.
define run_stage
	@mkdir -p $(LOGS)
	@echo "layout: $(1)"
	@$(FLOW_ENV) $(PNR) -exit -no_init -threads $(THREADS) $(1) > $(LOGS)/$(2).log 2>&1 \
	  || { tail -n 30 $(LOGS)/$(2).log; rm -f $@; exit 1; }
endef

$(FLOW_OUT)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,flow/floorplan.tcl,2_1_floorplan)

$(FLOW_OUT)/2_2_macros.odb: $(FLOW_OUT)/2_1_floorplan.odb $(STAMPS)/macros.sha
	$(call run_stage,flow/macros.tcl,2_2_macros)

$(FLOW_OUT)/2_3_pins.odb: $(FLOW_OUT)/2_2_macros.odb $(STAMPS)/pins.sha
	$(call run_stage,flow/pins.tcl,2_3_pins)

$(FLOW_OUT)/2_4_scan.odb: $(FLOW_OUT)/2_3_pins.odb $(STAMPS)/scan.sha
	$(call run_stage,flow/scan.tcl,2_4_scan)

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/2_4_scan.odb $(STAMPS)/pdn.sha
	$(call run_stage,flow/pdn.tcl,2_5_pdn)

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/2_floorplan.odb $(STAMPS)/place.sha
	$(call run_stage,flow/place.tcl,3_place)

$(FLOW_OUT)/3_place.def: $(FLOW_OUT)/3_place.odb
	@test -f $@

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/3_place.odb $(STAMPS)/cts.sha
	$(call run_stage,flow/cts.tcl,4_cts)

$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/4_cts.odb $(STAMPS)/route.sha
	$(call run_stage,flow/route.tcl,5_route)

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/5_route.odb $(STAMPS)/final.sha
	$(call run_stage,flow/final.tcl,6_final)

$(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.v: $(FLOW_OUT)/6_final.odb
	@test -f $@

# GDS merge
# The script runs in a Python with the klayout module, because klayout -zz
# ends with status 0 on a failed check.
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.def $(STAMPS)/gds.sha
	@echo "layout: flow/gds.py"
	@FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) DEF=$(abspath $<) GDS=$(abspath $@) \
	  $(PYTHON_EXE) flow/gds.py > $(LOGS)/6_gds.log 2>&1 \
	  || { tail -n 30 $(LOGS)/6_gds.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------

# clock_report STAGE, PARASITICS
# Each corner is timed in a session of its own, as sign-off does.
define clock_report
	@for corner in slow fast; do \
	  $(FLOW_ENV) CLOCK_STAGE=$(1) PARASITICS=$(2) CORNER=$$corner \
	  $(PNR) -exit -no_init -threads $(THREADS) scripts/clock_report.tcl \
	    > $(LOGS)/clock_$(1)_$$corner.log 2>&1 \
	  || { tail -n 30 $(LOGS)/clock_$(1)_$$corner.log; exit 1; }; \
	done
	@cat $(FLOW_OUT)/reports/clock_$(1)_slow.rpt $(FLOW_OUT)/reports/clock_$(1)_fast.rpt > $@
endef

$(FLOW_OUT)/reports/clock_cts.rpt: $(FLOW_OUT)/4_cts.odb scripts/clock_report.tcl
	$(call clock_report,4_cts,global)

$(FLOW_OUT)/reports/clock_final.rpt: $(FLOW_OUT)/6_final.odb scripts/clock_report.tcl
	$(call clock_report,6_final,extracted)

# ----------------------------------------------------------------------------
# Slack by path class
# ----------------------------------------------------------------------------

# class_report STAGE, PARASITICS, CORNER[, SPEF]
define class_report
	@$(FLOW_ENV) CLASS_STAGE=$(1) PARASITICS=$(2) CORNER=$(3) SPEF=$(4) CLASS_REPORT=$@ \
	  $(PNR) -exit -no_init -threads $(THREADS) scripts/path_classes.tcl > $(LOGS)/classes_$(1)_$(3).log 2>&1 \
	  || { tail -n 30 $(LOGS)/classes_$(1)_$(3).log; exit 1; }
	@cat $@
endef

$(FLOW_OUT)/reports/classes_3_place_slow.rpt: $(FLOW_OUT)/3_place.odb scripts/path_classes.tcl flow/classes.tcl
	$(call class_report,3_place,placement,slow)

$(FLOW_OUT)/reports/classes_4_cts_slow.rpt: $(FLOW_OUT)/4_cts.odb scripts/path_classes.tcl flow/classes.tcl
	$(call class_report,4_cts,global,slow)

$(FLOW_OUT)/reports/classes_4_cts_fast.rpt: $(FLOW_OUT)/4_cts.odb scripts/path_classes.tcl flow/classes.tcl
	$(call class_report,4_cts,global,fast)

# The routed database on the parasitics of a sign-off run, whose folder
# SIGNOFF_OUT names. Sign-off writes each database's run under the name of
# its build folder.
SIGNOFF_OUT ?= build/signoff/$(notdir $(BUILD))

$(FLOW_OUT)/reports/classes_6_final_slow.rpt: $(FLOW_OUT)/6_final.odb scripts/path_classes.tcl flow/classes.tcl FORCE
	$(call class_report,6_final,extracted,slow,$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef)

$(FLOW_OUT)/reports/classes_6_final_fast.rpt: $(FLOW_OUT)/6_final.odb scripts/path_classes.tcl flow/classes.tcl FORCE
	$(call class_report,6_final,extracted,fast,$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef)

.PHONY: classes classes-signoff
classes: $(FLOW_OUT)/reports/classes_3_place_slow.rpt $(FLOW_OUT)/reports/classes_4_cts_slow.rpt \
         $(FLOW_OUT)/reports/classes_4_cts_fast.rpt
classes-signoff: $(FLOW_OUT)/reports/classes_6_final_slow.rpt $(FLOW_OUT)/reports/classes_6_final_fast.rpt

# ----------------------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------------------

$(FLOW_OUT)/layout.png: $(FLOW_OUT)/3_place.def scripts/picture.tcl
	@$(FLOW_ENV) DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui scripts/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -n 30 $(LOGS)/picture.log; exit 1; }
	@test -s $@

$(FLOW_OUT)/final.png: $(FLOW_OUT)/6_final.def scripts/picture.tcl
	@$(FLOW_ENV) DEF=$< IMAGE=$@ PICTURE_LAYERS=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui scripts/picture.tcl > $(LOGS)/final_picture.log 2>&1 \
	  || { tail -n 30 $(LOGS)/final_picture.log; exit 1; }
	@test -s $@

.PHONY: floorplan place cts route final gds picture final-picture check-floorplan FORCE
floorplan: $(FLOW_OUT)/2_floorplan.odb
place: $(FLOW_OUT)/3_place.odb
cts: $(FLOW_OUT)/4_cts.odb $(FLOW_OUT)/reports/clock_cts.rpt
route: $(FLOW_OUT)/5_route.odb
final: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/reports/clock_final.rpt
gds: $(FLOW_OUT)/6_final.gds
picture: $(FLOW_OUT)/layout.png
final-picture: $(FLOW_OUT)/final.png

check-floorplan: $(FLOW_OUT)/3_place.def
	@$(FLOW_ENV) FLOORPLAN_DEF=$(FLOW_OUT)/2_1_floorplan.def PLACED_DEF=$(FLOW_OUT)/3_place.def \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

FORCE:

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR     := $(BUILD)/views
HANDOFF_DIR   := $(BUILD)/handoff
VIEW_CORNERS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_FILES := noc_router.gds noc_router.v noc_router.lef \
                 $(foreach corner,$(VIEW_CORNERS),noc_router_$(corner).lib noc_router_$(corner).spef) \
                 func.sdc shift.sdc

# Cell and memory LEFs whose antenna areas the abstract's pins must sum
VIEW_CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef

# views_rules DATABASE_FOLDER, VIEWS_FOLDER[, SIGNOFF_FOLDER]
# The views take the routed database as it stands and build none. Their
# parasitics are those of the database's whole sign-off run (SIGNOFF_FOLDER,
# SIGNOFF_OUT by default), which must have read this database's DEF. Every
# input is stamped by content, so that the views follow the database and the
# extraction that sign-off read, whatever the file times behind them.
define views_rules
$(2)/stamps/extract.sha: STAMP_INPUTS = $(1)/6_final.odb $(1)/6_final.def $(SETTINGS) flow/extract.tcl \
                                        scripts/lef_antenna.py $(VIEW_CELL_LEFS)
$(2)/stamps/views.sha:   STAMP_INPUTS = $(SETTINGS) flow/views.tcl $(SDC_FUNC)

$(2)/stamps/%.sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(STAMP_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(2)/%: VIEWS_SIGNOFF = $(or $(3),$(SIGNOFF_OUT))

# Sign-off's run must exist and hold this DEF among its inputs. Its SPEFs
# are stamped without their date line, so that a repeated run with the same
# extraction leaves the views as they are.
$(2)/stamps/parasitics.sha: FORCE
	@test -f $$(VIEWS_SIGNOFF)/report.json \
	  || { echo "views: no sign-off run in $$(VIEWS_SIGNOFF); run the whole sign-off of $(1) first"; exit 1; }
	@grep -q "\"$(1)/6_final.def\": \"$$$$(sha256sum $(1)/6_final.def | cut -d ' ' -f 1)\"" \
	  $$(VIEWS_SIGNOFF)/report.json \
	  || { echo "views: $$(VIEWS_SIGNOFF) did not sign off this $(1)/6_final.def; run its sign-off again"; exit 1; }
	@mkdir -p $$(@D)
	@for spef in $(foreach corner,$(VIEW_CORNERS),$$(VIEWS_SIGNOFF)/parasitics/$(corner).spef); do \
	  test -s $$$$spef || { echo "views: sign-off's parasitics missing: $$$$spef"; exit 1; }; \
	  echo "$$$$(grep -v '^\*DATE ' $$$$spef | sha256sum | cut -d ' ' -f 1)  $$$$spef"; \
	done > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

# Abstract, with its antenna areas checked against the routed nets
$(2)/noc_router.lef: $(2)/stamps/extract.sha
	@echo "views: flow/extract.tcl on $(1)"
	@BUILD=$(BUILD) DATABASE=$(1)/6_final.odb VIEWS=$(2) THREADS=$(THREADS) \
	  $(PNR) -exit -no_init -threads $(THREADS) flow/extract.tcl > $(2)/extract.log 2>&1 \
	  || { tail -n 30 $(2)/extract.log; rm -f $$@; exit 1; }
	@$(PYTHON_EXE) scripts/lef_antenna.py --lef $$@ --def $(1)/6_final.def --cells $(VIEW_CELL_LEFS) \
	  --report $(2)/noc_router.antenna || { rm -f $$@; exit 1; }

# Sign-off's parasitics of every corner, copied so that a top that times the
# block flat reads what the views were written from
$(foreach corner,$(VIEW_CORNERS),$(2)/noc_router_$(corner).spef) &: $(2)/stamps/parasitics.sha
	@echo "views: parasitics of $$(VIEWS_SIGNOFF)"
	@$(foreach corner,$(VIEW_CORNERS),cp $$(VIEWS_SIGNOFF)/parasitics/$(corner).spef $(2)/noc_router_$(corner).spef && ) true

# Each corner's timing view in a session of its own
$(2)/noc_router_%.lib $(2)/noc_router_%.ports $(2)/noc_router_%.clocks: $(2)/noc_router_%.spef $(2)/stamps/views.sha
	@echo "views: flow/views.tcl at $$*"
	@BUILD=$(BUILD) DATABASE=$(1)/6_final.odb VIEWS=$(2) SDC=$(SDC_FUNC) THREADS=$(THREADS) \
	  CORNER=$$(firstword $$(subst _, ,$$*)) SIGNOFF_REPORT=$$(VIEWS_SIGNOFF)/report.json \
	  $(PNR) -exit -no_init -threads $(THREADS) flow/views.tcl > $(2)/views_$$*.log 2>&1 \
	  || { tail -n 30 $(2)/views_$$*.log; rm -f $(2)/noc_router_$$*.lib $(2)/noc_router_$$*.clocks; exit 1; }
endef

# handoff_rules DATABASE_FOLDER, VIEWS_FOLDER, NAME
# The folder is written afresh and checked for every file before its list of
# checksums, which is the target, is written.
define handoff_rules
$(HANDOFF_DIR)/stamps/$(3).sha: STAMP_INPUTS = $(1)/6_final.gds $(1)/6_final.v $(SDC_FUNC) $(SDC_SHIFT)

$(HANDOFF_DIR)/$(3)/sha256sums.txt: $(HANDOFF_DIR)/stamps/$(3).sha $(2)/noc_router.lef \
  $(foreach corner,$(VIEW_CORNERS),$(2)/noc_router_$(corner).lib $(2)/noc_router_$(corner).spef)
	@echo "handoff: $(3)"
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@cp $(1)/6_final.gds $$(@D)/noc_router.gds
	@cp $(1)/6_final.v $$(@D)/noc_router.v
	@cp $(2)/noc_router.lef $(foreach corner,$(VIEW_CORNERS),$(2)/noc_router_$(corner).lib $(2)/noc_router_$(corner).spef) $$(@D)/
	@cp $(SDC_FUNC) $$(@D)/func.sdc
	@cp $(SDC_SHIFT) $$(@D)/shift.sdc
	@cd $$(@D) && for file in $(HANDOFF_FILES); do \
	  test -s $$$$file || { echo "handoff: $(3)/$$$$file is missing or empty"; exit 1; }; \
	done
	@cd $$(@D) && sha256sum $(HANDOFF_FILES) > sha256sums.txt
	@ls -l $$(@D)
endef

$(HANDOFF_DIR)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(eval $(call views_rules,$(FLOW_OUT),$(VIEWS_DIR)))
$(eval $(call handoff_rules,$(FLOW_OUT),$(VIEWS_DIR),noc_router))

# eco/eco2.mk adds the folder of the database with both late changes
.PHONY: views handoff
views: $(VIEWS_DIR)/noc_router.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/noc_router_$(corner).lib)
handoff: $(HANDOFF_DIR)/noc_router/sha256sums.txt

# ----------------------------------------------------------------------------
# layout.mk : layout stages of noc_strip from netlist to GDS
# ----------------------------------------------------------------------------

# Layouts repeat only at a fixed thread count, so the strip's is pinned.
STRIP_THREADS   := 8
STRIP_FLOW_OUT  ?= $(STRIP_BUILD)/flow
STRIP_STAMPS    := $(STRIP_FLOW_OUT)/stamps
STRIP_LOGS      := $(STRIP_FLOW_OUT)/logs
STRIP_NETLIST   ?= $(STRIP_BUILD)/synth/1_synth.v
STRIP_PIN_ORDER ?= partner
STRIP_BLOCK_GDS ?= build/noc_router/flow/6_final.gds
STRIP_VIEW_FILES = $(STRIP_BLOCK_LEF) \
                   $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(STRIP_VIEWS)/noc_router_$(corner).lib)

# The block's views come from its hand-off folder, whose list of checksums
# the base's hand-off rule writes last
STRIP_HANDOFF   ?= $(STRIP_VIEWS)/sha256sums.txt

STRIP_SETTINGS  := strip/flow/settings.tcl
STRIP_ENV       := STRIP_BUILD=$(STRIP_BUILD) FLOW_OUT=$(STRIP_FLOW_OUT) NETLIST=$(STRIP_NETLIST) \
                   SDC=$(STRIP_SDC_FUNC) SDC_SHIFT=$(STRIP_SDC_SHIFT) STRIP_VIEWS=$(STRIP_VIEWS) \
                   PIN_ORDER=$(STRIP_PIN_ORDER) THREADS=$(STRIP_THREADS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

$(STRIP_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STRIP_STAMP_INPUTS); echo "PIN_ORDER=$(STRIP_PIN_ORDER)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(STRIP_STAMPS)/floorplan.sha: STRIP_STAMP_INPUTS = $(STRIP_SETTINGS) strip/flow/floorplan.tcl $(STRIP_NETLIST) \
                                $(STRIP_SDC_FUNC) $(STRIP_VIEW_FILES)
$(STRIP_STAMPS)/floorplan.sha: $(STRIP_NETLIST) $(STRIP_HANDOFF)
$(STRIP_STAMPS)/pins.sha:      STRIP_STAMP_INPUTS = $(STRIP_SETTINGS) strip/flow/pins.tcl strip/flow/pin_slots.tcl
$(STRIP_STAMPS)/scan.sha:      STRIP_STAMP_INPUTS = $(STRIP_SETTINGS) strip/flow/scan.tcl
$(STRIP_STAMPS)/pdn.sha:       STRIP_STAMP_INPUTS = $(STRIP_SETTINGS) strip/flow/pdn.tcl
$(STRIP_STAMPS)/place.sha:     STRIP_STAMP_INPUTS = $(STRIP_SETTINGS) strip/flow/place.tcl strip/flow/pin_slots.tcl strip/flow/heavy_pins.tcl \
                                strip/flow/scan_stitch.tcl strip/flow/route_figures.tcl $(STRIP_SDC_FUNC)
$(STRIP_STAMPS)/cts.sha:       STRIP_STAMP_INPUTS = $(STRIP_SETTINGS) strip/flow/cts.tcl strip/flow/clock_target.tcl \
                                $(STRIP_SDC_FUNC)
$(STRIP_STAMPS)/route.sha:     STRIP_STAMP_INPUTS = $(STRIP_SETTINGS) strip/flow/route.tcl strip/flow/route_figures.tcl \
                                $(STRIP_SDC_FUNC)
$(STRIP_STAMPS)/antennas.sha:  STRIP_STAMP_INPUTS = $(STRIP_SETTINGS) strip/flow/antennas.tcl
$(STRIP_STAMPS)/final.sha:     STRIP_STAMP_INPUTS = $(STRIP_SETTINGS) strip/flow/final.tcl $(STRIP_SDC_FUNC)
$(STRIP_STAMPS)/gds.sha:       STRIP_STAMP_INPUTS = strip/flow/gds.py $(STRIP_BLOCK_GDS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# strip_stage SCRIPT, LOG
# A failed stage loses its database, so that the next call runs it again.
define strip_stage
	@mkdir -p $(STRIP_LOGS)
	@echo "strip layout: $(1)"
	@start=$$(date +%s); $(STRIP_ENV) $(PNR) -exit -no_init -threads $(STRIP_THREADS) $(1) > $(STRIP_LOGS)/$(2).log 2>&1 \
	  || { tail -n 30 $(STRIP_LOGS)/$(2).log; rm -f $@; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(STRIP_LOGS)/times.txt
endef

$(STRIP_FLOW_OUT)/2_1_floorplan.odb: $(STRIP_STAMPS)/floorplan.sha
	$(call strip_stage,strip/flow/floorplan.tcl,2_1_floorplan)

$(STRIP_FLOW_OUT)/2_2_pins.odb: $(STRIP_FLOW_OUT)/2_1_floorplan.odb $(STRIP_STAMPS)/pins.sha
	$(call strip_stage,strip/flow/pins.tcl,2_2_pins)

$(STRIP_FLOW_OUT)/2_3_scan.odb: $(STRIP_FLOW_OUT)/2_2_pins.odb $(STRIP_STAMPS)/scan.sha
	$(call strip_stage,strip/flow/scan.tcl,2_3_scan)

$(STRIP_FLOW_OUT)/2_floorplan.odb: $(STRIP_FLOW_OUT)/2_3_scan.odb $(STRIP_STAMPS)/pdn.sha
	$(call strip_stage,strip/flow/pdn.tcl,2_4_pdn)

$(STRIP_FLOW_OUT)/3_place.odb: $(STRIP_FLOW_OUT)/2_floorplan.odb $(STRIP_STAMPS)/place.sha
	$(call strip_stage,strip/flow/place.tcl,3_place)

$(STRIP_FLOW_OUT)/3_place.def: $(STRIP_FLOW_OUT)/3_place.odb
	@test -f $@

$(STRIP_FLOW_OUT)/4_cts.odb: $(STRIP_FLOW_OUT)/3_place.odb $(STRIP_STAMPS)/cts.sha
	$(call strip_stage,strip/flow/cts.tcl,4_cts)

$(STRIP_FLOW_OUT)/4_cts.def: $(STRIP_FLOW_OUT)/4_cts.odb
	@test -f $@

$(STRIP_FLOW_OUT)/5_route.odb: $(STRIP_FLOW_OUT)/4_cts.odb $(STRIP_STAMPS)/route.sha
	$(call strip_stage,strip/flow/route.tcl,5_route)

$(STRIP_FLOW_OUT)/5_route.def: $(STRIP_FLOW_OUT)/5_route.odb
	@test -f $@

# Antennas at the block's pins as sign-off reads them, checked in the open
# tool, since the router's own check starts a block pin at its pin layer.
# Failing nets get a buffer beside the block pin, and the result must pass.
$(STRIP_FLOW_OUT)/reports/antenna_nets.txt: $(STRIP_FLOW_OUT)/5_route.def strip/flow/antenna_check.tcl
	@echo "strip layout: strip/flow/antenna_check.tcl on 5_route"
	@$(STRIP_ENV) ANTENNA_DEF=$< ANTENNA_NETS=$@ $(OPENROAD) -exit -no_init strip/flow/antenna_check.tcl \
	  > $(STRIP_LOGS)/antenna_check.log 2>&1 || { tail -n 30 $(STRIP_LOGS)/antenna_check.log; rm -f $@; exit 1; }
	@tail -n 1 $(STRIP_LOGS)/antenna_check.log

$(STRIP_FLOW_OUT)/5_1_antennas.odb: $(STRIP_FLOW_OUT)/5_route.odb $(STRIP_FLOW_OUT)/reports/antenna_nets.txt \
  $(STRIP_STAMPS)/antennas.sha
	$(call strip_stage,strip/flow/antennas.tcl,5_1_antennas)

$(STRIP_FLOW_OUT)/5_1_antennas.def: $(STRIP_FLOW_OUT)/5_1_antennas.odb
	@test -f $@

$(STRIP_FLOW_OUT)/reports/antenna_nets_after.txt: $(STRIP_FLOW_OUT)/5_1_antennas.def strip/flow/antenna_check.tcl
	@echo "strip layout: strip/flow/antenna_check.tcl on 5_1_antennas"
	@$(STRIP_ENV) ANTENNA_DEF=$< ANTENNA_NETS=$@ $(OPENROAD) -exit -no_init strip/flow/antenna_check.tcl \
	  > $(STRIP_LOGS)/antenna_check_after.log 2>&1 || { tail -n 30 $(STRIP_LOGS)/antenna_check_after.log; rm -f $@; exit 1; }
	@tail -n 1 $(STRIP_LOGS)/antenna_check_after.log
	@test ! -s $@ || { echo "antenna: nets still failing after repair, listed in $@"; rm -f $@; exit 1; }

$(STRIP_FLOW_OUT)/6_final.odb: $(STRIP_FLOW_OUT)/5_1_antennas.odb $(STRIP_FLOW_OUT)/reports/antenna_nets_after.txt \
  $(STRIP_STAMPS)/final.sha
	$(call strip_stage,strip/flow/final.tcl,6_final)

$(STRIP_FLOW_OUT)/6_final.def $(STRIP_FLOW_OUT)/6_final.v: $(STRIP_FLOW_OUT)/6_final.odb
	@test -f $@

# GDS merge, in a Python with the klayout module, because klayout -zz ends
# with status 0 on a failed check
$(STRIP_FLOW_OUT)/6_final.gds: $(STRIP_FLOW_OUT)/6_final.def $(STRIP_STAMPS)/gds.sha
	@echo "strip layout: strip/flow/gds.py"
	@FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) DEF=$(abspath $<) GDS=$(abspath $@) \
	  BLOCK_GDS=$(abspath $(STRIP_BLOCK_GDS)) BLOCK_LEF=$(abspath $(STRIP_BLOCK_LEF)) \
	  $(PYTHON_EXE) strip/flow/gds.py > $(STRIP_LOGS)/6_gds.log 2>&1 \
	  || { tail -n 30 $(STRIP_LOGS)/6_gds.log; rm -f $@; exit 1; }
	@tail -n 3 $(STRIP_LOGS)/6_gds.log

# ----------------------------------------------------------------------------
# Clock balance by corner
# ----------------------------------------------------------------------------

# strip_clock_balance STAGE, PARASITICS
# Each corner is timed in a session of its own, as sign-off does.
define strip_clock_balance
	@for corner in slow typ fast; do \
	  $(STRIP_ENV) CLOCK_STAGE=$(1) PARASITICS=$(2) CORNER=$$corner \
	  $(PNR) -exit -no_init -threads $(STRIP_THREADS) strip/flow/clock_balance.tcl \
	    > $(STRIP_LOGS)/clock_$(1)_$$corner.log 2>&1 \
	  || { tail -n 30 $(STRIP_LOGS)/clock_$(1)_$$corner.log; exit 1; }; \
	done
	@cat $(foreach corner,slow typ fast,$(STRIP_FLOW_OUT)/reports/clock_$(1)_$(corner).rpt) > $@
	@cat $@
endef

$(STRIP_FLOW_OUT)/reports/clock_cts.rpt: $(STRIP_FLOW_OUT)/4_cts.odb strip/flow/clock_balance.tcl \
  strip/flow/clock_target.tcl
	$(call strip_clock_balance,4_cts,global)

$(STRIP_FLOW_OUT)/reports/clock_final.rpt: $(STRIP_FLOW_OUT)/6_final.odb strip/flow/clock_balance.tcl \
  strip/flow/clock_target.tcl
	$(call strip_clock_balance,6_final,extracted)

# ----------------------------------------------------------------------------
# Setup and hold of the routed strip by mode and corner
# ----------------------------------------------------------------------------

# One session a mode and corner, on the final stage's extraction
$(STRIP_FLOW_OUT)/reports/timing_modes.rpt: $(STRIP_FLOW_OUT)/6_final.odb strip/flow/mode_timing.tcl \
  $(STRIP_SDC_FUNC) $(STRIP_SDC_SHIFT)
	@printf "%-6s %-5s %9s %9s %9s %9s\n" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" > $@.new
	@for mode in func shift; do for corner in slow typ fast; do \
	  $(STRIP_ENV) MODE=$$mode CORNER=$$corner \
	  $(PNR) -exit -no_init -threads $(STRIP_THREADS) strip/flow/mode_timing.tcl \
	    > $(STRIP_LOGS)/timing_$${mode}_$$corner.log 2>&1 \
	  || { tail -n 30 $(STRIP_LOGS)/timing_$${mode}_$$corner.log; exit 1; }; \
	  cat $(STRIP_FLOW_OUT)/reports/timing_$${mode}_$$corner.rpt >> $@.new; \
	done; done
	@mv $@.new $@
	@cat $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# strip_picture DEF, KIND, IMAGE
define strip_picture
	@$(STRIP_ENV) DEF=$(1) PICTURE_KIND=$(2) IMAGE=$(3) $(4) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui strip/flow/picture.tcl > $(STRIP_LOGS)/picture_$(2).log 2>&1 \
	  || { tail -n 30 $(STRIP_LOGS)/picture_$(2).log; exit 1; }
	@test -s $(3)
endef

$(STRIP_FLOW_OUT)/layout.png: $(STRIP_FLOW_OUT)/3_place.def strip/flow/picture.tcl
	$(call strip_picture,$<,cells,$@)

$(STRIP_FLOW_OUT)/congestion.png: $(STRIP_FLOW_OUT)/4_cts.def strip/flow/picture.tcl
	$(call strip_picture,$<,congestion,$@)

$(STRIP_FLOW_OUT)/final.png: $(STRIP_FLOW_OUT)/6_final.def strip/flow/picture.tcl
	$(call strip_picture,$<,routed,$@)

# Congestion of the placed strip around the south window
STRIP_SOUTH_AREA := 1300 0 2750 140
$(STRIP_FLOW_OUT)/congestion_south.png: $(STRIP_FLOW_OUT)/3_place.def strip/flow/picture.tcl
	$(call strip_picture,$<,congestion,$@,PICTURE_AREA="$(STRIP_SOUTH_AREA)" PICTURE_WIDTH=1200)

# ----------------------------------------------------------------------------
# Feed points of the strip's TopMetal2 straps, from the routed database
# ----------------------------------------------------------------------------

signoff/noc_strip.power.toml: $(STRIP_FLOW_OUT)/6_final.odb strip/scripts/power_sources.tcl
	DATABASE=$< OUTPUT=$@ $(PNR) -exit -no_init -threads $(STRIP_THREADS) strip/scripts/power_sources.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: strip-floorplan strip-place strip-cts strip-route strip-final strip-gds strip-picture \
        strip-power checks-strip-floorplan
strip-floorplan: $(STRIP_FLOW_OUT)/2_floorplan.odb
strip-place: $(STRIP_FLOW_OUT)/3_place.odb $(STRIP_FLOW_OUT)/layout.png
strip-cts: $(STRIP_FLOW_OUT)/4_cts.odb $(STRIP_FLOW_OUT)/reports/clock_cts.rpt $(STRIP_FLOW_OUT)/congestion.png
strip-route: $(STRIP_FLOW_OUT)/5_route.odb
strip-final: $(STRIP_FLOW_OUT)/6_final.def $(STRIP_FLOW_OUT)/6_final.v $(STRIP_FLOW_OUT)/reports/clock_final.rpt \
             $(STRIP_FLOW_OUT)/reports/timing_modes.rpt
strip-gds: $(STRIP_FLOW_OUT)/6_final.gds
strip-picture: $(STRIP_FLOW_OUT)/final.png
strip-power: signoff/noc_strip.power.toml

# The floorplan targets on the placed DEF, or on another that CHECK_DEF names
STRIP_CHECK_DEF ?= $(STRIP_FLOW_OUT)/3_place.def
checks-strip-floorplan: $(STRIP_CHECK_DEF)
	@$(STRIP_ENV) CHECK_DEF=$(STRIP_CHECK_DEF) SCAN_REPORT=$(STRIP_FLOW_OUT)/reports/scan_chains.rpt \
	  $(OPENROAD) -exit -no_init strip/scripts/check_floorplan.tcl

# Each item of the floorplan check seen failing: one faulty DEF an item, and
# a chain report with a wrong count. Every run must fail on its own item.
STRIP_FAULTS := $(STRIP_FLOW_OUT)/floorplan_faults
.PHONY: checks-strip-floorplan-faults
checks-strip-floorplan-faults: $(STRIP_CHECK_DEF)
	@$(PYTHON_EXE) strip/scripts/floorplan_faults.py $(STRIP_CHECK_DEF) \
	  $(STRIP_FLOW_OUT)/reports/scan_chains.rpt $(STRIP_FAULTS)
	@for item in block halo bands partners pin_sides pin_order layers chains stages report; do \
	  if [ $$item = report ]; then def=$(STRIP_CHECK_DEF); report=$(STRIP_FAULTS)/chains.rpt; name=chains; \
	  else def=$(STRIP_FAULTS)/$$item.def; report=$(STRIP_FLOW_OUT)/reports/scan_chains.rpt; name="$${item/_/ }"; fi; \
	  if [ $$item = stages ]; then name=chains; fi; \
	  $(STRIP_ENV) CHECK_DEF=$$def SCAN_REPORT=$$report $(OPENROAD) -exit -no_init strip/scripts/check_floorplan.tcl \
	    > $(STRIP_FAULTS)/$$item.log 2>&1 && { echo "fault $$item: the check passed"; exit 1; }; \
	  grep -q "^FAIL  $$name " $(STRIP_FAULTS)/$$item.log || { echo "fault $$item: no FAIL on $$name"; exit 1; }; \
	  echo "fault $$item: $$(grep '^FAIL' $(STRIP_FAULTS)/$$item.log | tr '\n' ' ')"; \
	done

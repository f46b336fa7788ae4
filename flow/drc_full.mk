# ----------------------------------------------------------------------------
# drc_full.mk : the kit's whole DRC deck on every database's GDS
# ----------------------------------------------------------------------------

# Each database's sign-off configuration with the extra rules switched on, run
# as sign-off's drc check alone. Density is left out: the block is delivered
# without fill, which the chip adds.
DRC_FULL_DIR       := build/drc_full
DRC_FULL_JOBS      ?= 2
DRC_FULL_PATIENCE  ?= 4
DRC_FULL_DATABASES := noc_router noc_router_eco1 noc_router_eco2 noc_router_eco1_metal \
                      noc_router_c8 noc_router_f150 noc_router_lp noc_router_ts noc_strip

drc_full_gds_noc_router            := gds
drc_full_gds_noc_router_eco1       := eco1-gds
drc_full_gds_noc_router_eco2       := eco2-gds
drc_full_gds_noc_router_eco1_metal := eco1-metal-gds
drc_full_gds_noc_router_c8         := c8-gds
drc_full_gds_noc_router_f150       := f150-gds
drc_full_gds_noc_router_lp         := lp-gds
drc_full_gds_noc_router_ts         := ts-gds
drc_full_gds_noc_strip             := strip-gds

# Layout that each run holds to the deck
drc_full_layout_noc_router            := build/noc_router/flow/6_final
drc_full_layout_noc_router_eco1       := $(ECO1_DIR)/6_final
drc_full_layout_noc_router_eco2       := $(ECO2_DIR)/6_final
drc_full_layout_noc_router_eco1_metal := $(EM_DIR)/6_final
drc_full_layout_noc_router_c8         := build/noc_router_c8/flow/6_final
drc_full_layout_noc_router_f150       := build/noc_router_f150/flow/6_final
drc_full_layout_noc_router_lp         := build/noc_router_lp/flow/6_final
drc_full_layout_noc_router_ts         := build/noc_router_ts/flow/6_final
drc_full_layout_noc_strip             := $(STRIP_BUILD)/flow/6_final

$(DRC_FULL_DIR)/%.toml: signoff/%.toml scripts/full_deck_config.py
	@mkdir -p $(@D)
	python3 scripts/full_deck_config.py $< $@ --patience $(DRC_FULL_PATIENCE)

# Each run's exit status, time and peak memory are kept beside its log, and
# the summary judges them, so one failing database does not stop the others.
# A run that passed is redone only when its configuration, GDS or DEF
# changed, which a list of their checksums beside the run tells.
.PHONY: $(addprefix drc-full-,$(DRC_FULL_DATABASES))
$(addprefix drc-full-,$(DRC_FULL_DATABASES)): drc-full-%: $(DRC_FULL_DIR)/%.toml
	@sha256sum $< $(drc_full_layout_$*).gds $(drc_full_layout_$*).def > $(DRC_FULL_DIR)/$*.inputs.new
	@if cmp -s $(DRC_FULL_DIR)/$*.inputs.new $(DRC_FULL_DIR)/$*.inputs && [ -f $(DRC_FULL_DIR)/$*/report.json ] \
	    && [ "$$(cat $(DRC_FULL_DIR)/$*.rc 2>/dev/null)" = 0 ]; then \
	  echo "drc-full: $* unchanged since its last run"; rm -f $(DRC_FULL_DIR)/$*.inputs.new; \
	else \
	  rm -f $(DRC_FULL_DIR)/$*.rc $(DRC_FULL_DIR)/$*.inputs; \
	  echo "drc-full: $*"; \
	  /usr/bin/time -v -o $(DRC_FULL_DIR)/$*.time \
	    signoff run $< --only drc --out $(DRC_FULL_DIR)/$* -j $(DRC_FULL_JOBS) > $(DRC_FULL_DIR)/$*.log 2>&1; \
	  echo $$? > $(DRC_FULL_DIR)/$*.rc; \
	  mv -f $(DRC_FULL_DIR)/$*.inputs.new $(DRC_FULL_DIR)/$*.inputs; \
	fi
	@tail -n 1 $(DRC_FULL_DIR)/$*.log

# Every GDS is built first, one database at a time, because the changes and
# grades read the base's databases. The runs then go side by side.
DRC_FULL_PARALLEL ?= 4

.PHONY: drc-full drc-full-gds drc-full-runs
drc-full:
	$(MAKE) drc-full-gds
	$(MAKE) -j $(DRC_FULL_PARALLEL) drc-full-runs
	python3 scripts/drc_full_summary.py $(DRC_FULL_DIR) $(DRC_FULL_DATABASES) --table $(DRC_FULL_DIR)/summary.rst

drc-full-gds:
	$(foreach database,$(DRC_FULL_DATABASES),$(MAKE) $(drc_full_gds_$(database)) &&) true

drc-full-runs: $(addprefix drc-full-,$(DRC_FULL_DATABASES))

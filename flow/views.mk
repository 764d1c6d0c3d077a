# HAND-OFF VIEWS
FINAL_ODB := $(FLOW_BUILD)/final/aswan_rohcd.odb
FINAL_GDS := $(FLOW_BUILD)/final/aswan_rohcd.gds
VIEWS := build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func mbist shift
VIEW_RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

VIEW_FILES := $(VIEWS)/aswan_rohcd.gds $(VIEWS)/aswan_rohcd.lef $(VIEWS)/aswan_rohcd.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/aswan_rohcd_$(corner).lib $(VIEWS)/aswan_rohcd_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/aswan_rohcd_$(mode).sdc)

.PHONY: views views-clean power-sources current-density current-density-fails utilization-check utilization-check-fails

$(eval $(call stamp,views,flow/views.tcl $(FLOW_COMMON) $(MODE_SDC)))

# VIEW_SESSION(kind, output, more environment)
VIEW_SESSION = mkdir -p $(VIEWS)/logs && \
	VIEW_KIND=$(1) FLOW_INPUT=$(FINAL_ODB) FLOW_OUTPUT=$(2) FLOW_BUILD=$(FLOW_BUILD) $(3) \
	openroad -exit -no_init -threads $(NUM_CORES) -log $(VIEWS)/logs/$(notdir $(2)).log flow/views.tcl

$(VIEWS)/aswan_rohcd.gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/aswan_rohcd.lef: $(FINAL_ODB) $(FLOW_BUILD)/stamps/views.sha
	$(call VIEW_SESSION,lef,$@)

# The netlist with power pins comes from the same session.
$(VIEWS)/aswan_rohcd.v: $(FINAL_ODB) $(FLOW_BUILD)/stamps/views.sha
	$(call VIEW_SESSION,netlist,$@)

$(VIEWS)/aswan_rohcd_%.spef: $(FINAL_ODB) $(FLOW_BUILD)/stamps/views.sha
	$(call VIEW_SESSION,spef,$@,VIEW_CORNER=$* RCX_RULES=$(VIEW_RCX_RULES))

$(VIEWS)/aswan_rohcd_%.lib: $(VIEWS)/aswan_rohcd_%.spef
	$(call VIEW_SESSION,liberty,$@,VIEW_CORNER=$* VIEW_SPEF=$<)

$(VIEWS)/aswan_rohcd_%.sdc: $(VIEWS)/aswan_rohcd_slow.spef
	$(call VIEW_SESSION,sdc,$@,VIEW_MODE=$* VIEW_SPEF=$<)

views: $(VIEW_FILES)

views-clean:
	rm -rf $(VIEWS)

# POWER SIGN-OFF
# The [power] table of the sign-off configuration, with the feed points of the final outline.
power-sources: $(FINAL_ODB)
	@python3 scripts/power_sources.py $(FINAL_ODB)

# Reads the IR run of 'signoff run signoff/aswan_rohcd.toml'.
current-density: $(FINAL_ODB)
	python3 scripts/check_current_density.py $(FINAL_ODB) build/signoff/aswan_rohcd/ir

# The check must reject a Metal5 edge bar segment at 104% of its limit.
current-density-fails: $(PLACED_ODB)
	! python3 scripts/check_current_density.py $(PLACED_ODB) tests/cases/current_density_bad

utilization-check: $(FLOW_BUILD)/2_floorplan.odb $(PLACED_ODB)
	python3 scripts/check_utilization.py $^

# The check must reject a floorplan with a tenth more cells.
utilization-check-fails: $(FLOW_BUILD)/2_floorplan.odb
	FLOW_INPUT=$< FLOW_OUTPUT=$(FLOW_BUILD)/utilization_bad.odb \
	  openroad -exit -no_init tests/cases/utilization_bad.tcl
	! python3 scripts/check_utilization.py $(FLOW_BUILD)/utilization_bad.odb

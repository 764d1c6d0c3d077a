# HAND-OFF VIEWS
FINAL_ODB := $(FLOW_BUILD)/final/aswan_rohcd.odb
FINAL_GDS := $(FLOW_BUILD)/final/aswan_rohcd.gds
VIEWS := build/views
VIEW_REPORTS := $(VIEWS)/reports
VIEW_CORNERS := slow typ fast
VIEW_MODES := func mbist shift
VIEW_RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

VIEW_FILES := $(VIEWS)/aswan_rohcd.gds $(VIEWS)/aswan_rohcd.lef $(VIEWS)/aswan_rohcd.v $(VIEWS)/aswan_rohcd.pg.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/aswan_rohcd_$(corner).lib $(VIEWS)/aswan_rohcd_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/aswan_rohcd_$(mode).sdc)
VIEW_TIMING := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/timing_$(mode)_$(corner).txt))

.PHONY: views views-clean views-readback views-readback-fails views-ir power-sources current-density current-density-fails utilization-check utilization-check-fails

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

$(VIEWS)/aswan_rohcd.v $(VIEWS)/aswan_rohcd.pg.v &: $(FINAL_ODB) $(FLOW_BUILD)/stamps/views.sha
	$(call VIEW_SESSION,netlist,$(VIEWS)/aswan_rohcd.v)

$(VIEWS)/aswan_rohcd_%.spef: $(FINAL_ODB) $(FLOW_BUILD)/stamps/views.sha
	$(call VIEW_SESSION,spef,$@,VIEW_CORNER=$* RCX_RULES=$(VIEW_RCX_RULES))

$(VIEWS)/aswan_rohcd_%.lib: $(VIEWS)/aswan_rohcd_%.spef
	$(call VIEW_SESSION,liberty,$@,VIEW_CORNER=$* VIEW_SPEF=$<)

$(VIEWS)/aswan_rohcd_%.sdc: $(VIEWS)/aswan_rohcd_slow.spef
	$(call VIEW_SESSION,sdc,$@,VIEW_MODE=$* VIEW_SPEF=$<)

views: $(VIEW_FILES) views-readback $(VIEW_REPORTS)/timing_summary.txt

views-clean:
	rm -rf $(VIEWS)

# READ-BACK
# Each view is read by the tool that takes it, in a session of its own, and
# any warning or error of the reader fails. The LEF is read with the Liberty
# of every corner, and the constraints and parasitics in the timing reports.
# READBACK(kind, log, more environment)
READBACK_RUN = READBACK_KIND=$(1) $(3) openroad -exit -no_init -threads 1 flow/views_readback.tcl > $(2) 2>&1
READBACK = mkdir -p $(VIEW_REPORTS) && { $(call READBACK_RUN,$(1),$(2),$(3)) || { tail -n 5 $(2); exit 1; }; }
# The keep-out side of the floorplan, in um
VIEW_KEEP_OUT := 366.66

views-readback: $(VIEW_FILES)
	$(call READBACK,lef,$(VIEW_REPORTS)/readback_lef.log,VIEW_LEF=$(VIEWS)/aswan_rohcd.lef \
	  VIEW_LIBERTY="$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/aswan_rohcd_$(corner).lib)" \
	  SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) VIEW_KEEP_OUT=$(VIEW_KEEP_OUT))
	$(call READBACK,netlist,$(VIEW_REPORTS)/readback_netlist.log,VIEW_NETLIST=$(VIEWS)/aswan_rohcd.v)
	$(call READBACK,supply_netlist,$(VIEW_REPORTS)/readback_pg_netlist.log,VIEW_NETLIST=$(VIEWS)/aswan_rohcd.pg.v)
	grep -h '^PASS' $(VIEW_REPORTS)/readback_*.log

# TIMING OF THE VIEWS
# The netlist, constraints and parasitics of the views, timed in one session
# for each mode and corner as at sign-off.
define view_timing
$(VIEW_REPORTS)/timing_$(1)_$(2).txt: $(VIEWS)/aswan_rohcd.v $(VIEWS)/aswan_rohcd_$(1).sdc $(VIEWS)/aswan_rohcd_$(2).spef flow/views_readback.tcl
	rm -f $$@
	$$(call READBACK,timing,$(VIEW_REPORTS)/timing_$(1)_$(2).log,VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	  VIEW_NETLIST=$(VIEWS)/aswan_rohcd.v VIEW_SDC=$(VIEWS)/aswan_rohcd_$(1).sdc \
	  VIEW_SPEF=$(VIEWS)/aswan_rohcd_$(2).spef VIEW_REPORT=$$@)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(mode),$(corner)))))

$(VIEW_REPORTS)/timing_summary.txt: $(VIEW_TIMING)
	{ head -n 1 $<; for report in $^; do sed -n 2p $$report; done; } > $@
	cat $@

# IR REPORTS
# The drop per net and the worst points of the sign-off's IR run, and the
# current-density check's output from the same run, beside the views.
SIGNOFF_RUN := build/signoff/aswan_rohcd

views-ir:
	python3 flow/views_ir.py $(SIGNOFF_RUN) $(VIEW_REPORTS)
	grep -E '^(PASS|FAIL) current density: [0-9]+ items' build/own-current-density.log
	cp build/own-current-density.log $(VIEW_REPORTS)/current_density.txt

# READ-BACK FAILURES
# Every read-back must reject a view with a known fault: a LEF with a pin
# renamed, a Liberty with a pin direction turned, a LEF with a supply landing
# moved, a netlist with an unknown cell, constraints that name a missing port
# and parasitics with a net renamed.
VIEW_BAD := $(VIEWS)/bad
READBACK_FAILS = ! $(call READBACK_RUN,$(1),$(VIEW_BAD)/$(2).log,$(3)) && grep -E $(4) $(VIEW_BAD)/$(2).log

views-readback-fails: $(VIEW_FILES)
	mkdir -p $(VIEW_BAD)
	sed -f tests/cases/views_lef_renamed.sed $(VIEWS)/aswan_rohcd.lef > $(VIEW_BAD)/renamed.lef
	! cmp -s $(VIEWS)/aswan_rohcd.lef $(VIEW_BAD)/renamed.lef
	$(call READBACK_FAILS,lef,renamed_lef,VIEW_LEF=$(VIEW_BAD)/renamed.lef VIEW_LIBERTY=$(VIEWS)/aswan_rohcd_typ.lib \
	  SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) VIEW_KEEP_OUT=$(VIEW_KEEP_OUT),'pin m_axis_tvalid is missing from the LEF')
	mkdir -p $(VIEW_BAD)/turned
	sed -f tests/cases/views_liberty_turned.sed $(VIEWS)/aswan_rohcd_typ.lib > $(VIEW_BAD)/turned/aswan_rohcd_typ.lib
	$(call READBACK_FAILS,lef,turned_liberty,VIEW_LEF=$(VIEWS)/aswan_rohcd.lef VIEW_LIBERTY=$(VIEW_BAD)/turned/aswan_rohcd_typ.lib \
	  SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) VIEW_KEEP_OUT=$(VIEW_KEEP_OUT),'pin m_axis_tvalid is output in the LEF and input')
	sed -f tests/cases/views_lef_landing.sed $(VIEWS)/aswan_rohcd.lef > $(VIEW_BAD)/landing.lef
	$(call READBACK_FAILS,lef,moved_landing,VIEW_LEF=$(VIEW_BAD)/landing.lef VIEW_LIBERTY=$(VIEWS)/aswan_rohcd_typ.lib \
	  SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) VIEW_KEEP_OUT=$(VIEW_KEEP_OUT),'VDD landing centred at .* is no IR source')
	sed -f tests/cases/views_netlist_unknown.sed $(VIEWS)/aswan_rohcd.v > $(VIEW_BAD)/unknown.v
	$(call READBACK_FAILS,netlist,unknown_cell,VIEW_NETLIST=$(VIEW_BAD)/unknown.v,'sg13g2_unknown_1')
	sed -f tests/cases/views_sdc_port.sed $(VIEWS)/aswan_rohcd_func.sdc > $(VIEW_BAD)/port.sdc
	$(call READBACK_FAILS,timing,missing_port,VIEW_MODE=func VIEW_CORNER=typ VIEW_NETLIST=$(VIEWS)/aswan_rohcd.v \
	  VIEW_SDC=$(VIEW_BAD)/port.sdc VIEW_SPEF=$(VIEWS)/aswan_rohcd_typ.spef VIEW_REPORT=$(VIEW_BAD)/port.txt,'port_renamed')
	sed -f tests/cases/views_spef_net.sed $(VIEWS)/aswan_rohcd_typ.spef > $(VIEW_BAD)/net.spef
	$(call READBACK_FAILS,timing,renamed_net,VIEW_MODE=func VIEW_CORNER=typ VIEW_NETLIST=$(VIEWS)/aswan_rohcd.v \
	  VIEW_SDC=$(VIEWS)/aswan_rohcd_func.sdc VIEW_SPEF=$(VIEW_BAD)/net.spef VIEW_REPORT=$(VIEW_BAD)/net.txt,'net_renamed')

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

# CLOCK TREES AND ROUTING
CTS_ODB := $(FLOW_BUILD)/7_1_cts.odb
GROUTE_ODB := $(FLOW_BUILD)/7_2_groute.odb
DECAP_ODB ?= $(FLOW_BUILD)/7_3_decap.odb
ROUTED_ODB := $(FLOW_BUILD)/8_1_routed.odb
ECO_ODB := $(FLOW_BUILD)/8_2_eco.odb

.PHONY: cts groute droute eco

$(eval $(call stamp,cts,flow/cts.tcl $(FLOW_COMMON)))
$(eval $(call stamp,groute,flow/global_route.tcl $(FLOW_COMMON)))
$(eval $(call stamp,droute,flow/detail_route.tcl $(FLOW_COMMON)))
$(eval $(call stamp,eco,flow/eco.tcl flow/extract.tcl $(FLOW_COMMON)))

$(CTS_ODB): $(FLOW_BUILD)/6_2_stitched.odb $(FLOW_BUILD)/stamps/cts.sha
	$(call OPENROAD_STAGE,flow/cts.tcl,$<,$@)

$(GROUTE_ODB): $(CTS_ODB) $(FLOW_BUILD)/stamps/groute.sha
	$(call OPENROAD_STAGE,flow/global_route.tcl,$<,$@)

$(ROUTED_ODB): $(DECAP_ODB) $(FLOW_BUILD)/stamps/droute.sha
	$(call OPENROAD_STAGE,flow/detail_route.tcl,$<,$@)

# The extraction runs in sessions of its own, before and after the ECO,
# since it changes the wires that it reads.
$(ECO_ODB): $(ROUTED_ODB) $(FLOW_BUILD)/stamps/eco.sha
	$(call OPENROAD_STAGE,flow/extract.tcl,$<,$(FLOW_BUILD)/8_1_routed_rc)
	export FLOW_SPEF=$(FLOW_BUILD)/8_1_routed_rc; $(call OPENROAD_STAGE,flow/eco.tcl,$<,$@)
	$(call OPENROAD_STAGE,flow/extract.tcl,$@,$(FLOW_BUILD)/8_2_eco_rc)

cts: $(CTS_ODB)
groute: $(GROUTE_ODB)
droute: $(ROUTED_ODB)
eco: $(ECO_ODB)

# CLOCK TREES AND ROUTING
CTS_ODB := $(FLOW_BUILD)/7_1_cts.odb
DIODES_ODB := $(FLOW_BUILD)/7_1_diodes.odb
GROUTE_ODB := $(FLOW_BUILD)/7_2_groute.odb
DECAP_ODB ?= $(FLOW_BUILD)/7_3_decap.odb
ROUTED_ODB := $(FLOW_BUILD)/8_1_routed.odb
ECO_ODB := $(FLOW_BUILD)/8_2_eco.odb
ECO2_ODB := $(FLOW_BUILD)/8_3_eco.odb
ECO3_ODB := $(FLOW_BUILD)/8_4_eco.odb
SKEW_ODB := $(FLOW_BUILD)/8_5_skew.odb
ECO4_ODB := $(FLOW_BUILD)/8_6_eco.odb

.PHONY: cts diodes groute droute eco clock-report calibrate-rc path-classes

$(eval $(call stamp,cts,flow/cts.tcl $(FLOW_COMMON)))
$(eval $(call stamp,diodes,flow/diodes.tcl flow/hard_diodes.tcl $(FLOW_COMMON)))
$(eval $(call stamp,groute,flow/global_route.tcl flow/hard_diodes.tcl $(FLOW_COMMON)))
$(eval $(call stamp,droute,flow/detail_route.tcl $(FLOW_COMMON)))
$(eval $(call stamp,eco,flow/eco.tcl flow/hard_diodes.tcl flow/antenna_sram_screen.py flow/extract.tcl flow/decap_cells.tcl $(FLOW_COMMON)))
$(eval $(call stamp,skew,flow/eco_skew.tcl flow/eco_trees.tcl flow/eco.tcl flow/hard_diodes.tcl flow/extract.tcl flow/decap_cells.tcl $(FLOW_COMMON)))

$(CTS_ODB): $(FLOW_BUILD)/6_2_stitched.odb $(FLOW_BUILD)/stamps/cts.sha
	$(call OPENROAD_STAGE,flow/cts.tcl,$<,$@)

# Antenna diodes beside the SRAM inputs and the input ports, before routing
# (see flow/diodes.tcl).
$(DIODES_ODB): $(CTS_ODB) $(FLOW_BUILD)/stamps/diodes.sha
	$(call OPENROAD_STAGE,flow/diodes.tcl,$<,$@)

$(GROUTE_ODB): $(DIODES_ODB) $(FLOW_BUILD)/stamps/groute.sha
	$(call OPENROAD_STAGE,flow/global_route.tcl,$<,$@)

$(ROUTED_ODB): $(DECAP_ODB) $(FLOW_BUILD)/stamps/droute.sha
	$(call OPENROAD_STAGE,flow/detail_route.tcl,$<,$@)

# The extraction runs in sessions of its own, before and after the ECO,
# since it changes the wires that it reads.
$(ECO_ODB): $(ROUTED_ODB) $(FLOW_BUILD)/stamps/eco.sha
	$(call OPENROAD_STAGE,flow/extract.tcl,$<,$(FLOW_BUILD)/8_1_routed_rc)
	export FLOW_SPEF=$(FLOW_BUILD)/8_1_routed_rc; $(call OPENROAD_STAGE,flow/eco.tcl,$<,$@)
	$(call OPENROAD_STAGE,flow/extract.tcl,$@,$(FLOW_BUILD)/8_2_eco_rc)

# A second round repairs on the first round's extraction what that round's
# own route changed (by hand in the closure run: -0.891 to -0.221 ns, 68
# nets routed again).
# Later rounds keep a setup margin of 0.15 ns (see flow/eco.tcl).
$(ECO2_ODB): $(ECO_ODB) $(FLOW_BUILD)/stamps/eco.sha
	export FLOW_SPEF=$(FLOW_BUILD)/8_2_eco_rc ECO_SETUP_MARGIN=0.15; $(call OPENROAD_STAGE,flow/eco.tcl,$<,$@)
	$(call OPENROAD_STAGE,flow/extract.tcl,$@,$(FLOW_BUILD)/8_3_eco_rc)

# A third round: the second left -0.221 ns on context-cache paths through
# buffers that it had added and whose nets the router led round an SRAM.
# It adds no net that it judges without wire (ECO_MODE=electrical): only
# buffers beside the drivers that the extraction shows over a limit or slow
# on a failing path, and hold repair. In release 1.1 this round ran the full
# repair, and the sign-off found 3 slew and 1 capacitance misses on nets
# that it had added.
$(ECO3_ODB): $(ECO2_ODB) $(FLOW_BUILD)/stamps/eco.sha
	export FLOW_SPEF=$(FLOW_BUILD)/8_3_eco_rc ECO_SETUP_MARGIN=0.15 ECO_MODE=electrical; $(call OPENROAD_STAGE,flow/eco.tcl,$<,$@)
	$(call OPENROAD_STAGE,flow/extract.tcl,$@,$(FLOW_BUILD)/8_4_eco_rc)

# Fanout trees in place of buffer chains on paths near setup, then later
# capture at the registers off port paths that still miss setup (see
# flow/eco_skew.tcl), on the third round's extraction.
$(SKEW_ODB): $(ECO3_ODB) $(FLOW_BUILD)/stamps/skew.sha
	export FLOW_SPEF=$(FLOW_BUILD)/8_4_eco_rc; $(call OPENROAD_STAGE,flow/eco_skew.tcl,$<,$@)
	$(call OPENROAD_STAGE,flow/extract.tcl,$@,$(FLOW_BUILD)/8_5_skew_rc)

# The later capture's own route left 17 antenna nets in release 1.5, and its
# clock buffers' wires, which its hold repair had not seen, took hold at the
# fast corner to -0.013 ns. A fourth round as the third (electrical) repairs
# both on that stage's extraction.
$(ECO4_ODB): $(SKEW_ODB) $(FLOW_BUILD)/stamps/eco.sha
	export FLOW_SPEF=$(FLOW_BUILD)/8_5_skew_rc ECO_SETUP_MARGIN=0.15 ECO_MODE=electrical; $(call OPENROAD_STAGE,flow/eco.tcl,$<,$@)
	$(call OPENROAD_STAGE,flow/extract.tcl,$@,$(FLOW_BUILD)/8_6_eco_rc)

cts: $(CTS_ODB)
diodes: $(DIODES_ODB)
groute: $(GROUTE_ODB)
droute: $(ROUTED_ODB)
eco: $(ECO4_ODB)

# CLOCK TREES BY ROOT
# Latency, skew and clock-pin slew of each tree (a clock port or a clock
# gate), one corner per session. CLOCK_SPEF gives extracted parasitics.
CLOCK_REPORT_ODB ?= $(CTS_ODB)
CLOCK_SPEF ?=

clock-report: $(CLOCK_REPORT_ODB)
	for corner in slow typ fast; do \
	  export CLOCK_CORNER=$$corner CLOCK_SPEF=$(if $(CLOCK_SPEF),$(CLOCK_SPEF)_$$corner.spef); \
	  $(call OPENROAD_STAGE,flow/clock_report.tcl,$<,$(FLOW_BUILD)/reports/clock_tree_$$corner.txt) || exit 1; \
	done
	cat $(FLOW_BUILD)/reports/clock_tree_*.txt

# PARASITICS BEFORE AND AFTER ROUTING
# Placement-estimated wire capacitance against the routed block's extraction.
calibrate-rc: $(ROUTED_ODB)
	test -f $(FLOW_BUILD)/8_1_routed_rc_slow.spef || \
	  $(call OPENROAD_STAGE,flow/extract.tcl,$(ROUTED_ODB),$(FLOW_BUILD)/8_1_routed_rc)
	export FLOW_SPEF=$(FLOW_BUILD)/8_1_routed_rc; \
	  $(call OPENROAD_STAGE,flow/calibrate_rc.tcl,$(ROUTED_ODB),$(FLOW_BUILD)/reports/calibrate_rc.txt)
	cat $(FLOW_BUILD)/reports/calibrate_rc.txt

# The SRAM antenna screen of the ECO rounds (flow/antenna_sram_screen.py):
# it must name place39129/A on net39123 from that net's check_antennas
# report of release 1.3 (the strict deck read 255.4 there), and must stop
# on a pin line that it cannot parse.
ANTENNA_SCREEN = python3 flow/antenna_sram_screen.py $(1) 150 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef)
.PHONY: antenna-screen-cases
antenna-screen-cases:
	$(call ANTENNA_SCREEN,tests/cases/antenna_screen_net39123.txt) | grep -qx 'net39123 place39129/A 254.8'
	! $(call ANTENNA_SCREEN,tests/cases/antenna_screen_garbled.txt)

# SLACK BY PATH CLASS
# Setup and hold of each class of path (SRAM, register, port) on a routed
# database and its extraction, the constraints read after the parasitics.
CLASS_ODB ?= $(ECO4_ODB)
CLASS_SPEF ?= $(FLOW_BUILD)/8_6_eco_rc

path-classes: $(CLASS_ODB)
	export FLOW_SPEF=$(CLASS_SPEF); \
	  $(call OPENROAD_STAGE,flow/path_classes.tcl,$(CLASS_ODB),$(FLOW_BUILD)/reports/path_classes.txt)
	cat $(FLOW_BUILD)/reports/path_classes.txt

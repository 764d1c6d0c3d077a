# SPARES, DECAP, FILL AND STREAM
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_ODB := $(FINAL_DIR)/aswan_rohcd.odb
FINAL_DEF := $(FINAL_DIR)/aswan_rohcd.def
FINAL_GDS := $(FINAL_DIR)/aswan_rohcd.gds
MERGED_GDS := $(FINAL_DIR)/aswan_rohcd_merged.gds
PYTHON_EXE ?= python3
KLAYOUT_THREADS ?= 3

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: spares decap final gds density antenna-gds spares-check spares-check-fails decap-check decap-check-fails

$(eval $(call stamp,spares,flow/spares.tcl $(FLOW_COMMON)))
$(eval $(call stamp,decap,flow/decap.tcl $(FLOW_COMMON)))
$(eval $(call stamp,final,flow/final.tcl $(FLOW_COMMON)))
$(eval $(call stamp,fill,scripts/fill.py))

# SPARE CELLS
$(FLOW_BUILD)/6_1_spares.odb: $(PLACED_ODB) $(FLOW_BUILD)/stamps/spares.sha
	$(call OPENROAD_STAGE,flow/spares.tcl,$<,$@)

spares: $(FLOW_BUILD)/6_1_spares.odb

# The checks judge the spare stage's database unless given a later one.
SPARES_CHECK_ODB ?= $(FLOW_BUILD)/6_1_spares.odb

spares-check: $(SPARES_CHECK_ODB)
	python3 scripts/check_spares.py $<

# The check must reject a copy without the spare groups near the core's centre.
spares-check-fails: $(SPARES_CHECK_ODB)
	FLOW_INPUT=$< FLOW_OUTPUT=$(FLOW_BUILD)/spares_bad.odb \
	  openroad -exit -no_init tests/cases/spares_bad.tcl
	! python3 scripts/check_spares.py $(FLOW_BUILD)/spares_bad.odb

# DECAP AND FILLER CELLS
$(FLOW_BUILD)/7_3_decap.odb: $(FLOW_BUILD)/7_2_groute.odb $(FLOW_BUILD)/stamps/decap.sha
	$(call OPENROAD_STAGE,flow/decap.tcl,$<,$@)

decap: $(FLOW_BUILD)/7_3_decap.odb

DECAP_CHECK_ODB ?= $(FLOW_BUILD)/7_3_decap.odb

decap-check: $(DECAP_CHECK_ODB)
	python3 scripts/check_decap.py $<

# The check must reject a copy with one decap cell removed.
decap-check-fails: $(DECAP_CHECK_ODB)
	FLOW_INPUT=$< FLOW_OUTPUT=$(FLOW_BUILD)/decap_bad.odb \
	  openroad -exit -no_init tests/cases/decap_bad.tcl
	! python3 scripts/check_decap.py $(FLOW_BUILD)/decap_bad.odb

# FINAL DATABASE
$(FINAL_ODB): $(FLOW_BUILD)/8_6_eco.odb $(FLOW_BUILD)/stamps/final.sha
	mkdir -p $(@D)
	$(call OPENROAD_STAGE,flow/final.tcl,$<,$@)

$(FINAL_DEF): $(FINAL_ODB)
	test -f $@

final: $(FINAL_ODB)

# GDS
# The platform's technology file names its LEFs relative to the DEF's folder,
# so it is written next to the DEF. A GDS streamed with LEF paths that do not
# resolve loses its vias with only a warning.
# The kit's SRAM views hold empty cells of their own, which the merge allows
# and the fill step removes.
FINAL_SRAMS = $$(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' $(FINAL_DEF) | sort -u)

$(FINAL_DIR)/klayout.lyt: $(FINAL_DEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/sg13g2.lyt --output $@ --reference-dir $(FINAL_DIR) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $$(for sram in $(FINAL_SRAMS); do echo $(SRAM_DIR)/lef/$$sram.lef; done)

# Wires that end on an SRAM pin with steps shorter than their half width are
# read as one polygon (KLayout's "Joining path" warning). The sign-off's DRC
# and LVS judge the streamed shapes.
$(MERGED_GDS): $(FINAL_DEF) $(FINAL_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=aswan_rohcd -rd in_def=$(FINAL_DEF) \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $$(for sram in $(FINAL_SRAMS); do echo $(SRAM_DIR)/gds/$$sram.gds; done)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/stream.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/stream.log; exit 1; }
	! grep -i "warning" $(FLOW_BUILD)/logs/stream.log | grep -v "No mapping for .*BL\|Matches GDS_ALLOW_EMPTY\|Joining path .* short-edged"

$(FINAL_GDS): $(MERGED_GDS) $(FINAL_DEF) $(FLOW_BUILD)/stamps/fill.sha
	$(PYTHON_EXE) scripts/fill.py --threads $(KLAYOUT_THREADS) $(MERGED_GDS) $(FINAL_DEF) $@ > $(FLOW_BUILD)/logs/fill.log
	grep '^FILL' $(FLOW_BUILD)/logs/fill.log

gds: $(FINAL_GDS)

# DENSITY
# The kit's density deck on the final GDS. Every window or global figure that
# misses its rule is printed, and any one fails the target. KLayout puts a
# relative report path next to the layout, so the decks get absolute paths.
density: $(FINAL_GDS)
	mkdir -p $(FLOW_BUILD)/reports
	klayout -b -r $(KIT_DRC)/density.drc -rd input=$< -rd topcell=aswan_rohcd \
	  -rd report=$(abspath $(FLOW_BUILD)/reports/density.lyrdb) -rd log=$(abspath $(FLOW_BUILD)/logs/density.log) \
	  -rd threads=$(KLAYOUT_THREADS) > /dev/null
	grep "Density %" $(FLOW_BUILD)/logs/density.log | sed 's/.*: //'
	$(PYTHON_EXE) scripts/read_markers.py $(FLOW_BUILD)/reports/density.lyrdb

# ANTENNA ON THE GDS
# The kit's deck counts a diode that only a higher metal joins as protection
# for the lower layers too. This copy, made at run time, takes a diode only
# where it is joined at the layer judged, and judges every net by the ratio
# without a diode. A ratio up to 220 against the limit of 200 may stand.
ANTENNA_DIR := $(FLOW_BUILD)/antenna

$(ANTENNA_DIR)/strict.drc: $(KIT_DRC)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)'|" $< > $@
	grep -q '"d" => diode' $@

antenna-gds: $(FINAL_GDS) $(ANTENNA_DIR)/strict.drc
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$< -rd topcell=aswan_rohcd \
	  -rd report=$(abspath $(ANTENNA_DIR)/antenna.lyrdb) -rd log=$(abspath $(ANTENNA_DIR)/antenna.log) \
	  -rd threads=$(KLAYOUT_THREADS) > /dev/null
	$(PYTHON_EXE) scripts/read_markers.py $(ANTENNA_DIR)/antenna.lyrdb --ratio-above 220

# DIODES AT THE HARD PINS
# Every SRAM input, input port, cell input on the nets of either, and cell
# input that an SRAM output drives must have an antenna diode beside it
# (flow/hard_diodes.tcl).
HARD_DIODES_ODB ?= $(FINAL_ODB)
HARD_DIODES_BAD_ODB ?= $(STITCHED_ODB)

.PHONY: hard-diodes-check hard-diodes-check-fails

hard-diodes-check: $(HARD_DIODES_ODB)
	python3 scripts/check_hard_diodes.py $<

# The check must reject the stitched database, which is from before the
# diodes, in each of its five classes.
hard-diodes-check-fails: $(HARD_DIODES_BAD_ODB)
	mkdir -p $(FLOW_BUILD)/reports
	! python3 scripts/check_hard_diodes.py $< > $(FLOW_BUILD)/reports/hard_diodes_bad.txt
	cat $(FLOW_BUILD)/reports/hard_diodes_bad.txt
	grep -q '^FAIL SRAM inputs: [0-9]* of [0-9]* without a diode' $(FLOW_BUILD)/reports/hard_diodes_bad.txt
	grep -q '^FAIL cells on SRAM input nets: [0-9]* of [0-9]* without a diode' $(FLOW_BUILD)/reports/hard_diodes_bad.txt
	grep -q '^FAIL cells that SRAM outputs drive: [0-9]* of [0-9]* without a diode' $(FLOW_BUILD)/reports/hard_diodes_bad.txt
	grep -q '^FAIL input ports: [0-9]* of [0-9]* without a diode' $(FLOW_BUILD)/reports/hard_diodes_bad.txt
	grep -q "^FAIL cells on input ports' nets: [0-9]* of [0-9]* without a diode" $(FLOW_BUILD)/reports/hard_diodes_bad.txt

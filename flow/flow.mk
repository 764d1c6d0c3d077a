# PHYSICAL FLOW
FLOW_ROOT := $(abspath .)
FLOW_BUILD := build/flow
FLOW_RTL ?= $(abspath $(sort $(wildcard rtl/*.sv)))
NUM_CORES ?= 4

SYNTH_NETLIST := $(FLOW_BUILD)/synth/aswan_rohcd.v
PLACED_ODB := $(FLOW_BUILD)/5_3_placed.odb

.PHONY: synth floorplan scan pdn global-place place place-timing floorplan-check floorplan-check-fails flow-clean FORCE

# CONTENT STAMPS
# A stamp changes only when the content of its files changes, so a stage
# reruns for an edit of its own inputs and not for a touched file.
define stamp
$(FLOW_BUILD)/stamps/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ echo "$(strip $(2))"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON := flow/common.tcl flow/constraints/func.sdc
MODE_SDC := flow/constraints/func.sdc flow/constraints/mbist.sdc flow/constraints/shift.sdc

$(eval $(call stamp,synth,$(FLOW_RTL) flow/config.mk flow/synth_canonicalize.tcl))
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call stamp,scan,flow/scan.tcl $(FLOW_COMMON)))
$(eval $(call stamp,pdn,flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call stamp,global,flow/global_place.tcl $(FLOW_COMMON)))
$(eval $(call stamp,repair,flow/repair.tcl $(FLOW_COMMON)))
$(eval $(call stamp,detail,flow/detail_place.tcl $(FLOW_COMMON)))

# SYNTHESIS
ORFS_WORK := $(FLOW_ROOT)/$(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/aswan_rohcd/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	FLOW_ROOT=$(FLOW_ROOT) FLOW_RTL="$(FLOW_RTL)" NUM_CORES=$(NUM_CORES) \
	YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad)

$(SYNTH_NETLIST): $(FLOW_BUILD)/stamps/synth.sha
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(SYNTH_NETLIST)

# OPENROAD STAGES
# OPENROAD_STAGE(script, input database, output)
OPENROAD_STAGE = mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports && \
	FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) FLOW_BUILD=$(FLOW_BUILD) \
	openroad -exit -no_init -threads $(NUM_CORES) \
	-log $(FLOW_BUILD)/logs/$(basename $(notdir $(3))).log $(1)

$(FLOW_BUILD)/2_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_BUILD)/stamps/floorplan.sha
	$(call OPENROAD_STAGE,flow/floorplan.tcl,$<,$@)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/stamps/scan.sha
	$(call OPENROAD_STAGE,flow/scan.tcl,$<,$@)

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/3_scan.odb $(FLOW_BUILD)/stamps/pdn.sha
	$(call OPENROAD_STAGE,flow/pdn.tcl,$<,$@)

$(FLOW_BUILD)/5_1_global.odb: $(FLOW_BUILD)/4_pdn.odb $(FLOW_BUILD)/stamps/global.sha
	$(call OPENROAD_STAGE,flow/global_place.tcl,$<,$@)

$(FLOW_BUILD)/5_2_repair.odb: $(FLOW_BUILD)/5_1_global.odb $(FLOW_BUILD)/stamps/repair.sha
	$(call OPENROAD_STAGE,flow/repair.tcl,$<,$@)

$(PLACED_ODB): $(FLOW_BUILD)/5_2_repair.odb $(FLOW_BUILD)/stamps/detail.sha
	$(call OPENROAD_STAGE,flow/detail_place.tcl,$<,$@)

floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/3_scan.odb
pdn: $(FLOW_BUILD)/4_pdn.odb
global-place: $(FLOW_BUILD)/5_1_global.odb
place: $(PLACED_ODB)

# REPORTS AND CHECKS
# Slack of the placed design in every mode, one session each as at sign-off.
place-timing: $(PLACED_ODB) $(MODE_SDC) flow/report_timing.tcl flow/common.tcl
	for mode in func mbist shift; do \
	  export FLOW_MODE=$$mode; $(call OPENROAD_STAGE,flow/report_timing.tcl,$(PLACED_ODB),$(FLOW_BUILD)/reports/timing_$$mode.txt) || exit 1; \
	done
	cat $(FLOW_BUILD)/reports/timing_*.txt | grep -E '^(mode|func|mbist|shift) '

FLOORPLAN_ODB ?= $(PLACED_ODB)

floorplan-check: $(FLOORPLAN_ODB)
	python3 scripts/check_floorplan.py $(FLOORPLAN_ODB)

# The check must reject a copy with a pin and a macro moved against the plan.
floorplan-check-fails: $(FLOORPLAN_ODB)
	FLOW_INPUT=$(FLOORPLAN_ODB) FLOW_OUTPUT=$(FLOW_BUILD)/floorplan_bad.odb \
	  openroad -exit -no_init tests/cases/floorplan_bad.tcl
	! python3 scripts/check_floorplan.py $(FLOW_BUILD)/floorplan_bad.odb

flow-clean:
	rm -rf $(FLOW_BUILD)

# LATER STAGES
include flow/scan.mk
include flow/route.mk
include flow/finish.mk
include flow/views.mk

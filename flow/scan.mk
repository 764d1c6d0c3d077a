# SCAN CHAINS
SPARES_ODB := $(FLOW_BUILD)/6_1_spares.odb
STITCHED_ODB := $(FLOW_BUILD)/6_2_stitched.odb
SCAN_BUILD := $(FLOW_BUILD)/scan
SCAN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.txt
SCAN_CHECK_ODB ?= $(STITCHED_ODB)
SCAN_FLUSH_ODB ?= $(FLOW_BUILD)/final/aswan_rohcd.odb
SCAN_THREADS ?= 3

.PHONY: stitch scan-check scan-check-fails scan-flush scan-flush-fails

$(eval $(call stamp,stitch,flow/scan_stitch.tcl $(FLOW_COMMON)))

$(STITCHED_ODB): $(SPARES_ODB) $(FLOW_BUILD)/stamps/stitch.sha
	$(call OPENROAD_STAGE,flow/scan_stitch.tcl,$<,$@)

$(SCAN_REPORT): $(STITCHED_ODB)

stitch: $(STITCHED_ODB)

# CHAIN CHECK
scan-check: $(SCAN_CHECK_ODB)
	python3 scripts/check_scan.py $(SCAN_CHECK_ODB)

# The check must reject a copy with one chain cut, one with two flops swapped
# between the domains and one with a chain ending on a synchronizer's first
# stage, each for its own reason.
$(SCAN_BUILD)/scan_broken_%.odb: $(STITCHED_ODB) tests/cases/scan_broken.tcl
	mkdir -p $(@D)
	SCAN_BREAK=$* FLOW_INPUT=$< FLOW_OUTPUT=$@ openroad -exit -no_init -threads 1 tests/cases/scan_broken.tcl

scan-check-fails: $(foreach break,cut swap sync,$(SCAN_BUILD)/scan_broken_$(break).odb)
	! python3 scripts/check_scan.py $(SCAN_BUILD)/scan_broken_cut.odb > $(SCAN_BUILD)/check_cut.txt
	grep '^FAIL chain ends' $(SCAN_BUILD)/check_cut.txt
	! python3 scripts/check_scan.py $(SCAN_BUILD)/scan_broken_swap.odb > $(SCAN_BUILD)/check_swap.txt
	grep '^FAIL clock domains' $(SCAN_BUILD)/check_swap.txt
	! python3 scripts/check_scan.py $(SCAN_BUILD)/scan_broken_sync.odb > $(SCAN_BUILD)/check_sync.txt
	grep '^FAIL chain last flops' $(SCAN_BUILD)/check_sync.txt

# SCAN FLUSH
# Cell models come from the kit's Liberty. The clock gates have no function
# there, so read_liberty drops them and tests/scan holds their model.
SCAN_CELLS := $(SCAN_BUILD)/sg13g2_cells.v
SCAN_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_BENCH := tests/scan/aswan_scan_tb.sv tests/scan/sg13g2_slgcp_1.v

# The bench takes each chain's length from the stitching report, so that the
# netlist is held to the chains as they were planned.
SCAN_LENGTHS = $(shell awk '$$1 ~ /^[0-9]+$$/ && NF >= 3 {printf "+length%s=%s ", $$1, $$3}' $(SCAN_REPORT))

$(SCAN_CELLS):
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(SCAN_LIBERTY); write_verilog -noattr $@"

# SCAN_FLUSH_BUILD(name, database): netlist without supplies and its Verilator build
define SCAN_FLUSH_BUILD
$(SCAN_BUILD)/$(1).v: $(2) tests/scan/write_netlist.tcl
	mkdir -p $$(@D)
	FLOW_INPUT=$(2) FLOW_OUTPUT=$$@ openroad -exit -no_init -threads 1 tests/scan/write_netlist.tcl

$(SCAN_BUILD)/$(1)/aswan_scan_tb: $(SCAN_BUILD)/$(1).v $(SCAN_CELLS) $(SCAN_BENCH)
	verilator --binary --timing -j $(SCAN_THREADS) --top-module aswan_scan_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Mdir $(SCAN_BUILD)/$(1) -o aswan_scan_tb \
	  $(SCAN_BENCH) $(SCAN_CELLS) $(SCAN_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $$$$(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' $$< | sort -u | sed 's|.*|$(SCAN_SRAM_MODELS)/&.v|') $$< \
	  > $(SCAN_BUILD)/$(1).verilator.log 2>&1 || { tail -n 30 $(SCAN_BUILD)/$(1).verilator.log; exit 1; }
	tail -n 1 $(SCAN_BUILD)/$(1).verilator.log
endef

# Each database gets a build of its own, named after its file.
SCAN_FLUSH_NAME := $(basename $(notdir $(SCAN_FLUSH_ODB)))
$(eval $(call SCAN_FLUSH_BUILD,$(SCAN_FLUSH_NAME),$(SCAN_FLUSH_ODB)))
$(eval $(call SCAN_FLUSH_BUILD,scan_broken_cut,$(SCAN_BUILD)/scan_broken_cut.odb))
$(eval $(call SCAN_FLUSH_BUILD,scan_broken_gate,$(SCAN_BUILD)/scan_broken_gate.odb))

scan-flush: $(SCAN_BUILD)/$(SCAN_FLUSH_NAME)/aswan_scan_tb $(SCAN_REPORT)
	$< $(SCAN_LENGTHS) > $(SCAN_BUILD)/flush_$(SCAN_FLUSH_NAME).log || { cat $(SCAN_BUILD)/flush_$(SCAN_FLUSH_NAME).log; exit 1; }
	grep -E '^(chain|SCAN)' $(SCAN_BUILD)/flush_$(SCAN_FLUSH_NAME).log
	grep -q '^SCAN FLUSH PASS' $(SCAN_BUILD)/flush_$(SCAN_FLUSH_NAME).log

# The flush must fail on the netlist of the copy with a chain cut, and on the
# copy whose BIST clock gate ignores scan_en.
scan-flush-fails: $(foreach break,cut gate,$(SCAN_BUILD)/scan_broken_$(break)/aswan_scan_tb) $(SCAN_REPORT)
	for break in cut gate; do \
	  ! $(SCAN_BUILD)/scan_broken_$$break/aswan_scan_tb $(SCAN_LENGTHS) > $(SCAN_BUILD)/flush_scan_broken_$$break.log || exit 1; \
	  grep -E '^(chain|SCAN)' $(SCAN_BUILD)/flush_scan_broken_$$break.log; \
	  grep -q '^SCAN FLUSH FAIL' $(SCAN_BUILD)/flush_scan_broken_$$break.log || exit 1; \
	done

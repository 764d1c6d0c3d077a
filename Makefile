# Top-level targets for aswan-rohcd
SIGNOFF_CONFIG := signoff/aswan_rohcd.toml
NUM_CORES ?= 8

.PHONY: all check check-function check-flow bench mutants model model-faults xcheck resetphase resetphase-fails \
	resetphase-bridge-fails resetphase-ar-fails queuecover queuecover-fails jobqueue-fails bist-flush-fails ci signoff early

all: place

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff-function

xcheck:
	tests/xcheck.sh

resetphase:
	tests/resetphase.sh

# The run reset cleared asynchronously through the core reset synchronizer must
# fail both the simulation and the structure check.
resetphase-fails:
	mkdir -p build
	! tests/resetphase.sh -b build/resetphase-fails \
	  -s rtl/aswan_reset_ctrl.sv=tests/cases/resetphase_async_run.patch > build/resetphase-fails.log 2>&1
	grep -m 1 '^RESETPHASE FAIL run reset phase: ' build/resetphase-fails.log
	grep '^RESETPHASE STRUCTURE FAIL' build/resetphase-fails.log

# The bridge reset cleared asynchronously by the fabric reset, with register
# writes not gated by it, must fail both as well.
resetphase-bridge-fails:
	mkdir -p build
	! tests/resetphase.sh -b build/resetphase-bridge-fails \
	  -s rtl/aswan_regbank_core.sv=tests/cases/resetphase_bridge_async.patch > build/resetphase-bridge-fails.log 2>&1
	grep -m 1 '^RESETPHASE FAIL bridge reset phase: u_regbank_core.bridge_rst_n went to 0 ' build/resetphase-bridge-fails.log
	grep '^RESETPHASE FAIL bridge reset phase: [0-9]* times$$' build/resetphase-bridge-fails.log
	grep -m 1 '^ERROR: Assertion failed: selection is not empty: @fabric_async$$' build/resetphase-bridge-fails.log
	grep '^RESETPHASE STRUCTURE FAIL' build/resetphase-bridge-fails.log

# The AR port loading while the run reset is low must fail the simulation.
# The structure check does not see it.
resetphase-ar-fails:
	mkdir -p build
	! tests/resetphase.sh -b build/resetphase-ar-fails \
	  -s rtl/aswan_mem_if.sv=tests/cases/resetphase_ar_ungated.patch > build/resetphase-ar-fails.log 2>&1
	grep -m 1 '^RESETPHASE FAIL AXI load: ARVALID loaded at a core_clk edge with core_run_n low, 3 edges after core_rst_n fell at ' \
	  build/resetphase-ar-fails.log
	grep '^RESETPHASE FAIL AXI load: [0-9]* times$$' build/resetphase-ar-fails.log

# The bench sees only the ports, since it also runs on the netlists, so bound
# monitors count the cycles in which the job queue and the release queue are
# full in the random runs, and those in which hold rises for a third open
# lookup alone, which must happen in section 0.
queuecover:
	tests/queuecover.sh

# Section 0 of the random case with 8 idle input cycles before each packet
# neither fills the job queue nor raises hold for a third lookup. These two
# misses must be the only failures.
queuecover-fails:
	mkdir -p build
	! tests/queuecover.sh -b build/queuecover-fails -r '+test=random_spaced +seed=1' > build/queuecover-fails.log 2>&1
	grep '^QUEUECOVER FAIL +test=random_spaced +seed=1: the job queue was never full$$' build/queuecover-fails.log
	grep '^QUEUECOVER FAIL +test=random_spaced +seed=1: hold never rose for a third lookup alone in section 0$$' \
	  build/queuecover-fails.log
	! grep '^QUEUECOVER FAIL' build/queuecover-fails.log | grep -v -e 'job queue was never full$$' -e 'in section 0$$'

# A hold that lets lookups start while jobs wait pushes a job into the full
# job queue early in the workload run, and the queue's assertion must stop it.
jobqueue-fails:
	mkdir -p build
	! tests/queuecover.sh -b build/jobqueue-fails -r '+test=workload' \
	  -s rtl/aswan_decoder.sv=tests/cases/decoder_hold_ignores_jobs.patch > build/jobqueue-fails.log 2>&1
	grep '%Error: aswan_job_queue.sv:[0-9]*: Assertion failed in aswan_rohcd_tb.dut.u_decoder.u_queue: job queue pushed while full$$' \
	  build/jobqueue-fails.log

# A flush during a memory test: a register bank that drops a start written with a flush,
# and a cache that keeps its dirty-line count through the end of a test, must each fail
# a check of the registers run.
bist-flush-fails:
	mkdir -p build
	! tests/benchswap.sh -b build/bist-flush-fails -p +test=registers \
	  -s rtl/aswan_regbank_core.sv=tests/cases/bist_flush_regbank.patch \
	  -s rtl/aswan_context_cache.sv=tests/cases/bist_flush_cache.patch > build/bist-flush-fails.log 2>&1
	grep -m 1 '^BENCH FAIL BIST start and flush in one write: test never done' build/bist-flush-fails.log
	grep -m 1 '^BENCH FAIL flush 1000 cycles into a test: idle after the test and the flush' build/bist-flush-fails.log

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model model

model-faults:
	$(MAKE) -C model model-faults

# PHYSICAL FLOW
include flow/flow.mk

# Constraints and taps on a placed database, in every mode and corner.
EARLY_ODB ?= $(PLACED_ODB)
early: $(EARLY_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_ODB) --out build/signoff-early

# SIGN-OFF
# The whole command on the routed and filled block, with the project's own
# checks beside it. The current-density check reads the command's IR run, so
# it comes last. Every check runs even when one before it fails; the target
# fails at the end if any did, and build/signoff-own.txt lists each result.
OWN_CHECKS := antenna-gds hard-diodes-check hard-diodes-check-fails utilization-check utilization-check-fails \
	spares-check spares-check-fails decap-check decap-check-fails \
	scan-check scan-check-fails scan-flush scan-flush-fails xcheck \
	floorplan-check floorplan-check-fails current-density-fails views-readback-fails \
	antenna-screen-cases resetphase resetphase-fails resetphase-bridge-fails resetphase-ar-fails \
	queuecover queuecover-fails jobqueue-fails bist-flush-fails
OWN_CHECK = if $(MAKE) --no-print-directory $(1) SCAN_CHECK_ODB=$(FINAL_ODB) FLOORPLAN_ODB=$(FINAL_ODB) \
	  SPARES_CHECK_ODB=$(FINAL_ODB) DECAP_CHECK_ODB=$(FINAL_ODB) HARD_DIODES_ODB=$(FINAL_ODB) > build/own-$(1).log 2>&1; \
	then echo "PASS $(1)" >> build/signoff-own.txt; \
	else echo "FAIL $(1)" >> build/signoff-own.txt; status=1; fi

# SIGNOFF_ARGS=--record writes the run's main figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: gds views
	rm -f build/signoff-own.txt
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) > build/signoff-run.log 2>&1 & run=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(call OWN_CHECK,$$check); \
	done; \
	wait $$run || status=1; \
	tail -n 40 build/signoff-run.log; \
	$(call OWN_CHECK,current-density); \
	$(call OWN_CHECK,views-ir); \
	cat build/signoff-own.txt; \
	exit $$status

# CONTINUOUS INTEGRATION
# The function checks and the flow run side by side. The flow goes through
# placement, spares and scan stitching, so that the early checks see the scan
# paths that the constraints name, and the floorplan and scan checkers judge
# the stitched database.
CI_ODB = $(STITCHED_ODB)

check:
	$(MAKE) --no-print-directory -j 2 check-function check-flow

check-function: mutants xcheck resetphase resetphase-fails resetphase-bridge-fails resetphase-ar-fails \
	queuecover queuecover-fails jobqueue-fails bist-flush-fails

check-flow: stitch
	$(MAKE) --no-print-directory early EARLY_ODB=$(CI_ODB)
	$(MAKE) --no-print-directory floorplan-check floorplan-check-fails FLOORPLAN_ODB=$(CI_ODB)
	$(MAKE) --no-print-directory scan-check antenna-screen-cases hard-diodes-check-fails

ci:
	.ci/run

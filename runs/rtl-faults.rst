RTL faults: each mend undone on its own
=======================================

Ten faults of the RTL were mended together with a test for each (interface
description, sections Output stream, Registers and Resets, and RFC 3095). To
see that each test still catches its own fault on the final bench, we undid
one mend at a time in a clone of commit 0a7f1e0 and ran the whole bench
there::

    signoff run signoff/aswan_rohcd.toml -j 3 --only lock,design,bench --out OUT

Each bench took 25 to 31 s at 3 threads. The unchanged clone passes all 12
runs (8 cycles a packet, latency 10 cycles). The reset-phase fault has no
bench run of its own; ``make resetphase`` passes on the clone and ``make
resetphase-fails`` swaps in the unmended reset controller.

.. list-table::
   :header-rows: 1
   :widths: 6 30 16 48

   * - fault
     - mend undone
     - runs that fail
     - first line
   * - 1
     - hold allows a fixed 2 lookups instead of ``lookups_open``
     - random, seeds 1 to 4, in section 0 (see below)
     - ``[195053000] %Error: aswan_release.sv:73: Assertion failed in
       aswan_rohcd_tb.dut.u_release: release queue pushed while full``
       (seed 1)
   * - 2
     - ``t_lost`` loaded at every lookup start
     - errors (section 6)
     - ``BENCH FAIL packet 669 of ID 13128: 41 output octets, expected 40``
   * - 3
     - replay read not held for an unwritten first cell
     - misses (section b)
     - ``BENCH FAIL feedback record 60ab2000 for ID 8192 that no pending
       input explains``
   * - 4
     - UO CRC-3 and CRC-7 in transmission order
     - 11 of 12 (all with UO packets)
     - crc_feedback: ``BENCH FAIL feedback record 65010de0 for ID 3552 that
       no pending input explains``
   * - 5
     - CTRL and CONTEXT_BASE cleared by the core reset
     - resets_traffic (section 9), bridge
     - ``BENCH FAIL axi: read address 0007c020 outside the context table at
       4c500000``
   * - 6
     - reset controller clears the run reset asynchronously
     - ``make resetphase-fails`` sees both failures
     - ``RESETPHASE FAIL run reset phase: u_reset_ctrl.core_run_n went to 0
       0.495 ns after the core_clk rising edge``
   * - 6
     - AXI port: ``running`` a two-flop copy of the run reset again, and the
       AR load no longer gated by it
     - resets_axi; ``make resetphase`` (AXI load 107 times, AXI strobe 50
       times)
     - ``BENCH FAIL W beat with WSTRB ff presented during a core reset at
       60709023 (cycle 7284)``; ``RESETPHASE FAIL AXI load: AWVALID loaded at
       a core_clk edge with core_run_n low, 3 edges after core_rst_n fell``
   * - 7
     - profile 0x0001 SN with p = -1
     - crc_feedback (section 2)
     - ``BENCH FAIL packet 27 of ID 1344: 61 output octets, expected 56``
   * - 8
     - IR of profile 0x0002 keeps P, X, M, PT and TS
     - crc_feedback (section 1)
     - ``BENCH FAIL packet 1 of ID 11439: octet 28 is a0, expected 80``
   * - 9
     - BIST done with busy, STATUS[6] kept at a start
     - registers (section a), at every core period tried
     - ``BENCH FAIL second BIST start 10247 cycles after the first: STATUS
       00000050 shows done while a test runs``
   * - 10
     - counter 7 steps by one for two error bursts
     - errors (section 5)
     - ``BENCH FAIL AXI error counter rose by 1 for 2 bursts answered with
       SLVERR or DECERR``

Every other run passed in each case, except as listed.

Faults 6 and 9 on later clones
------------------------------

The second fault 6 row and the fault 9 row come from later clones of
8f1d7af, for fault 9 with the bench of 51bf301. There the bench took about
50 s at 2 threads (same command with ``-j 2``), and the reset-phase run
(``tests/resetphase.sh``, which ``make resetphase`` runs) about 36 s. For fault 6 we restored the AXI port of the unmended RTL, in which
``running`` comes from its own two-flop synchronizer and the AR port load
does not look at it, and left the reset controller and the bridge mended.
The port then loads a write-back or a fill at the edge on which the run
reset falls. Each half was also undone alone:

- ``running`` as the two-flop copy alone fails resets_axi and the
  reset-phase run with the same lines and counts as both together.
- The AR load without ``running`` alone passes all 12 bench runs, and the
  reset-phase run fails with ``RESETPHASE FAIL AXI load: ARVALID loaded at a
  core_clk edge with core_run_n low, 3 edges after core_rst_n fell`` (52
  times).

So neither half needed a new test. The unchanged clone passes all 12
bench runs and ``make resetphase``.

For fault 9 the registers run now places the second ``COMMAND[1]`` write on
a fabric_clk edge exactly the given number of core periods after the first,
by stretching one low phase of fabric_clk, so the core samples the two
starts exactly that many cycles apart at any clock ratio. We ran the
registers test of the bench built by the sign-off on the faulty copy and on
the mended RTL at core periods of 7.5, 8.0, 8.2, 8.333, 8.5, 9.0 and 10.3 ns
(``+period_ns``, outside the sign-off, which runs 8.333 ns only):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - registers run
     - unmended BIST end
     - mended RTL
   * - sweep in whole fabric_clk edges
     - fails at 7.5, 8.0 and 8.333 ns, passes at 8.2, 8.5, 9.0 and 10.3 ns
     - passes from 8.2 ns up, fails at 7.5 and 8.0 ns
   * - sweep in exact core periods
     - fails at 10,247 cycles at every period
     - passes at every period

With whole fabric_clk edges the sweep drifts off the end of the test once
the ratio is not 2:1. At 7.5 and 8.0 ns its second starts reach the core
after the tag clear and are taken, so the mended RTL fails too (``BENCH FAIL
second BIST start 10240 cycles after the first: never done, STATUS
00000011``). With exact core periods the failing line of the faulty copy is
the same at every period, ``BENCH FAIL second BIST start 10247 cycles after
the first: STATUS 00000050 shows done while a test runs``.

Fault 1 at fixed cycles
-----------------------

Before section 0, the faulty copy stopped in section 1 of the random case's
release-queue phase, whose traffic depends on the bench seed, and a copy
with only section 3 in the case stopped in that section. The random case
now opens the phase with section 0, which does not depend on the seed. Three flows of profile 0x0001 are cached
on empty sets and the block is left idle for 200 cycles. With
m_axis_tready held low for 80 cycles, flow F then gets an IR-DYN and four
UO packets with no idle input cycle. Counted from the start of the IR-DYN's
lookup:

- the first UO's lookup starts at cycle 4 and waits in the data stage while
  hold is high (cycles 7 to 20) and the IR-DYN is decoded;
- lookups C and D start at cycles 21 and 25, and C waits in the data stage
  for the first UO's update;
- at cycle 28 the release queue has two free entries, with C in the data
  stage, D in the tag stages and the gap open for a start, so three lookups
  are open. The real RTL raises hold. The faulty one counts two, and
  lookup E starts at cycle 29;
- pushes of C, D and E follow at cycles 32, 36 and 40. E's push meets four
  held entries.

With the output always ready, F then gets an IR-DYN and a UO, and a second
IR-DYN of F is followed by UO packets of G and H. Those two do not wait for
the IR-DYN's update, so all three jobs wait in the job queue while the
IR-DYN is parsed.

We undid the mend of fault 1 alone in clones of commit a7f0680, the commit
that adds section 0, and ran the bench there at 2 threads. Seeds 3 and 4 were
run by changing the two random runs of design.json in a second clone of each
kind:

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 50

   * - seed
     - section 0 from cycle
     - faulty copy
     - real RTL
   * - 1
     - 23,041
     - ``[195053000]`` assertion
     - all 12 runs pass (worktree)
   * - 2
     - 22,851
     - ``[193561000]`` assertion
     - all 12 runs pass (worktree)
   * - 3
     - 23,029
     - ``[194878000]`` assertion
     - all 12 runs pass (copy)
   * - 4
     - 22,959
     - ``[194270000]`` assertion
     - all 12 runs pass (copy)

Each failing line is the release queue's assertion quoted in the table
above, and the other ten runs passed on the faulty copies. The start cycle
of section 0 differs by seed because the fills of the three flows take a
random time, so the assertion time differs too. The 60 cycles before it were
the same for seeds 1 to 6 in a copy with a monitor bound into the cache and
the decoder, which was run outside the sign-off. With the assertion let
through (``+verilator+error+limit+1000``, also outside the sign-off), the
bench's own check fails next in section 0 for seeds 1 to 4, with ``BENCH
FAIL packet 903 of ID 10512: octet 29 is 66, expected e6``.

The bench sees only the ports, so ``make queuecover`` (``tests/queuecover.sh``)
runs the random runs of design.json with monitors bound into the job queue,
the release queue and the decoder. On the real RTL the job queue is full once in each
run, for 6 cycles in section 0 (first at 192294.5 ns with seed 1, 191219.5
ns with seed 2, and 191977.9 ns and 192261.2 ns with seeds 3 and 4 in the
copy). Its assertion held in those cycles, since no job came while it was
full. With the random case before section 0 the job queue was never full in
either run, and the check fails.

The decoder's monitor lists each cycle in which hold rises only because a
third lookup is open, with one release entry too few. In that cycle a count
of two open lookups lets one more lookup start, as in fault 1. The check
fails a run in which no such cycle falls in section 0. On the real RTL each
run has one there, 362 cycles after the section starts with seed 1 and 341
with seed 2, and 256 and 263 more in sections 1 to 3.

Seen-to-fail checks in make
---------------------------

Four targets run a faulty input from tests/cases and need its own failing
lines. A faulty RTL file is kept as a patch and applied to a copy in the
build folder, so a patch that no longer applies to the RTL stops the
target. They are part of ``make check-function`` and of the own checks of
``make signoff``. We ran each target alone at 2 threads (``make -j 2``, on
two cores) in a worktree of the branch:

.. list-table::
   :header-rows: 1
   :widths: 20 34 36 10

   * - target
     - faulty input
     - lines it needs
     - time
   * - ``queuecover-fails``
     - random case with 8 idle input cycles before each packet of section 0
       (``random_spaced``, seed 1)
     - ``the job queue was never full`` and ``hold never rose for a third
       lookup alone in section 0``, with no other failure
     - 62 s
   * - ``jobqueue-fails``
     - decoder without the hold term for jobs waiting in the job queue,
       workload run
     - ``[27398000] %Error: aswan_job_queue.sv:60: Assertion failed in
       aswan_rohcd_tb.dut.u_decoder.u_queue: job queue pushed while full``
     - 54 s
   * - ``resetphase-bridge-fails``
     - fault 6, bridge half: the bridge reset from ``aswan_reset_sync``
       cleared by the fabric reset, register writes not gated by it
     - ``RESETPHASE FAIL bridge reset phase: 203 times``, the structure
       check's ``selection is not empty: @fabric_async`` and ``RESETPHASE
       STRUCTURE FAIL``
     - 43 s
   * - ``resetphase-ar-fails``
     - fault 6, AXI port: the AR load not gated by ``running``
     - ``RESETPHASE FAIL AXI load: ARVALID loaded at a core_clk edge with
       core_run_n low, 3 edges after core_rst_n fell`` (52 times)
     - 38 s

On the real RTL ``make queuecover`` (62 s), ``make resetphase`` (42 s) and
``make resetphase-fails`` (39 s) pass in the same worktree, and so do the
bench's 12 runs (``signoff run`` with ``--only lock,design,bench`` at 2
threads).

We also ran the following once outside make:

- Section 0 with 1, 2 or 4 idle input cycles before each packet still filled
  the job queue and raised hold for the third lookup. With 8 it did neither.
  The unchanged section 0 moved behind section 3 still filled the job queue
  once with seed 1, so that case does not fail the check.
- The bench's 12 runs on each faulty copy, in the queue cover's build of the
  bench. Without the hold term for waiting jobs, workload, crc_feedback and
  resets_traffic stop at the job queue's assertion (27398 ns, 159142 ns and
  43733 ns) and the other nine runs pass. On the real RTL those three runs
  pass with the job queue never full. The bridge half and the AR load gate
  of fault 6 each pass all 12 runs.

What this leaves open:

- The hold count shows that section 0 still reaches the cycle that fault 1
  needs. That the faulty copy then overflows the release queue in section 0
  was seen only in the runs of seeds 1 to 4 above, outside make.
- Fault 1 is caught in the sign-off's bench by the RTL's own assertion. The
  runs in which the bench's own checks catch it were made outside the
  sign-off.
- The random runs pass on the decoder without the hold term for waiting
  jobs, since section 0 sends only two jobs behind its IR-DYN. Only the
  workload, crc_feedback and resets_traffic runs catch that fault.
- Fault 4 stops crc_feedback in section 1, so its section with every UO
  format is not reached on that copy.
- Fault 6: the bridge half and the AR load gate are each caught by the
  reset-phase run only, not by the bench. The other half of the AXI port's
  mend (``running`` as a two-flop copy) has no reset-phase target of its own.
  It fails resets_axi in the bench.
- Faults 2 and 3 end their runs by the bench's 60,000-cycle watchdog after
  the first wrong packet.
- The four targets each build the bench or the reset-phase run again, about
  3.3 minutes in series at 2 threads.

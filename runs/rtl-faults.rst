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
     - random, seeds 1 and 2
     - ``aswan_release.sv:73: Assertion failed ... release queue pushed while
       full``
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

What this leaves open:

- Fault 1 stops both random runs at the RTL's own assertion. With the
  assertion let through, the bench's own checks fail too (31 errors a seed,
  such as ``packet 1477 of ID 4810: octet 10 is 36, expected 4a``), but that
  run was made outside the sign-off. The third section of the phase, with
  the output always ready, was added after these runs. On a copy with the
  mend undone and only that section in the case, both random runs stop in
  it at the same assertion. The case depends on the seed, and the job
  queue's assertion has not been seen with three entries held.
- Fault 4 stops crc_feedback in section 1, so its section with every UO
  format is not reached on that copy.
- Fault 6: only the reset controller is swapped by ``make
  resetphase-fails``. The bridge half of the mend, undone separately, fails
  ``tests/resetphase.sh`` (``bridge reset phase: 203 times`` and the
  structure check), and the AXI port's half fails it as listed above, but
  neither is repeated by a standing check. The AR load gate alone is caught
  by the reset-phase run only, not by the bench.
- Faults 2 and 3 end their runs by the bench's 60,000-cycle watchdog after
  the first wrong packet.

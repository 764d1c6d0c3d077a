Release 1.3 run
===============

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 6a91396 with an empty build folder, from synthesis on, without a
restart of the flow (17:08 to 21:06 UTC). Before the sign-off step the
clone was moved to commit 94201f7, which changes only ``signoff/pending``
(the setup row removed) and which no flow stage reads.

The run has **no verdict**. While the sign-off ran, a trial ECO session
(8 GB, see "The trial beside the run") ran beside it; at 20:51 the kernel's out-of-memory
killer stopped the sign-off's own process (14.6 GB), after 25 groups had
reported. Its DRC deck went on as an orphan and was stopped by hand. The
groups that had not reported (``ir``, ``rtl``, ``routing``, ``lvs``,
``drc``, ``levels``, ``goals``, ``faults``, ``record``) were then started
again on the same build folder, each set with its own ``--out``, with
nothing else running: ir, rtl, routing and lvs (one run, 6 threads) and
drc (one run, 8 threads, stopped unfinished to end the session).
``--record`` figures were not written.

Stage times
-----------

From the databases' write times.

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - minutes
   * - synthesis, floorplan, scan, grid
     - 12
     - 1.5
   * - placement with repair, spares, scan stitching
     - 12
     - 12
   * - clock trees with hold repair
     - 12
     - 3.5
   * - global route with repair and diodes, decap
     - 12
     - 5.5
   * - detailed route
     - 12
     - 38
   * - ECO round 1 with the extractions before and after it
     - 12
     - 46
   * - ECO round 2 with its extraction
     - 12
     - 46.5
   * - ECO round 3 (electrical and hold only)
     - 12
     - 29.5
   * - final database, GDS with fill, views with their read-back
     - 12
     - 15.5
   * - sign-off until it was stopped, own checks
     - 12
     - 39

The databases up to the routed block are the release 1.2 run's again: the
same 90 slew, 106 capacitance and 13 fanout misses and the same -1.173 ns
of setup on the routed block's extraction.

ECO rounds
----------

Slack is the flow's own timing of each round's extraction at the slow
corner; hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - round 1
     - round 2
     - round 3
   * - buffers at pins over or within 5% of a limit
     - 233 (145 in release 1.2)
     - 19
     - 1
   * - clock buffers at collar registers (later capture)
     - 4
     - 21
     - 1
   * - buffers beside slow drivers on failing paths
     - 52
     - 31
     - 9
   * - hold buffers
     - 166
     - 7
     - 3
   * - nets routed again, route minutes, violations, antenna nets after
     - 1,185, 40.5, 0, 0
     - 205, 40.9, 0, 0
     - 30, 24.4, 0, 0
   * - setup, slow, after the round
     - -4.913 ns, TNS -577.58 ns
     - -0.933 ns, TNS -22.01 ns
     - -0.249 ns, TNS -0.86 ns
   * - hold, fast, after the round
     - +0.043 ns
     - +0.049 ns
     - +0.051 ns

With ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred (commit 6a91396), the
first round's ``repair_design`` took ``sg13g2_dlygate4sd3_1``, a delay
cell, as its fanout buffer: ``fanout48259`` and ``fanout48258`` in series
drove about 420 fF each once routed (2.34 and 2.94 ns) on the
``u_release`` output-data paths, and setup fell to -4.913 ns at
``u_release/m_axis_tdata[9]``. The second round's slow-driver buffers took
most of that back, and its own ``repair_design`` put another such cell,
``fanout48445``, on the decoder's queue-head path. The final database holds
22 ``fanout`` cells of that kind. Commit 4925561 bars the delay cells from
the rounds' design and setup repair as well.

Sign-off
--------

Groups that reported before the process was stopped: lock, design, size,
bench, placement, structure, antenna, equiv, crossings, coverage, grid,
parasitics, electrical, corners, gatesim, constrained, clocks, exceptions,
sdc, power, macros and mutants passed; slack failed.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2
     - release 1.3
   * - setup, slow (func and mbist)
     - -0.076 ns, 1 endpoint (SRAM read into a collar)
     - -0.244 ns, 8 endpoints, 0.762 ns in all (``u_decoder/u_queue/head[0]``
       to ``u_decoder/ip_operand_q[5]``, through ``fanout48445``, a
       ``sg13g2_dlygate4sd3_1`` of 0.686 ns at a fanout of 1); no SRAM read
       misses
   * - hold, fast
     - +0.035 ns
     - +0.038 ns (worst reported path)
   * - slew and capacitance
     - 27 SRAM data outputs over their 64 fF limit
     - pass, 28 of 28 items
   * - IR drop (run again)
     - 1.18% VDD, 1.02% VSS
     - pass: 1.18% VDD (14.2 mV), 1.02% VSS (12.2 mV)
   * - LVS, routing, RTL against the netlist (run again)
     - pass (13, 6 and 7 items)
     - pass (13, 6 and 7 items); 0 router violations
   * - DRC with fill (run again)
     - pass (3 items)
     - not judged: the group, run again from 21:34 UTC, was stopped unfinished at 22:24 to end the session (two of its decks still running)
   * - goals (run again)
     - pass (3 items)
     - not judged: run apart from the groups whose figures it compares
       (die area, hit cycles and latency), it found none of them

Own checks
----------

- Strict antenna deck: the same 24 markers at a ratio of 256 against 220
  at ``place39129/A`` as in release 1.2.
- Current density, read from the sign-off's IR output that was written
  before the process was stopped: Metal1 71.8% of the DC limit on the same
  VDD rail segment at (1024.99, 510.30) um (71.4% in release 1.2); every
  other layer and cut under 70%.
- Scan chain and scan flush seen-to-fail cases: pass (commit dff93b8).
- The IR view summary failed: it reads the sign-off's ``report.json``,
  which the stopped process did not write.
- Every other own check and seen-to-fail case passed.

The trial beside the run
------------------------

Once the first round's figure showed the delay cells, ``flow/eco.tcl`` of
commit 4925561 ran as the first round on this run's routed block and
extraction, at 3 threads, in a build folder of its own (19:38 UTC). Its
repair added 232 buffers at pins over or near a limit, 4 clock buffers
at collar registers and 12 slow-driver buffers and routed 979 nets again
(1,185 in the run's first round), and its detailed route
reached 0 violations after the third pass. It was stopped at 21:27 before
it wrote its database, to give the remaining sign-off groups the memory,
so it gave no timing figure.

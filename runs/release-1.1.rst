Release 1.1 run
===============

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone with an
empty build folder, three times in the same folder:

- at commit 62b0f50 and 10 threads, from synthesis into the first ECO
  round, which was stopped there to take in the ECO fixes of commit
  e7edbd4 (runs/eco-round3.rst);
- at commit e7edbd4 and 12 threads, which rebuilt the ECO rounds (their
  content stamp had changed, the earlier stages' had not) and stopped at
  the views: the netlist read-back refused the ECO buffers' names, which
  began with a digit (``STA-0171 ... syntax error`` at
  ``wire 8_2_eco_slewbuf_net_0;``);
- at commit ea9dd90 and 12 threads, which renames those cells and nets in
  the final stage and rebuilt the final database, the GDS with fill, the
  views and the whole sign-off.

Every stage of the final database thus ran from commit ea9dd90's files:
the stages up to the detailed route in the first command, the ECO rounds
in the second, and the rest in the third.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - minutes
   * - synthesis, floorplan, scan, grid
     - 10
     - 1.5
   * - placement with repair, spares, scan stitching
     - 10
     - 7
   * - clock trees with hold repair
     - 10
     - 3
   * - global route with repair and diodes, decap
     - 10
     - 4.5
   * - detailed route
     - 10
     - 32
   * - ECO round 1: extraction, repair, incremental route, two antenna
       rounds, extraction
     - 12
     - 41
   * - ECO round 2, one antenna round
     - 12
     - 28
   * - ECO round 3, one antenna round
     - 12
     - 31
   * - final database, GDS, fill
     - 12
     - 4

From synthesis to the filled GDS the stages took about 2 hours 30
minutes, 2 hours 12 of them in the detailed route and the three ECO
rounds.

ECO rounds
----------

Each round repairs on the last extraction (the first on the routed
block's), puts a buf_8 at every pin still over its extracted slew or
capacitance limit after ``repair_design``, repairs setup (margin 0.05 ns
in the first round, 0.15 ns after) and hold (0.05 ns, scan-in paths
included), routes the changed nets, and adds diodes for what the route
breaks.

.. list-table::
   :header-rows: 1

   * - figure
     - round 1
     - round 2
     - round 3
   * - slew, capacitance and fanout misses found by ``repair_design``
     - 83, 126, 14
     - 5, 20, 2
     - 2, 9, 1
   * - buffers at pins over their extracted limit
     - 167
     - 18
     - 7
   * - setup endpoints to repair, hold buffers
     - 28, 210
     - 82, 7
     - 33, 0
   * - nets routed again (with the antenna rounds)
     - 1,069
     - 124
     - 23
   * - route minutes, violations, antenna nets after
     - 37.6, 0, 2
     - 23.9, 0, 0
     - 25.9, 0, 0
   * - setup, slow, flow's extraction after the round
     - -0.530 ns, TNS -7.00 ns
     - -0.359 ns, TNS -1.71 ns
     - -0.359 ns, TNS -1.70 ns
   * - hold, fast, flow's extraction after the round
     - +0.023 ns
     - +0.053 ns
     - +0.052 ns

The third round changed nothing on the worst path. Its repair read
-0.359 ns at the start and -0.140 ns at its end (with the 0.15 ns margin),
but it timed the nets it changed with no wire at all::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The kit has no wire load model, so each round's own figure is optimistic
on the nets it changes. A placement estimate read before the SPEF, tried
on the round-3 database at commit cfdae3b, stopped the round at
``repair_design``::

    [ERROR EST-0104] inconsistent parasitics state

and was taken back (commit cf712f1).

Sign-off
--------

The third start ran the final stage, the GDS with fill, the views with
their read-back and timing reports, and the sign-off with the own checks
beside it (about 80 minutes, most of it in the kit's DRC deck, 4,913 s)::

    SIGNOFF FAIL aswan_rohcd (not signed off): 23 passed; failed: placement,
    routing, drc, slack; open: lvs, electrical

.. list-table::
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
   * - setup, slow (func and mbist)
     - -0.875 ns, 60 endpoints
     - -0.323 ns, 10 endpoints, TNS -1.41 ns (``octets[240]`` to
       ``ip_operand_q[5]``)
   * - hold, fast
     - -0.062 ns in shift on 12 scan-in paths
     - +0.040 ns, every mode
   * - slew and capacitance, slow
     - 115 and 105 pins
     - 3 and 1 pins (worst 2.668 ns at an ECO buffer's input, 377 fF)
   * - port buffers
     - hidden under a pending row for every electrical item
     - 7 ``scan_in`` ports with no buffer before their scan flop
   * - routing
     - one VDD to VSS short at a feed pad
     - clean (the pending row for the short failed as stale)
   * - placement
     - legal
     - 113,508 fill cells over decap cells
   * - LVS
     - the feed-pad short
     - one VDD to VSS short inside a fill cell over a decap cell
   * - DRC
     - Activ 34.8%, Metal1 32.7%, one Metal1 window
     - density clean; Act.c 72,795, Cnt.d 90,458, Cnt.j 608,138, Gat.b
       42,316, Gat.f 188,228, pSD.i 838, pSD.j 218,479 (fill cells carry
       Activ, GatPoly and contacts, and lie over decap cells); TM1.b 2
   * - IR drop
     - 1.07% VDD, 1.03% VSS
     - 1.18% VDD, 1.02% VSS
   * - power, workload
     - 123.6 mW
     - 123.8 mW
   * - own checks
     - antenna-gds 12 markers, decap none, spares seen-to-fail passed
     - all pass but decap (rows overfilled) and current density (Metal1
       75.1% on 14 segments)

The views read back without error, and the flow's timing of the views
gave -0.359 ns at slow in func and mbist and +0.052 ns of hold at fast in
every mode.

Fixes after the run
-------------------

Both tested on this run's ECO database with the final stage alone
(commits a4c66dc and 99d4c56), not yet through ``make signoff``:

- The final stage removes the ECO's fill cells and places them again in a
  session whose placer grid holds the decap cells: the placement check
  then reports no overlap and the decap check passes (0 sites left open).
- It removes a grid TopVia1 whose TopMetal1 enclosure stands 1.61 um from
  the other net's feed pad (2 vias, the two TM1.b markers).

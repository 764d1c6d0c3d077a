Runs
====

One row per run that decided something. Slack is at the slow corner in
``func`` (``mbist`` is the same at these stages), hold is before the clock
tree, and area is the standard-cell area after the stage.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - first-synthesis
     - ``MISS_ENTRIES`` 32, release queue 8
     - synthesis, floorplan
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 1,554,750 (106,045 cells)
   * - placement-16
     - ``MISS_ENTRIES`` 16, release queue 4
     - detailed placement
     - -0.263
     - -3.958
     - -0.621
     - global route not run
     - not run
     - 1,333,548 synthesized, 1,667,209 placed

   * - placement-links
     - links in the descriptor macro, ``lookup_ready`` from a flop
     - scan stitching
     - -0.020
     - -0.028
     - -0.614
     - not run
     - not run
     - 1,152,605 synthesized, 1,441,142 placed
   * - routing-channel (100 um)
     - as placement-links
     - global route
     - not timed
     - not timed
     - not timed
     - 7,259
     - not run
     - as placement-links
   * - clock-tree (160 um channel)
     - as placement-links
     - clock tree
     - -0.096
     - -0.212
     - -0.093 (fast)
     - not run
     - not run
     - see record
   * - routing-channel (160 um)
     - as placement-links
     - global route
     - -0.332
     - -1.650
     - -0.321 (fast)
     - 115
     - not run
     - see record

   * - first-pass
     - frozen RTL (38abc11)
     - detailed route, not finished
     - -0.332 (global route)
     - -1.650 (global route)
     - -0.321 (fast, global route)
     - 115
     - 178 after ten passes
     - 1,474,646 placed with spares
   * - signoff-decap
     - frozen RTL (38abc11)
     - sign-off netlist checks on the decap database
     - not timed
     - not timed
     - not timed
     - as first-pass
     - not run
     - as first-pass
   * - routed-pass
     - frozen RTL (38abc11), clean clone
     - detailed route; routed ECO stopped in its route (DRT-1010)
     - -0.240 (extracted, after ECO repair)
     - not read
     - +0.033 (ECO view, before its route)
     - 0
     - 10 after 15 passes
     - see record
   * - routed-signoff
     - frozen RTL (38abc11), clean clone, commit 47a7583
     - whole sign-off on the routed, filled block (SIGNOFF FAIL)
     - -0.729 (sign-off)
     - -32.9 (sign-off)
     - -0.010 (fast, sign-off)
     - 0
     - 6 shorts after the ECO's route, 91,614 deck markers
     - 1,607,136 placed (sign-off)
   * - rtl-check
     - frozen RTL (38abc11), state machines kept in their encoding
     - synthesis, rtl check on the synthesized netlist (pass)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 1,187,363 synthesized (79,238 cells)
   * - closure-preroute
     - frozen RTL, state encodings kept; frozen outline; 4 um straps at 75 um
     - global route
     - -0.041 (global route, RC at 1.12)
     - -0.061
     - -0.277 (fast, global route)
     - 0
     - not run
     - 1,485,582 placed (stitched)
   * - fill
     - tiled fill (scripts/fill.py), on the decap database with drawn test wires
     - GDS with fill, density deck
     - not timed
     - not timed
     - not timed
     - as closure-preroute
     - no density marker on the test layout
     - as closure-preroute
   * - closure-routed
     - commit dc09743, empty build folder
     - whole sign-off after one incremental routed ECO
     - -0.875 (sign-off)
     - see record
     - -0.062 (shift, fast, sign-off)
     - 0
     - 0 after the route and the ECO; 1 short at a feed pad
     - 1,589,162 placed (95,617 cells)
   * - eco-round3
     - release 1.0 database after the hand-run second round, commit 62b0f50
     - third routed ECO round, by hand
     - -0.095 (flow's extraction)
     - -0.281
     - +0.053 (fast, flow's extraction)
     - 0
     - 0 routing violations
     - see record
   * - release-1.1
     - commit ea9dd90, empty build folder, three starts
     - whole sign-off after three incremental routed ECO rounds
     - -0.323 (sign-off)
     - -1.41
     - +0.040 (fast, sign-off)
     - 0
     - 0 routing violations; front-end DRC markers from fill over decap
     - 1,630,290 (sign-off)
   * - final-stage-fixes
     - commit 99d4c56, resumed from the release 1.1 ECO database
     - final stage, GDS with fill, sign-off
     - -0.323 (sign-off, unchanged)
     - -1.41
     - +0.040 (fast, sign-off)
     - 0
     - routing, LVS and DRC with fill pass
     - as release-1.1
   * - release-1.2
     - commit 72a994e, empty build folder, one start
     - whole sign-off after three incremental routed ECO rounds
     - -0.076 (sign-off)
     - -0.08
     - +0.035 (fast, sign-off)
     - 0
     - 0 routing violations; DRC with fill, LVS and placement pass
     - 1,630,770 (sign-off)
   * - eco-capture-trial
     - as release-1.2; ECO of commit 6a91396
     - third ECO round on release 1.2's second-round database, final
       stage, sign-off's electrical and slack groups
     - +0.125 (sign-off)
     - 0
     - +0.036 (fast, sign-off)
     - 0
     - 0 routing violations; electrical passes
     - not read
   * - release-1.3
     - commit 6a91396 (94201f7 for the sign-off), empty build folder, one
       start; sign-off stopped by the out-of-memory killer, remaining
       groups run again
     - whole flow; sign-off without a verdict
     - -0.244 (sign-off)
     - -0.76
     - +0.038 (fast, sign-off)
     - 0
     - 0 routing violations; electrical passes
     - not read
   * - release-1.4
     - commit 4261472, moved to b930985 before the ECO rounds (105d398 for
       the sign-off), empty build folder, one start; sign-off run again
       whole after the first was stopped by the out-of-memory killer
     - whole flow; ``SIGNOFF PASS``
     - +0.145 (sign-off)
     - 0
     - +0.033 (fast, sign-off)
     - 0
     - 0 markers with fill; strict antenna deck 0 over 220
     - 1,633,180 (sign-off)
   * - release-1.5
     - 0a7f1e0 (the ten fault mends), moved to f95af02, 515ec20 and 90a0d50
       before the ECO, later-capture and fourth-round stages; empty build
       folder
     - whole flow; sign-off not passed (port-register clock window, hold
       at the AXI read buffer)
     - +0.058 (sign-off)
     - 0
     - -0.085 (fast, sign-off)
     - 0
     - 0 markers with fill; strict antenna deck 0 over 220
     - 1,646,610 (sign-off)
   * - rtl-faults
     - 0a7f1e0 with one mend of the ten RTL faults undone at a time
     - bench and reset-phase run (each undone mend caught)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run

   * - release-1.6
     - as release-1.5; later-capture stage and after rebuilt at eda44b7
       (fanout tree, port registers keep their clock)
     - whole flow; SIGNOFF PASS at 381091c
     - +0.037 (sign-off)
     - 0
     - +0.042 (fast, sign-off)
     - 0
     - 0 markers with fill; strict antenna deck 0 over 220
     - 1,641,740 (sign-off)
   * - release-1.7
     - as release-1.6; every ECO round rebuilt at 82c7f6c (constraints
       read after the parasitics)
     - ECO rounds to views; SIGNOFF PASS at e3e003a
     - +0.019 (sign-off)
     - 0
     - +0.041 (fast, sign-off)
     - 0
     - 0 markers with fill; strict antenna deck 0 over 220
     - 1,641,303 (sign-off)
   * - path-classes
     - as release-1.6
     - timing of the fourth round's database by path class
     - +0.034 (input to register)
     - 0
     - +0.051
     - not run
     - not run
     - not run
   * - release-1.8
     - as release-1.5; antenna diodes beside every hard pin from 0832d1f
       (diode stage after the clock trees); empty build folder
     - whole flow; SIGNOFF PASS at 3497997
     - +0.109 (sign-off)
     - 0
     - +0.043 (fast, sign-off)
     - 0
     - 0 markers with fill; strict antenna deck 0 over 220, 18 at 201.0
       and 201.3 on two gates
     - 1,666,499 (sign-off)

Slack after the clock tree is at both corners; hold there is the worst of
both. Records: :doc:`first-synthesis`, :doc:`placement-16`,
:doc:`placement-links`, :doc:`routing-channel`, :doc:`clock-tree`,
:doc:`first-pass`, :doc:`signoff-decap`, :doc:`routed-pass`,
:doc:`routed-signoff`, :doc:`rtl-check`, :doc:`closure-preroute`, :doc:`fill`,
:doc:`closure-routed`, :doc:`eco-round3`, :doc:`release-1.1`,
:doc:`final-stage-fixes`, :doc:`release-1.2`, :doc:`eco-capture-trial`, :doc:`release-1.3`, :doc:`release-1.4`,
:doc:`rtl-faults`, :doc:`release-1.5`, :doc:`release-1.6`, :doc:`path-classes`,
:doc:`release-1.7`, :doc:`release-1.8`.

Closure run, routed and signed
==============================

We ran ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` at commit
dc09743 on the build folder of the runs before routing
(runs/closure-preroute.rst), whose stages up to global route matched that
commit's content stamps. Decap, the detailed route, the routed ECO, the
final database, the GDS with fill, the views and the whole sign-off ran in
that command. The machine was new, so nothing came from an earlier session.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - minutes
   * - synthesis, floorplan, scan, grid
     - 10
     - 3
   * - placement with repair, spares, scan stitching
     - 10
     - 9
   * - clock trees with hold repair
     - 10
     - 3
   * - global route with repair and diodes
     - 10
     - 6
   * - decap
     - 13
     - 5
   * - detailed route
     - 13
     - 32
   * - routed ECO: extraction, repair, incremental route, two antenna rounds, extraction
     - 12
     - 33
   * - final database, GDS, fill
     - 12
     - 4
   * - views with their read-back and timing reports
     - 12
     - 9

From synthesis to the filled GDS the flow takes about 1 hour 40 minutes;
the sign-off follows.

Detailed route
--------------

The router converged in 32 minutes with no violation (94.8 minutes and 10
shorts on the last routed block)::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 6950827 um.

It left 49 antenna nets for the ECO. The routed block's extraction at the
sign-off's slow corner read -1.393 ns (TNS -11.4 ns) against -0.041 ns at
global route. The worst path ran through one net that the router had made
long: ``u_context_cache/_17568_/Y`` drove 0.314 pF extracted against
0.056 pF estimated, 3.6 ns of the path.

Placement-estimated wire capacitance against the extraction, by net length
(``make calibrate-rc``):

.. list-table::
   :header-rows: 1

   * - length (um)
     - nets
     - extracted / estimated
   * - 0 to 200
     - 87,058
     - 1.04 to 1.07
   * - 200 to 1,000
     - 6,534
     - 1.18 to 1.19
   * - over 1,000
     - 434
     - 1.18

Short nets match; long nets carry 18% more than placement estimates, and
single nets that the router detours carry several times their estimate.
Those are found only on the extraction, so the routed ECO repairs them.

The sign-off extracts with the same rules and 20 ohm vias and scales the
capacitance by 1.12 at every corner: its SPEF has the capacitance of the
flow's slow SPEF and the resistance of the flow's typical one. The flow's
slow corner is therefore 12% pessimistic in resistance and otherwise the
same, which the setup figures bear out (-0.891 ns in the flow, -0.875 ns
at sign-off).

Routed ECO
----------

The ECO kept every routed wire and routed only the changed nets. The
router read the kept wires back without DRT-1010, now that the SRAM pins
lie on the tracks.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - repair before the route
     - 94 diodes; repair_design 34 buffers and 21 resized cells; setup 43
       resized cells and 15 pin swaps; 157 hold buffers
   * - nets routed again
     - 639 (585 by the repair, the rest in two antenna rounds)
   * - route
     - 29.2 minutes with both antenna rounds, 0 violations, 0 antenna nets
   * - setup, slow (the ECO's extraction)
     - -1.393 ns before, -0.891 ns after (TNS -19.3 ns)
   * - hold, fast (the ECO's extraction)
     - -0.114 ns before, +0.034 ns after

Setup after the ECO is worse on other paths than the ECO's own estimate
(-0.21 ns), because it repaired with placement estimates on the nets it
had just changed. The worst path after it runs from
``u_release/head_pointer[1]`` through a buf_1 that repair_design added for
fanout and that drives 0.270 pF (1.3 ns). A second ECO round on the
ECO's output, run by hand in a scratch folder with the same script, is
recorded below.

Sign-off
--------

The sign-off ended with ``SIGNOFF FAIL``, 21 checks passed::

    SIGNOFF FAIL aswan_rohcd (not signed off): 21 passed; failed: rtl, routing,
    antenna, drc, clocks; open: lvs, slack, electrical

rtl, antenna and clocks failed only on open-list rows under which nothing
failed any more, and routing also on three such rows; those rows are
removed. What the run found:

.. list-table::
   :header-rows: 1

   * - check
     - last routed block (routed-signoff)
     - this run
   * - rtl
     - 13 outputs, 4,364 registers differ
     - pass (177 of 40,790 points on random cycles)
   * - routing
     - 19,285 minimum area, 8 spacing, 6 shorts
     - one VDD to VSS short at the feed pad at (1075.455, 22.000) um
   * - antenna
     - 46 nets
     - pass
   * - setup, slow
     - -0.729 ns, 215 endpoints
     - -0.875 ns, 60 endpoints
   * - hold
     - -0.010 ns func, -0.277 ns shift
     - func and mbist pass; shift -0.062 ns on 12 endpoints
   * - clock-pin slew, typical
     - 6 pins at 497 ps
     - pass
   * - electrical, slow
     - 410 slew, 205 capacitance
     - 115 slew, 105 capacitance
   * - IR drop
     - 0.81% on Metal5 sources
     - 1.07% VDD, 1.03% VSS on the TopMetal1 feed pads
   * - DRC
     - 91,614 markers
     - 3: AFil.g (Activ 34.78%), M1.j (Metal1 32.70%), M1Fil.h (one window)
   * - LVS
     - the 6 shorts
     - the feed-pad short only

The own checks beside it: scan chains, scan flush, the four-state run and
the utilization check pass with their seen-to-fail cases. The strict
antenna deck found 12 markers above 220; the decap check found no decap
cells, because the ECO's antenna rounds removed them with the fillers and
put back fill cells only; and the spares check's seen-to-fail case did not
fail, since with one group removed every cell is still within 131.4 um of
a group. The current-density check found 2 Metal1 segments at 72.4%.

The short comes from the grid pins: pdngen draws a pin along every strap,
and by placement the pin of a VSS strap that pdn.tcl cuts short beside the
VDD feed pad spans the whole height again, so it touches the pad.

Own checks that did not run in the command
------------------------------------------

While the sign-off ran, an edit of flow/pdn.tcl in the working tree
(tried and taken back) changed the grid stage's content stamp, and the own
checks that run through make (from ``floorplan-check`` on) started to
rebuild the stages from the grid. That rebuild was stopped before it
reached the routed database; the databases of the run (``8_1_routed``,
``8_2_eco``, ``final``) and the views are the run's own, but the stages
from ``4_pdn`` to ``7_3_decap`` in the build folder were rebuilt from the
edited script. So ``floorplan-check``, ``floorplan-check-fails``,
``current-density``, ``current-density-fails``, ``views-readback-fails``
and ``views-ir`` have no result from ``make signoff``. They were run by hand
on the run's final database instead, with the same scripts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check, final database
     - pass
   * - floorplan check, moved pin and macro
     - fails, as it must
   * - current density, the sign-off's IR run
     - fail: Metal1 72.4% on 2 segments at (993.05, 423.36) um; Via1 to
       Via4 6.4%, Metal4 15.7%, Metal5 47.1%, TopVia1 28.3%, TopMetal1 28.6%
   * - current density, the bad case
     - fails, as it must
   * - views read-back seen-to-fail cases, IR reports beside the views
     - not run

Second ECO round, by hand
-------------------------

The same ECO script ran once more on the run's ``8_2_eco.odb`` with its
extraction, in a scratch folder at 3 threads (``FLOW_SPEF`` pointing at
``8_2_eco_rc``), and ``flow/extract.tcl`` judged the result:

.. list-table::
   :header-rows: 1

   * - figure
     - after round 1
     - after round 2
   * - setup, slow (flow's extraction)
     - -0.891 ns, TNS -19.3 ns
     - -0.221 ns, TNS -2.67 ns
   * - hold, fast
     - +0.034 ns
     - +0.052 ns
   * - nets routed again
     - 639
     - 68, no routing violation, no antenna net

This round is now a stage of the flow (``8_3_eco``), after release 1.0,
and has not run through ``make signoff``.

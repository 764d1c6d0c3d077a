Routed sign-off
===============

We ran ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a clean clone
at commit 47a7583 (frozen RTL of 38abc11). The stages up to the detailed
route (``8_1_routed.odb``) came from the same clone's routed pass, whose
content stamps they matched, so the run started at the routed ECO. It went
on to the final database, the GDS with fill, the views and the whole
sign-off, and ended with ``SIGNOFF FAIL``: 21 checks passed, and rtl,
routing, antenna, drc, lvs, slack, clocks and electrical failed.

Routed ECO
----------

The ECO destroys every signal and clock wire and routes the block again
from the guides (commit 5e9f755). Two earlier forms stopped. Keeping the
wires of untouched nets gave DRT-1010 on nets whose segments end on an
off-grid pin with an extension of 0, and keeping all wires but those gave
308,798 violations at 30% of the first pass. A trial on the ECO's own
output, with the 3,387 nets that have such an end destroyed, repeated that
count (308,250 at 30%), so the router does not work from kept wires here.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - repair before the route
     - 122 diodes, 47 cells resized, 21 pin swaps, 63 hold buffers
   * - nets routed again
     - 96,186 (284 changed)
   * - detailed route
     - 44,513 violations after pass 0, 934 after pass 3, 6 after the last, 88.9 minutes at 12 threads
   * - antenna nets after the route
     - 46
   * - setup, slow (ECO's nominal extraction)
     - -0.341 ns, TNS -0.872 ns
   * - hold, fast (same)
     - -0.012 ns

KLayout's DEF reader joined 24 Metal2 paths at SRAM pins whose last steps
are shorter than half their width, and the stream step now accepts that
warning (commit 47a7583). Fill covered Metal2 with 6.98% of the die,
Metal4 15.9%, TopMetal1 26.2% and TopMetal2 42.7%.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, placement, structure, coverage, grid, crossings, equiv, parasitics, corners, exceptions, constrained, sdc, power, macros, mutants, ir, gatesim, goals
     - pass
   * - power
     - 123.0 mW on the workload (clock 59.5 mW)
   * - ir
     - 0.81% (9.72 mV), limit 2%
   * - rtl
     - 13 outputs, 4,364 registers and 953 macro inputs differ from the RTL, 757 RTL registers without a partner
   * - routing
     - 19,285 minimum-area misses on Metal2 to Metal4, 8 Metal2 spacing misses, 6 shorts to VDD and VSS
   * - antenna
     - 46 nets, worst ratio 297 against 200
   * - drc (6,936 s)
     - 91,614 markers: minimum area on Metal2 to Metal4, 3 Metal2 spacing, and Metal2 to Metal5 under the global density of 35% and 25% in 2 to 16 windows of 800 um
   * - lvs
     - only the router's shorts (VDD and VSS with 5 signal nets), no open
   * - slack, func and mbist
     - setup -0.729 ns at slow (215 endpoints), hold -0.010 ns at fast (2 endpoints)
   * - slack, shift
     - reset recovery -1.799 ns (5,717 endpoints), hold -1.832 ns on the fabric-to-core crossings
   * - clocks
     - 6 register clock pins at 497 ps against 150 ps at typical
   * - electrical
     - 410 pins over the slew limit (worst 5.4 ns) and 205 over capacitance at slow

The router's checker and the kit's deck both report the minimum-area
misses. The sign-off says why: no wire had a patch, since
``extract_parasitics`` drops them, and the ECO extracted before it wrote
its database. The ECO now writes first (commit 1931e1e). The density misses
are new with the routed block, because the fill script keeps off the
routed wires and adds too little on the lower layers.

The own checks beside the run gave: spares, scan chains and scan flush on
the final netlist, the four-state run and every seen-to-fail case pass.
The strict antenna deck found 402 markers on 84 gates, the current-density
check 8 Metal1 rail segments at 84.6% of the limit at y 449.82 um near
x 1,000 um, and the utilization check 58.97% and 91,193 placed cells.
The decap check found all 109,365 decap cells named as fillers, because
the ECO put them back with the fill cells. The floorplan check counted only
3,352 of 11,915 flops in the chains, since its trace stopped at the hold
buffers in scan links.

Changes after the run
---------------------

- Shift mode holds the resets inactive and bounds the clock crossings as
  the functional mode does (commit 9e467f2). With the same database,
  ``signoff run --only slack,sdc,exceptions,constrained,clocks`` then
  passed the recovery and crossing items. Hold in shift still misses by
  0.206 to 0.277 ns from ``scan_in[30]`` to ``u_ingress/pb_write_data[97]``,
  which sits behind the clock leaf with 497 ps edges.
- The ECO runs repair_design before the timing repair, with a hold margin
  of 0.06 ns, and puts decap back under its own name (commits 1931e1e and
  5006768). On the ECO's output, repair_design alone found 112 slew, 118
  capacitance and 22 fanout misses and inserted 52 buffers, with setup
  unchanged at -0.34 ns. No full ECO has run with these changes.
- The floorplan check traces scan links through buffers (commit 09e2be5). On the final database it counts 11,915 of 11,915 flops, and
  11,759 on a copy with one scan link cut, where it fails.

Not run: a second ECO round, so the antenna, short, hold and electrical
misses above stand as listed in signoff/pending.

Closure before routing
======================

These runs rebuilt the block from synthesis to global route on an empty
build folder, at 8 to 10 threads, after the changes that the routed
sign-off (runs/routed-signoff.rst) asked for. Each was judged at the clock
tree or at global route, and only the last went on to the detailed route.
The whole flow from synthesis to global route now takes about 25 minutes.

Synthesis and floorplan
-----------------------

Synthesis keeps every state register in its RTL encoding
(runs/rtl-check.rst), which gives 79,238 cells. The outline is frozen at
2744.16 x 1829.52 um with the 366.66 um keep-out, as the lock's die-area
goal holds it, and the floorplan reports the starting utilization instead
of sizing the die::

    Outline 2744.16 x 1829.52 um, keep-out 366.66 um, cells 1151705 um2,
    macros 1349285 um2, starting utilization 52.86%

Every macro is lowered until the centres of its pins (0.26 um Metal2
squares on its bottom edge, or its top edge when mirrored) lie on the
0.42 um horizontal track grid: packet row at y 546.29 um, pins at 546.42 um,
where the routed block had them at 546.79 um. The ports already sat on
their tracks.

Power grid
----------

Every feed point got a 12 um TopMetal1 pad of its own net over its Metal5
bar, with 130 to 169 TopVia1 cuts, and the IR sources moved onto the pads.

The stacks under the straps were all there: a count on the grid database
found every crossing of a TopMetal1 strap with a Metal1 rail of its net
stacked (4,015 for VDD, 4,192 for VSS at 100 um). A power-grid run with
OpenROAD's default activity on the clock-tree database put the highest
Metal1 segment currents on one rail under the decoder's CRC trees, so the
rail current comes from dense, busy logic between stacks 100 um apart, not
from missing stacks. The straps moved to 75 um per net. At 10 um width the
stacks then closed so many vertical tracks that global route detoured long
nets by 4.6 times their bounding box (a 517 um net routed over 2,398 um)
and estimated -7.1 ns before repair. At 4 um width the stacks cover 11% of
the core:

.. list-table::
   :header-rows: 1

   * - grid
     - worst Metal1 segment, default activity
     - global route wire length
     - setup at global route, before / after repair
   * - 10 um straps, 100 um per net
     - 0.628 mA (280 mW)
     - 9.13 m (with the moved tree buffers below)
     - -3.17 ns / not finished
   * - 10 um straps, 75 um per net
     - not run
     - 9.25 m
     - -7.08 ns / -5.93 ns (with 0.2 ns margin)
   * - 4 um straps, 75 um per net
     - 0.436 mA (261 mW)
     - 8.77 m
     - -0.81 ns / -0.02 ns (with 0.2 ns margin)

The default activity gives more than twice the workload power, so these
currents are relative. The sign-off's IR run at the workload judges the
grid.

Parasitics and margins
----------------------

Estimates before routing now scale the platform's layer RC by 1.12 at the
slow corner and 0.88 at the fast corner, as the sign-off's extraction does.
Placement repairs setup to a margin of 0.3 ns, the clock-tree stage to
0.3 ns and global route to 0.2 ns. Hold is repaired at the clock tree with a
margin of 0.06 ns.

Placement repair once strung 17 single-fanout rebuffer cells (2 ns) into a
decoder path, which read -1.47 ns after the clock tree. Chains of three or
more are now removed after placement repair and setup is repaired again
without buffering. The same removal inside the global-route session
stopped with signal 11 in ``GlobalRouter::removeNet``, so it runs at
placement only.

Clock trees
-----------

A first try moved every tree buffer more than 60 um from the middle of its
sinks there (450 of 2,487). ``repair_clock_nets`` then crashed (signal 11
in ``RepairDesign::repairDriver``), and at global route the moved buffers'
input nets reached 0.5 pF and added up to 1.9 ns of launch latency. Only
leaf buffers move now (one of 1,812 was more than 100 um away).

``flow/clock_report.tcl`` (``make clock-report``) gives latency, skew and
the clock-pin slew of each tree, one corner a session. On the clock-tree
database it showed the SRAM clock pins at up to 719 ps at typical, since
they hung on a branch net, and registers hung on level-5 and level-8 nets
at up to 686 ps. A buf_8 beside each macro's clock pins and one among each
such group of registers (58 to 66 buffers) brought the slowest clock-pin
edge to 56 ps at typical. On the global-route database:

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - latency, slow (ns)
     - slowest clock pin, typical (ps)
   * - core_clk
     - 10,634
     - 2.70 to 3.98
     - 55
   * - core_clk, SRAM clock pins
     - 22
     - 2.70 to 3.30
     - 55
   * - fabric_clk
     - 89
     - 0.77 to 0.87
     - 33
   * - BIST clock gate
     - 1,192
     - 2.81 to 3.49
     - 43

The spread of each tree includes the 5% derates, early and late, on its
whole latency.

Global route
------------

With 4 um straps and 50 congestion rounds the global router left no
overflow (Metal2 44%, Metal3 51%, Metal4 14%, Metal5 23% used). Setup at
the slow corner read -0.041 ns after repair (TNS -0.06 ns) and hold at the
fast corner -0.277 ns (TNS -12.5 ns) on AXI read-data registers, whose
capture clock grew with the global-route parasitics. Hold is left to the
routed ECO, which repairs it on the extraction; on the last routed block a
hold repair here ran over 15 minutes without one pass.

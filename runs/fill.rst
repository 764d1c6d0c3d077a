Fill on the routed block
========================

The routed block's last sign-off run failed the kit's density rules on
Metal2 to Metal5: the global density was under 35% (M2.j to M5.j) and 2 to
16 windows of 800 um per layer were under 25% (M2Fil.h to M5Fil.h). The fill
script laid fixed boxes (3.0 x 1.6 um on Metal2) on one raster and kept a
box only where it fitted whole, 0.6 um clear of every wire. Between routed
wires almost no box fits, so fill covered only 7% of the die on Metal2.

Fill now
--------

``scripts/fill.py`` fills each metal layer in tiles of about 100 um with
KLayout's ``fill_region``. Spaces and widths are those of the kit's filler
rules. Metal fill keeps 0.42 um from Metal(n) and from other fill and 1 um
from TRANS, and is 1 to 5 um wide. Top metal fill keeps 3 um and is 5 to
10 um wide. The passes are:

- A first pass lays one pattern of 3.6 um squares at a 4.8 um pitch over the
  die, 56% where nothing is drawn. The tiles are whole multiples of its
  pitch, so no square is lost at a tile edge.
- On Metal1 to Metal3, what the pattern leaves beside the wires is cut into
  pieces of up to 5 x 5 um, each opened to the 1 um minimum width.
- On Metal4 and Metal5, which have fewer wires, the rest is filled with
  narrower boxes long in the routing direction (2.0 x 5.0, 1.2 x 5.0, 1.0 x
  2.4 and 1.0 x 1.0 um). Pieces there would take Metal5 close to its global
  maximum of 60%.
- TopMetal1 and TopMetal2 keep their 5 x 10 um boxes, with two passes of 10
  x 5 and 5 x 5 um beside the straps. TopMetal2 fill stays 60 um clear of
  the north and south edges, and no layer is filled in the keep-out.

KLayout picks its own pattern origin for each polygon after the first pass,
and those boxes are snapped to the 5 nm grid. Two boxes or pieces that end
up closer than the fill space, where the opening parted a narrow neck, are
both dropped. Activ and GatPoly fill is unchanged. The output is the same
with one or two threads, shape for shape and in the same order.

Test layouts
------------

No routed database existed during this work, so the fill was tried on the
placed database of the current floorplan (``6_2_stitched.odb``), written to
DEF and streamed as ``make gds`` does. Two copies had random wires added on
the routing tracks of Metal2 to Metal5 outside the macros and the keep-out:

.. list-table::
   :header-rows: 1

   * - layout
     - track use, Metal2 / 3 / 4 / 5
     - wires, % of the die
   * - routed-like
     - 30 / 30 / 15 / 12%
     - 8.7 / 9.9 / 4.3 / 4.0
   * - dense
     - 50 / 50 / 30 / 30%
     - 14.5 / 16.6 / 8.7 / 10.0

The routed-like wires add up to about 6.7 m, near the routed block's 7.08 m
of signal wire. They are denser where they lie, though: the old fill covered
0.7% of the die on Metal2 and 5.7% on Metal4 here, against 7.0% and 15.9% on
the routed block.

Results
-------

The kit's density deck (``density.drc``, one thread) gave these figures on
the routed-like layout, with the old script and with the new one (commit
31ca7ea). The worst window is the lowest of the deck's 800 um windows,
summed on the deck's grid by a short KLayout script in the build folder,
which gives the deck's global figures to the last digit:

.. list-table::
   :header-rows: 1

   * - layer
     - global, old fill
     - global, new fill
     - worst window, old
     - worst window, new
     - windows under 25%, old / new
   * - Metal1
     - 32.04%
     - 44.32%
     - 23.3%
     - 36.0%
     - 1 / 0
   * - Metal2
     - 19.96%
     - 36.52%
     - 11.1%
     - 29.8%
     - 22 / 0
   * - Metal3
     - 21.62%
     - 37.22%
     - 11.9%
     - 29.5%
     - 21 / 0
   * - Metal4
     - 23.27%
     - 42.78%
     - 11.8%
     - 33.6%
     - 16 / 0
   * - Metal5
     - 23.85%
     - 51.21%
     - 14.3%
     - 36.3%
     - 16 / 0
   * - TopMetal1
     - 46.26%
     - 46.54%
     - 40.5%
     - 41.3%
     - 0 / 0
   * - TopMetal2
     - 42.66%
     - 42.83%
     - 35.1%
     - 35.0%
     - 0 / 0

Every worst window of the new fill is the one over the keep-out. The highest
window is 57.7% on Metal5, under the 75% of MFil.k. Activ (30.7%, AFil.g and
AFil.g2) and GatPoly (10.2%, GFil.g) fail on both, because the placed layout
has no decap and fill cells yet. Their fill has not changed, and they pass
on the decap-stage copy below.

A later run of the flow reached its decap stage (``7_3_decap.odb``, with
decap and fill cells in the rows and a new grid) before this record was
written. The same random wires were added to it as to the routed-like
layout. On that copy the new fill took 111 s with one thread, and the kit's
density deck found no marker at all. With the old script it found the same
failures as on the routed-like layout (M2.j to M5.j, and 22, 21, 16 and 16
windows under 25%):

.. list-table::
   :header-rows: 1

   * - layer
     - global, old fill
     - global, new fill
   * - Activ
     - 38.23%
     - 38.23%
   * - GatPoly
     - 21.33%
     - 21.33%
   * - Metal1
     - 40.14%
     - 41.32%
   * - Metal2
     - 19.78%
     - 36.57%
   * - Metal3
     - 21.53%
     - 37.35%
   * - Metal4
     - 23.22%
     - 42.90%
   * - Metal5
     - 23.72%
     - 51.16%
   * - TopMetal1
     - 37.93%
     - 37.97%
   * - TopMetal2
     - 42.65%
     - 42.82%

On the dense layout the new fill leaves Metal2 at 29.68% and Metal3 at
31.96% (M2.j and M3.j fail, and the keep-out window is at 22.0% and 23.4%),
with Metal4 at 35.16% and Metal5 at 43.33%. So little room is left between
wires that tracks 50% full cannot reach 35% with fill alone.

Rule checks on the routed-like fill:

- The kit's main deck, tables metalnfiller, topmetal1filler and
  topmetal2filler (MFil.c, MFil.a2, TM1Fil.c, TM1Fil.a1, TM2Fil.c,
  TM2Fil.a1): no marker, 371 s. The same tables with activfiller and
  gatpolyfiller on the version before the grid snap: no marker, 1,473 s.
- The kit's main and extra rules (``run_drc.py`` without density) on a
  150 um clip at (900, 1000) um, west of a context macro. A first run found
  off-grid filler and one M4Fil.b and one M5Fil.b marker, which led to the
  snapping and to dropping close boxes. After that, every filler marker
  (M1Fil.a1 to M5Fil.a1, TM1Fil.a, TM2Fil.a) lies on the clip's cut edge.
  The other markers inside come from the random wires (off-grid ends, M2.b,
  M4.b, M5.b and M5.e) and from wells of the placed cells without fill cells
  (NW.b, pSD.b).

Fill takes 120 s with two threads and 181 s with one on the routed-like
layout, against 92 s for the old script.

Not run
-------

- The routed block itself. ``8_1_routed.odb`` did not exist before this
  record was written. Its global and window figures are the ones that
  decide.
- The whole kit deck, and the extra rules beyond the one clip.
- The filler rule tables and the clip run on the decap-stage copy.
- LVS with the new fill.

Release 1.8 run
===============

Release 1.8 is the block built again from synthesis with antenna diodes
beside its hard pins. An antenna ratio measured on the release 1.7 GDS with
the metal and gates inside the SRAM macros read 220 on Metal4 against the
technology LEF's limit of 200, at ``A_BIST_ADDR[0]`` of ``u_desc_sram``
(net ``u_desc_sram/net47865``). ``check_antennas`` sees neither the
macros' own metal nor their gates, so the flow's repair and the sign-off's
antenna check passed that net, and the own strict antenna deck let it stand
under its allowance of 220.

Change
------

- 4a7da15, 28c1ab5 and 0832d1f: a stage after the clock trees
  (``flow/diodes.tcl``, ``7_1_diodes.odb``) puts an ``sg13g2_antennanp``
  beside each hard pin before routing: each SRAM input with a net, each
  standard-cell input on an SRAM input net, each standard-cell input that
  an SRAM output drives, each input port (clocks included) and each
  standard-cell input on an input port's net. An SRAM pin's diode goes past
  the macro's 20 um halo on the side of the pin; the others go at their
  pin, and legalization moves each to the nearest free site. The global
  route stage, the four ECO rounds and the later capture give a diode to
  each hard pin that their buffers leave with no diode on its net within
  70 um (``flow/hard_diodes.tcl``).
- ``scripts/check_hard_diodes.py`` judges every hard pin for a diode on
  its net within 80 um, as the own check ``hard-diodes-check`` of the
  sign-off. ``hard-diodes-check-fails`` runs it on the stitched database,
  which is from before the diodes, and requires a FAIL line for each of
  the five classes; it runs in CI and among the own checks.
- The own strict antenna check now prints each marker that it lets stand
  at or below its allowance of 220, with its ratio and place.

Run
---

The build folder was empty. ``make cts NUM_CORES=12`` at 1639829 (release
1.7's flow) built synthesis to the clock trees from 04:28 to 04:43 UTC, and
``make gds views NUM_CORES=12`` at 0832d1f built the diode stage and
everything after it, from 04:48 to 07:25 UTC; no input of the earlier
stages differs between the two commits. A CI run at 3 threads ran beside
the first 23 minutes of the second.

.. list-table::
   :header-rows: 1

   * - stage
     - database written (UTC)
   * - synthesis, floorplan, scan, grid
     - 04:30
   * - placement with repair, spares, scan stitching
     - 04:40
   * - clock trees
     - 04:43
   * - diodes (18 s)
     - 04:48
   * - global route with repair and diodes, decap
     - 04:59
   * - detailed route (27.9 minutes, no violation)
     - 05:27
   * - ECO round 1
     - 06:10
   * - ECO round 2
     - 06:32
   * - ECO round 3 (electrical)
     - 06:45
   * - later capture
     - 06:58
   * - ECO round 4 (electrical)
     - 07:13
   * - final database, GDS with fill
     - 07:15
   * - views
     - 07:25

Hard-pin diodes by stage, as each stage's log gives them:

.. list-table::
   :header-rows: 1

   * - stage
     - SRAM inputs
     - cells on SRAM input nets
     - cells that SRAM outputs drive
     - input ports
     - cells on input ports' nets
   * - diodes
     - 2,734
     - 384
     - 1,050
     - 285
     - 275
   * - global route
     - 41
     - 7
     - 25
     - 0
     - 0
   * - ECO round 1
     - 67
     - 0
     - 40
     - 0
     - 17
   * - ECO round 2
     - 40
     - 0
     - 9
     - 0
     - 1
   * - ECO round 3
     - 3
     - 0
     - 1
     - 0
     - 0
   * - later capture, ECO round 4
     - 0
     - 0
     - 0
     - 0
     - 0

The final database holds 4,979 hard-pin diodes and 335 other antenna
diodes (``repair_antennas`` and the SRAM Metal2 screen of the rounds).
After the diode stage's legalization the farthest diode stood 69.2 um from
its pin (an SRAM input; 26.4 um on average over the 4,728). In the final
database ``make hard-diodes-check`` passes every class: 2,734 SRAM inputs
within 69.7 um, 330 cells on SRAM input nets within 64.3 um, 997 cells that
SRAM outputs drive within 63.2 um, 285 input ports within 46.7 um and 275
cells on input ports' nets within 27.8 um.

Setup is at the slow corner and hold at the fast corner, in ``func``, as
the flow's own timing of each stage's extraction gives it.

.. list-table::
   :header-rows: 1

   * - database
     - setup (ns)
     - TNS (ns)
     - hold (ns)
     - nets routed again
     - hold buffers
   * - routed
     - -1.386
     - -26.11
     - -0.071
     - all
     -
   * - ECO round 1
     - -0.867
     - -12.86
     - +0.036
     - 960
     - 89
   * - ECO round 2
     - -0.574
     - -5.39
     - +0.056
     - 206
     - 7
   * - ECO round 3
     - -0.473
     - -3.89
     - +0.056
     - 11
     - 0
   * - later capture
     - +0.087
     - 0
     - +0.056
     - 95
     - 6
   * - ECO round 4
     - +0.087
     - 0
     - +0.056
     - 2
     - 0

Every route ended with 0 violations, and every ECO round and the later
capture with 0 antenna nets (49 after the detailed route, which the first
round repaired). The later capture built no fanout tree again (release 1.7
rebuilt one of 50 buffers) and added 75 clock buffers.

Sign-off
--------

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` at 3497997 on the same
build folder, from 07:25 to 08:22 UTC with nothing else running, passed::

    SIGNOFF PASS aswan_rohcd: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.8
   * - setup, slow (ns)
     - +0.019 (``m_axi_rvalid`` into ``r_data[0][38]``)
     - +0.109 (``u_decoder/u_queue/head[0]`` into
       ``u_ir_parser/changed``)
   * - hold, fast (ns)
     - +0.041
     - +0.043 (``u_ingress`` ``pb_write_cell[4]`` into the address of
       packet-data SRAM 7)
   * - port registers' clock, ``func``, slow (ns)
     - 0.258
     - 0.222 (0.5 allowed)
   * - port registers' clock, ``shift``, slow (ns)
     - 0.402
     - 0.410 (1.5 allowed)
   * - cell area (um2)
     - 1,641,303
     - 1,666,499
   * - placed instances
     - 100,350
     - 105,435
   * - power at the workload (mW)
     - 124.26
     - 124.37
   * - IR drop, VDD and VSS
     - 1.18% and 1.03%
     - 1.18% and 1.03%
   * - grid current density, Metal1
     - 64.1%
     - 67.9% (70% allowed)
   * - DRC with fill, LVS
     - 0 markers, 13 items
     - 0 markers, 13 items
   * - strict antenna deck
     - 0 markers over 220, 56 at or below
     - 0 markers over 220, 18 at or below

The DRC took 52 minutes of the 57. Every own check and its seen-to-fail
case passed, ``hard-diodes-check`` and ``hard-diodes-check-fails`` among
them. The mutant check proved mutant 29 equivalent this time and left 0,
16, 103 and 105. The timed endpoints rose from 87,912 to 88,050 and the
endpoints under an exception from 808 to 1,084; the run did not trace
which endpoints these are.

Strict antenna deck
-------------------

The deck reads the filled GDS, which holds the SRAMs' layout, so it
counts the macros' own metal and gates, and it counts a driver or diode
only from the metal that joins it. It found 0 markers over 220 and 18 at
or below: two gates, each judged on Metal3 and marked again with the same
cumulative ratio on Metal4 to TopMetal2.

.. list-table::
   :header-rows: 1

   * - ratio
     - place (um)
     - cell there
   * - 201.3
     - 1214.7 to 1215.8, 1214.1 to 1216.6
     - ``u_decoder/u_queue/_10641_`` (``sg13g2_mux2_1``; inputs on
       ``update[157]``, ``u_decoder/job_line[125]`` and
       ``u_decoder/u_queue/net39523``)
   * - 201.0
     - 2316.3 to 2317.4, 922.9 to 925.4
     - the scan flop ``u_release/skid_data[63]`` (``sg13g2_sdfrbpq_1``;
       its scan data is ``bist_addr[58]``, which carries four diodes of
       ``repair_antennas`` about 450 um away)

No input of either cell is on a hard pin's net, and the place names the
cell, not which of its gates. Both are over the technology LEF's limit of
200 by 1.0 and 1.3 and stand under the own check's allowance of 220; the
flow's ``check_antennas`` passes them. No marker lies on an SRAM pin's net
or a port's net. A diode beside each, added by an ECO on the routed
database, would need another route and sign-off, which this run did not
do; the two stay open.

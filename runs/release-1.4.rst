Release 1.4 run
===============

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran in a clean clone of
commit 4261472 with an empty build folder, from synthesis on, without a
restart of the flow (22:40 UTC). At 22:47, well before the ECO rounds, the
clone was moved to commit b930985, which adds the SRAM antenna screen to
``flow/eco.tcl`` and changes no stage before the ECO; and before the final
stage to 105d398, which changes only documents and ``signoff/pending``
(the setup row removed once the third round read +0.152 ns). The flow's
databases are therefore those of a clean run of b930985.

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
     - 2
   * - placement with repair, spares, scan stitching
     - 12
     - 10
   * - clock trees with hold repair
     - 12
     - 3.5
   * - global route with repair and diodes, decap
     - 12
     - 6
   * - detailed route (34.0 minutes of routing, no violation)
     - 12
     - 34.5
   * - ECO round 1 with the extractions before and after it
     - 12
     - 50
   * - ECO round 2 with its extraction
     - 12
     - 32
   * - ECO round 3 (electrical and hold only) with its extraction
     - 12
     - 18.5
   * - final database, GDS with fill, views with their read-back
     - 12
     - 15

Synthesis to the filled GDS and views took 2 hours 52 minutes (2 hours 37
minutes to the last ECO round), against 3 hours 58 minutes in release
1.3: the rounds routed 1,064, 171 and 19 nets again (1,185, 205 and 30).
The databases up to the routed block are release 1.2's and 1.3's again
(-1.173 ns of setup and -0.192 ns of hold on the routed block's
extraction).

ECO rounds
----------

Slack is the flow's own timing of each round's extraction at the slow
corner (resistance and capacitance at 1.12 of nominal, as the sign-off's);
hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - round 1
     - round 2
     - round 3
   * - antenna diodes from the SRAM antenna screen
     - 3 (``place39129/A``, ``place39154/A``, ``place39174/A``)
     - 0
     - 0
   * - buffers at pins over or within 5% of a limit
     - 232
     - 23
     - 4
   * - clock buffers at collar registers (later capture)
     - 4
     - 20
     - 1
   * - buffers beside slow drivers on failing paths
     - 12
     - 26
     - 4
   * - hold buffers
     - 166
     - 9
     - 1
   * - nets routed again, route minutes, violations, antenna nets after
     - 1,064, 41.3, 0, 0
     - 171, 26.2, 0, 0
     - 19, 13.7, 0, 0
   * - setup, slow, after the round
     - -0.640 ns, TNS -8.43 ns
     - +0.024 ns
     - +0.152 ns
   * - hold, fast, after the round
     - +0.044 ns
     - +0.049 ns
     - +0.051 ns

With the delay cells barred from the rounds' design and setup repair as
well as ``buf_1`` and ``buf_2`` (commit 4925561), the first round ended at
-0.640 ns (-4.913 ns in release 1.3, -2.164 ns in release 1.2); its worst
paths were SRAM reads into ``u_context_cache/u_mem_if/r_data``, which the
second round's clock buffers at the capturing registers took back. The
final database holds no delay cell as a fanout buffer (22 in release
1.3). The second round's worst path was
``u_decoder/ip_operand_q[5]`` at +0.02 ns; after the third, the worst
were SRAM reads into memory-test collar registers at +0.15 ns.

The SRAM antenna screen read 436, 332 and 332 standard-cell pins on SRAM
input nets in the three rounds. In the first it named the three pins that
it names on the release 1.3 database, each got a diode beside it, and the
later rounds found none over 150.

What went wrong in the run
--------------------------

The clone was moved to b930985 while ``make`` ran, and that commit adds
``flow/antenna_sram_screen.py`` to the file list of the ECO's stamp. The
running ``make`` had written the stamp with the old list; the own checks'
``make`` calls, which read the new list, found the stamp changed and
started the ECO rounds again beside the sign-off (01:34 UTC, from the
``antenna-gds`` check). That session's first round gave the same figures
as the run's own (1,064 nets, -0.640 ns, +0.044 ns). With it and the DRC
decks beside it, the out-of-memory killer stopped the sign-off's own
process (15.2 GB) after 26 groups had reported; the extra rounds were
stopped by hand at 02:28 and the stamp and the first round's outputs were
given back their earlier times, so that no later ``make`` call rebuilt
them. The final database, GDS and views were not touched. The whole
sign-off was then run again alone on the same build folder
(``signoff run signoff/aswan_rohcd.toml -j 12 --record``, from 02:44),
with the strict antenna deck beside it, as ``make signoff`` runs it.

Sign-off
--------

The second, whole sign-off run (02:44 to 03:56 UTC, 72 minutes, DRC deck
4,279 s)::

    SIGNOFF PASS aswan_rohcd: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3
     - release 1.4
   * - setup, slow (func and mbist)
     - -0.244 ns, 8 endpoints
     - +0.145 ns (``g_packet_data[6]`` ``A_DOUT[7]`` to a collar register);
       57 of 57 timing items pass
   * - hold, fast (every mode)
     - +0.038 ns
     - +0.033 ns (``u_mbist/g_collar[8]``)
   * - slew, capacitance, fanout
     - pass, 28 of 28
     - pass, 28 of 28 (worst 0.562 ns against 0.5952 and 60.76 fF against
       64 at slow)
   * - static IR drop at the workload
     - 1.18% VDD, 1.02% VSS
     - 1.18% VDD (14.2 mV), 1.02% VSS (12.2 mV)
   * - DRC with fill, LVS, routing, RTL against the netlist
     - not judged, pass, pass, pass
     - pass (3, 13, 6 and 7 items; 0 markers, 0 router violations)
   * - goals
     - not judged
     - pass: die 5,020,500 um2 (at most 5,021,000), 8 hit cycles a packet,
       10 cycles of hit latency
   * - power at the workload
     - not written
     - 123.85 mW

The first, stopped sign-off run had passed the same 26 groups before it
was stopped (setup +0.145 ns there too).

Own checks
----------

The own checks of ``make signoff`` ran beside the first sign-off run;
``antenna-gds`` and ``spares-check`` were stopped with the extra ECO
rounds that their ``make`` calls had started, and were run again beside
and after the second run, as were ``current-density`` and ``views-ir``,
which read its output.

- Strict antenna deck: pass, 0 markers over 220 (24 at 256 in release
  1.3). ``place39129/A`` is clear. 30 markers at or below 220 stand on
  three nets: ratios 201.4 at (819, 1723) um, 202.2 at (1212, 1440) um and
  209.7 at (2357, 589) um.
- Current density: fails, Metal1 71.9% of the DC limit on the same VDD
  rail segment at (1024.99, 510.30) um (71.8% in release 1.3); every other
  layer and cut under 70%.
- IR view summary: pass. Spare reach: pass (worst 124.1 um).
- Every other own check and seen-to-fail case passed: utilization,
  decap, scan chain and flush, X check, floorplan, view read-back.

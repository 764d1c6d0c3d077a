Release 1.5 run
===============

The RTL with the ten fault mends (commit 0a7f1e0) was built from synthesis
in a clean clone with an empty build folder, ``make gds views
NUM_CORES=12`` (13:27 UTC). Three flow changes were made during the run,
each committed and pulled into the clone before the stage that it
changes, so that ``make`` rebuilt only from that stage on:

- f95af02: the first ECO round stopped at 14:42 because the SRAM antenna
  screen named a pin inside a hierarchical instance
  (``g_context_data[0].u_sram/place38621/A``), whose brackets the
  database keeps escaped. ``flow/eco.tcl`` now looks the pin up with the
  escapes, and the rounds ran from the routed database (14:52).
- d20b4ab and 515ec20: the later-capture stage (``flow/eco_skew.tcl``)
  after the three rounds, which left -0.495 ns of setup.
- 90a0d50: a fourth, electrical round after it, for the antenna nets and
  the hold that the stage left.

The stages before the ECO rounds are those of 0a7f1e0, and no stage input
changed between that commit and the sign-off's commit other than these.

Stage times
-----------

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
     - 13
   * - clock trees, global route, decap
     - 12
     - 15
   * - detailed route (41.1 minutes, no violation)
     - 12
     - 41
   * - ECO round 1, with the extractions (after the restart)
     - 12
     - 56
   * - ECO round 2 with its extraction
     - 12
     - 38
   * - ECO round 3 (electrical) with its extraction
     - 12
     - 22
   * - later capture with its extraction (second try)
     - 8
     - 29
   * - ECO round 4 (electrical) with its extraction
     - 12
     - 35
   * - final database, GDS with fill, views
     - 12
     - 17

Timing by stage
---------------

The flow's own timing of each extraction at the slow corner (resistance
and capacitance at 1.12 of nominal); hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - database
     - setup (ns)
     - TNS (ns)
     - hold (ns)
     - nets routed again
     - antenna nets after
   * - routed
     - -1.601
     - -43.13
     - -0.067
     - all
     - 58
   * - ECO round 1
     - -0.867
     - -31.83
     - +0.116
     - 866
     - 1
   * - ECO round 2
     - -0.621
     - -18.35
     - +0.118
     - 147
     - 0
   * - ECO round 3
     - -0.495
     - -16.67
     - +0.118
     - 19
     - 0
   * - later capture
     - +0.008
     - 0
     - -0.013
     - 597
     - 17
   * - ECO round 4
     - +0.005
     - 0
     - +0.051
     - 62
     - 0

Later capture
-------------

After three rounds two groups of registers still missed setup, 118
endpoints on the second round's extraction:

- the decoder's ``ip_operand_q`` bits (13 endpoints, down to -0.49 ns
  after the third round). Their path starts at the IR unit's octet
  registers, runs through the issue-time line mux and the IP-ID interval
  of ``u_wlsb_ipid``, and ends in the signed IP-ID step, about 8 ns of
  cells. The mend of the profile 0x0001 SN made the step signed, so the
  upper bits now wait for the sign. The paths that these registers launch
  keep 1.8 ns or more.
- the AXI read buffer's first entry in ``u_mem_if`` (105 endpoints from
  ``m_axi_rvalid``, down to -0.339 ns): the load select fans out through
  a chain of ten buffers that the repair had built. These are port
  registers, so their clock may move only within the window that the
  sign-off allows round the mean clock arrival.

Each such register got ``buf_1`` clock buffers of its own until it had
0.15 ns, its own paths kept 0.45 ns, and a port register stayed within
0.45 ns of the mean arrival (3.267 ns at the slow corner, midway between
early and late). The first try held port registers to 0.4 ns on their
late arrival and left six ``r_data[0]`` bits at up to -0.146 ns; it was
stopped before its route. The second added 466 buffers and 37 hold
buffers, and the worst register was ``r_data[0][123]`` at +0.099 ns on the
stage's own estimate, 0.346 ns above the mean. Its extraction read
+0.008 ns, with hold at -0.013 ns and 17 antenna nets, which the fourth
round took.

Sign-off
--------

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` on the same build
folder, at commit 4d30738 (documents only against 90a0d50), from 18:49
UTC::

    SIGNOFF FAIL aswan_rohcd (not signed off): 26 passed; failed: crossings,
    slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

- setup at the slow corner: +0.058 ns (func and mbist), 57 timing items of which the nine
  hold items fail.
- hold: -0.085 ns at fast, -0.065 ns at typical and -0.053 ns at slow,
  ``m_axi_rdata[28]`` (``[37]`` at slow) into ``u_mem_if``
  ``r_data[0]``, 13 endpoints at fast, in every mode. The flow's timing of
  the fourth round's extraction read +0.051 ns of hold, so its input hold
  from the ports does not match the sign-off's; the cause is not settled.
- clocks, port skew: 0.976 ns at slow and 0.642 ns at typical, at most
  0.5, ``r_data[0][108]`` clock at 4.225 ns against a mean of 3.25 ns,
  40 of 927 port registers over. The later capture estimated those
  registers at 3.717 ns at most, without the wires of its own clock
  buffers.
- crossings: 8 of 11 items. The power-on reset entry named the core
  synchronizer's last flop ``u_core_sync.stage2`` as the RTL does; the
  netlist calls it ``u_core_sync.q``. With the entry mended (0e1181a),
  ``signoff run --only crossings`` on the same build folder passed 11 of
  11 items.
- passed: bench (16), mutants (2; survivors 0, 16, 29, 103, 105),
  coverage, equiv, rtl, gatesim, structure, electrical (28), placement,
  routing, antenna, LVS (13), grid, power, macros, sdc, constrained,
  exceptions, corners, parasitics; IR drop 1.18% VDD and 1.04% VSS, DRC with fill (3 items, 0 markers), goals (die 5,020,500 um2, 8 hit cycles a packet, 10 cycles of hit latency); power at the workload 125.11 mW, 79,456 synthesized cells.

Own checks
----------

Every own check and its seen-to-fail case passed:
strict antenna deck 0 markers over 220 (56 at or below), utilization
52.86% starting (77,126 cells) and 59.22% after placement (91,933 cells),
spares, decap, scan chains and flush, four-state run, floorplan, view
read-back, reset-phase run. The current density, open since release 1.2, passes: Metal1 at 64.1% of the DC limit at (993.08, 506.52) um, every layer and cut under 70%. The IR view summary passes.

What is left
------------

The later capture must leave port registers alone. The AXI read buffer's
load select needs a fanout tree in place of the chain of ten buffers, or a
select taken from a register, and then one more layout and sign-off.

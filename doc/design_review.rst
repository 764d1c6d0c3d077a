aswan_rohcd design review
=========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Each fault
below was shown with a failing case, and the plan was fixed. A second review
of the plan found the six cases S1 to S6, and the first global route gave
S7, a floorplan change reviewed the same way. Their fixes are now in the
specification. The first whole sign-off run of the frozen RTL (run
``routed-signoff``) and the plan for closing it were then read the same way,
which gave C1 to C7. C8 was found while specifying where requests meet. Testbench runs are named by their ``+test=`` argument, Murphi
models by their file, and flow runs by their record in ``runs/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Flow V's dirty line is evicted by a miss of X. A later V packet still
       hits the old tag and its update is lost under X's fill. With
       ``m_axis_tready`` held low, a miss of Z can also take X's way before
       X's packets have replayed.
     - high
     - A busy bit per way, set at allocation and cleared when the entry frees
       after its last replay. A busy way never hits or becomes a victim, and
       the entry keeps the victim's ID so that V's packets wait for V's
       refill. The victim is copied only after its way's pending updates.
     - ``model/cache_messages.m``, ``model/cache_pipeline.m``,
       ``+test=misses`` (one set thrashed by three flows),
       ``+test=crc_feedback``
   * - R2
     - Both ways share one tag word. A hit reads the word, a fill of the other
       way writes it, and the hit's dirty-bit write puts the stale word back,
       so the fill's tag is lost.
     - high
     - Tag writes use the bit mask and touch only their own way. Pending tag
       writes are forwarded to lookups of the set in edges 1 to 3.
     - ``model/cache_pipeline.m``, ``+test=misses`` (fills and hits on one
       set in consecutive cycles)
   * - R3
     - The context write waits for a free data-macro slot. A fill write and a
       victim read push it past the forwarding window, and the next packet of
       the flow reads the old context.
     - high
     - The context write has priority over fill writes and victim reads and
       lands by edge 11.
     - ``model/cache_pipeline.m``, ``+test=misses`` (two flows interleaved
       with misses of others)
   * - R4
     - A packet matches an entry at edge 1, the entry frees at edge 2 when its
       last waiter replays, and the packet joins a free entry at edge 3 and is
       never replayed. Descriptors leak until the ingress stops.
     - high
     - An entry frees only after every lookup that could have matched it has
       passed edge 3, and miss-table changes are forwarded to lookups in
       flight.
     - ``model/cache_pipeline.m``, ``+test=misses`` (arrivals in each cycle
       around a fill's completion)
   * - R5
     - A fixed slot scheme on the packet buffer gives 8.8 cycles per packet
       with 20% replays, and a replayed IR header runs past its first cell.
     - high
     - Any access in any cycle with ingress writes first. A replay reads its
       descriptor and first cell again, and the decoder reads an IR header's
       cells itself.
     - ``+test=throughput``, ``+test=workload``, ``+test=misses``
       (replayed IR)
   * - R6
     - The rebuilt IPv4 and UDP lengths need the packet length in output beat
       0. Waiting for ``tlast`` of a long packet breaks the 14-cycle latency.
     - high
     - The length is declared in ``s_axis_tuser`` on the first beat. A packet
       whose ``tlast`` disagrees is flagged on ``m_axis_tuser[14]`` and
       counted.
     - ``+test=latency`` (long packets), ``+test=errors``
   * - R7
     - A 40 um gap between the context-data columns gives 166 vertical tracks
       for about 530 nets to the decoder.
     - high
     - The column gap is 180 um (750 tracks) in both macro groups.
     - runs ``routing-channel`` (overflow map) and ``routed-pass`` (no
       overflow with 50 congestion rounds)
   * - R8
     - With the pending-packet group flush with the south edge, its channel
       faces the keep-out, and the ingress writes take a 3 mm detour.
     - high
     - The group is raised 130 um so that its channel clears the keep-out.
       The register bank and BIST controller use the strip below.
     - run record ``placement-16`` (placement picture), floorplan check in CI
   * - R9
     - A core reset in mid-burst leaves a write burst half sent, so the next
       burst completes it at the wrong address, and late R beats are taken as
       a new fill's data.
     - high
     - The AXI port drains on a core reset: the open W burst finishes with
       WSTRB zero, R and B beats are discarded against counters, and the core
       stays in reset until the port is idle.
     - ``+test=resets_axi`` (reset in every beat of a fill and of a write-back),
       ``model/cache_messages.m``
   * - R10
     - A BIST start in mid-traffic destroys dirty contexts and pending
       packets. A_BIST_EN toggles with the enables active, tag words are random
       after power-up and after a test, and scan toggles the BIST enables.
     - high
     - BIST starts only from idle, otherwise it is refused with a status bit.
       A_BIST_EN changes only with both enables low. The tag words are cleared
       after every reset and test, and ``scan_en`` holds the BIST enables low.
     - ``+test=registers`` (pass from idle, start refused in
       mid-traffic), four-state Icarus run after reset
   * - R11
     - The first south feed at x = W/10 = 239 um lies inside the 318 um
       keep-out.
     - medium
     - South feeds at x = K + (2k + 1)(W - K)/10, east of the keep-out, and
       these points are the IR check's sources.
     - ``signoff run --only ir`` with the ten sources. Run ``routed-signoff``
       gave 0.81%, but on sources that the chip cannot tap (C1), so it is
       open
   * - R12
     - With no TopMetal2 in the block, and only a few percent of TopMetal1,
       the 25% global density rules fail.
     - high
     - Floating TopMetal1 and TopMetal2 fill, the TopMetal2 fill 60 um clear of
       the north and south edges, and no fill in the keep-out.
     - ``signoff run --only drc`` with the density deck on the final GDS.
       Open: run ``routed-signoff`` left Metal2 to Metal5 under the global
       density and 2 to 16 windows per layer under 25%
   * - R13
     - ``set_max_delay -datapath_only`` is not an OpenSTA option, so the SDC
       stops loading and every timing check fails.
     - high
     - Crossings use ``set_max_delay -ignore_clock_latency 8.333`` with
       ``set_false_path -hold``.
     - ``signoff run --early`` in CI

SRAM inputs need about 1.0 ns of hold at the slow corner and 0.37 ns at the
fast corner. This is no fault, but several hundred delay cells are expected in
the macro channels.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - One set holds A and D. Misses of B and C evict them, and packets of A
       and D then wait in the two entries' lists as victim IDs. When A's
       packet replays it needs a way, but both ways stay busy until these
       very packets have replayed, so the set hangs. It takes four IDs in one
       set to show.
     - high
     - A victim-ID packet at the head of a list converts the entry into its
       own miss on the same way, with a write-back if the line is dirty, and
       the rest of the list is kept.
     - ``model/cache_messages.m`` (four IDs in one set), ``+test=misses``
   * - S2
     - The drain must survive ``core_rst_n``, yet nothing else resets it, so
       at power-up it may wait for R beats that never come. Forcing ARVALID
       low in reset also withdraws a request before ARREADY.
     - high
     - New port ``por_rst_n``, asserted with the memory system's reset, alone
       clears the AXI port state. On ``core_rst_n`` alone every VALID is held
       until accepted and the port then drains.
     - ``+test=resets_traffic`` (power-up from a random state, core reset with
       ARVALID and AWVALID waiting), ``model/cache_messages.m``
   * - S3
     - An IR that misses takes a line without a fill. An IR without the
       dynamic chain then writes another flow's dynamic fields to DRAM, the
       O-mode state is lost, and a failing IR leaves the tag pointing at a
       line that never held the context.
     - high
     - An IR that misses is filled like any other miss and applied only after
       its CRC-8 passes.
     - ``model/cache_messages.m``, ``+test=misses`` (IR miss of a flow in
       DRAM, with and without the dynamic chain and with a failing CRC-8)
   * - S4
     - The ingress cannot know the header length of a UO packet, which
       depends on the context's profile, RND and UDP checksum flag. A UO-0 of
       a flow with random IP-ID and checksums is 5 octets, and 4 of them go
       out as payload.
     - high
     - The ingress only classifies and keeps the raw first beat. The decoder
       extracts the fields and the header length after the context is read.
     - ``+test=latency`` (every UO format with RND and the UDP checksum on and
       off, on both profiles)
   * - S5
     - After a core reset in mid-packet, the held next beat is taken as a
       first beat and its payload as a header. An output packet cut by the
       reset never gets ``tlast``.
     - high
     - A packet-open flag per stream, cleared only by ``por_rst_n``. After a
       core reset the input is discarded through ``tlast``, and a cut output
       packet is closed by an error-marked ``tlast`` beat.
     - ``+test=resets_traffic`` (core reset inside a long input and a long output
       packet)
   * - S6
     - With ``fb_ready`` held low and records queued, the idle conditions hold
       and BIST overwrites the feedback queue, which then sends test
       background as feedback or loses the records.
     - medium
     - BIST idle also needs the feedback queue empty and its last record
       accepted, otherwise the start is refused.
     - ``+test=registers`` (start with records queued and ``fb_ready``
       low)
   * - S7
     - With the 100 um channel, about 435 nets leave the east half of the
       context channel through its west end, and global routing routes the
       rest vertically across the lower macros, where no vertical track
       exists. After the clock tree the router left 7,259 overflows, most of
       them over the macros of both groups.
     - high
     - Both channels are 160 um, and the global router keeps reserves of
       0.4, 0.3 and 0.1 on Metal2, Metal3 and Metal4 to Metal5.
     - runs ``routing-channel`` (overflow map and counts)

Closure review
--------------

Where the covering test or run has not been done, the last column says
open.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Seven of the ten VDD sources and eight of the ten VSS sources of the
       IR check lie on the Metal5 feed bars with no TopMetal1 of their net
       above them. The chip's TopMetal2 reaches the block only through
       TopVia2 onto TopMetal1, so those feeds cannot be made, and the 0.81%
       drop of run ``routed-signoff`` rests on them.
     - high
     - Every feed point lands on a TopMetal1 shape of its own net, joined to
       its bar by at least 14 TopVia1 cuts (a tenth of the rail's current at
       1.25 times the workload, at 70% of 1.4 mA a cut), and the IR sources
       sit on those landings.
     - IR run with TopMetal1 sources, open
   * - C2
     - The current-density check after the IR run of ``routed-signoff``
       found 8 Metal1 rail segments at 84.6% of the DC limit near
       (1,000, 449.82) um, against 70%. An even spread would give a rail
       segment about 13 uA, 3% of its limit, which pointed at missing
       stacks. A count on the grid database found every crossing of a strap
       with a rail of its net stacked, and a power-grid run with default
       activity put the highest rail currents under the decoder's CRC
       trees: dense, busy logic between stacks 100 um apart (runs
       closure-preroute). A Metal5 mesh over the rows would not help,
       since it runs parallel to the rails.
     - high
     - TopMetal1 straps at 75 um per net, 4 um wide so that the stacks
       close fewer vertical tracks than before. The worst segment at
       default activity fell from 0.628 to 0.436 mA. No Metal5 mesh over
       the rows.
     - current-density check after the IR run of runs release-1.1 and
       final-stage-fixes: 75.1% on 14 segments, worst at
       (1024.73, 510.30) um, 12.8 um west of a VDD stack; open. Going
       from 100 to 75 um per net cut the worst figure by 11%, not 25%,
       which points at a busy stretch shorter than the half-span (the
       cells on that rail between x = 1,000 and 1,037 um are flip-flops
       and a buf_16 clock leaf); a pitch that helps would then be under
       about 50 um per net. This is reasoned from the two runs, not
       measured by a third. Runs release-1.2: 71.4% on 1 segment at
       (1024.99, 510.30) um, open. The sign-off's IR run of that release
       puts the VDD pins on that rail at 1.19318 V beside the stack at
       x = 962.5 um and 1.19375 V beside the stack at x = 1037.5 um,
       rising without a dip: the rail carries current from the straps over
       the packet-buffer macros, which the macros' Metal5 grids join, to
       the logic west of them. That measurement replaces the reasoning
       above: closer straps would not remove a lateral current, and a
       lateral path above Metal1 in that channel would.
   * - C3
     - The routed ECO destroys and reroutes every signal and clock wire each
       round, because the detailed router stops with DRT-1010 on its own
       pin segments of zero extension when they are read back (run
       ``routed-pass``). A round takes about 90 minutes at 12 threads. The
       first route, a repair reroute, a diode reroute and the two-hour
       sign-off then take about eight hours before synthesis, placement and
       fill, and each reroute makes the diodes stale again.
     - high
     - Macro pins and ports on the routing tracks (the SRAM pin rows at
       y = 546.79 um are off the 0.42 um grid), incremental ECO routing,
       the heavy repair and the diodes at global route, and a whole run in
       about six hours at fixed thread counts.
     - runs closure-routed: the ECO kept every wire and routed 639 nets
       again in 29 minutes without DRT-1010, and the flow reached the
       filled GDS in about 1 hour 40 minutes; runs release-1.1: three
       rounds routed 1,069, 124 and 23 nets again, and synthesis to the
       filled GDS took about 2 hours 30 minutes
   * - C4
     - The estimates before routing do not predict the sign-off. Global
       route gave -0.39 ns where the routed extraction gave -1.23 ns (run
       ``routed-pass``), and the ECO's nominal extraction gave -0.34 ns
       where the sign-off gave -0.729 ns (run ``routed-signoff``), whose
       slow corner scales RC by 1.12. Repair therefore aims at the wrong
       numbers.
     - high
     - The flow's slow corner is the sign-off's (RC scaling, extraction
       rules and derates), and the layer RC used before routing is
       calibrated net by net against extraction.
     - runs closure-routed: the sign-off extracts with the flow's rules and
       scales capacitance by 1.12, and the flow's slow corner now does the
       same (-0.891 ns in the flow, -0.875 ns at sign-off); placement
       estimates are 4 to 7% low on short nets and 18% low on long ones
   * - C5
     - A uniform setup margin before routing of the size that C4 shows
       (1.23 - 0.39 = 0.84 ns) exceeds the 0.69 ns that SRAM-launched paths
       have left for wire, skew and variation after the access time
       (specification, section SRAM read path). Repair then spends itself
       on paths that it cannot change.
     - medium
     - Margins by path class. SRAM-launched paths are kept short by
       placement, and the margin goes on the long register-to-register
       paths.
     - runs path-classes (``make path-classes``) on release 1.6's last
       routed database: SRAM-launched paths +0.185 ns, register to
       register +0.048 ns, input to register +0.034 ns. The ECO rounds
       repair with one margin for every class.
   * - C6
     - The sign-off's rtl check finds 13 outputs, 4,364 register next states
       and 953 macro inputs of the final netlist differing from the RTL
       over random cycles (run ``routed-signoff``), while equivalence to the
       synthesized netlist and the gate-level bench pass. The cause is not
       settled, and it may be a real mismatch that the bench does not
       reach.
     - high
     - Run the check on the synthesized netlist, find the cause (recoding,
       an uninitialized register or a construct read differently), fix it
       there, and add a bench case for any real mismatch.
     - ``signoff run --only rtl`` on the synthesized netlist passes with
       the RTL state encodings kept (runs rtl-check); on the routed block
       at the next sign-off
   * - C7
     - The utilization check holds the placed database to 53% (58.97% in
       run ``routed-signoff``), where the requirements give a starting
       utilization, and holds placed cells to the 32,000 estimate (91,193)
       although ``MISS_ENTRIES`` is at its floor.
     - medium
     - Starting utilization is judged on the floorplan database (52.9%),
       the planned size is the frozen RTL's synthesized count (79,593
       cells), and the placed figures are reported (specification,
       sections Outline and Planned size).
     - utilization check on the floorplan database (52.86% starting
       utilization), with the placed figures reported beside it
   * - C8
     - A flush (``COMMAND[0]``) written while the memory test runs, or in
       the same write as a start from idle, is not refused. The flush then
       walks the tag words while the test owns the macros, so it can take
       test background for valid dirty lines and write it to DRAM over
       real contexts.
     - medium
     - The interface description forbids the case to software. A fix in
       the RTL would ignore a flush while ``STATUS[4]`` is high or a start
       is taken in the same write, which needs a change after RTL freeze.
     - ``+test=registers``, with a flush in the same write as a start
       from idle, early in a test and near its end. The test ends after
       10,241 cycles and passes, the flush ends, the block returns to idle,
       no write leaves the context table, and flows re-established with IR
       packets decode correctly. ``make bist-flush-fails`` shows the case
       failing on two faulty RTL copies. It passed on the RTL and in the
       sign-off's gate-level runs of release 1.7.
   * - C9
     - ``repair_design`` in the routed ECO judges its fixes with its own
       straight-line wire estimate. A net that the router leads round an
       SRAM carries up to three times that capacitance (0.298 pF extracted
       against 0.094 pF estimated for one context-cache net, 4.47 ns of
       slew), so the ECO counts it as repaired and the limit stays broken:
       115 slew and 105 capacitance misses at the release 1.0 sign-off.
       The same estimate makes each round's setup figure optimistic on the
       nets it changed (-0.054 ns estimated, -0.221 ns extracted).
     - high
     - After ``repair_design``, every pin that the extraction still puts
       over its limit gets a buffer beside the driver, or beside an input
       with its own tighter limit (SRAM data inputs); three ECO rounds, each
       on the last one's extraction, with 0.15 ns of setup margin after the
       first.
     - runs eco-round3 (219 to 53 pins and -0.221 to -0.095 ns in one
       round on the release 1.0 database) and release-1.1 (4 pins over
       their limit at sign-off); the optimistic setup figure stays open
       (-0.323 ns at sign-off)
   * - C10
     - The ECO rounds place decap cells and then fill cells in one session,
       after a legalization whose placer grid does not hold the new decap
       cells. In the release 1.1 run 113,508 fill cells overlapped decap
       cells: the placement check failed, the decap check counted the rows
       overfilled, and LVS found VDD joined to VSS inside a fill cell.
     - high
     - The final stage removes the fill cells and places them again in a
       session of its own, with the decap cells where they were routed.
     - runs final-stage-fixes: on the release 1.1 database the sign-off's
       placement, routing, LVS and DRC with fill pass, and so does the
       decap check
   * - C11
     - Seven ``scan_in`` ports reach a scan flop with no port buffer, which
       the sign-off's port-buffer check fails. Port buffers go in at global
       placement, while the scan inputs are still unread, and the scan
       stitching buffers only the scan outputs. The release 1.0 run had
       the same miss, hidden under a pending row that covered every
       electrical item.
     - medium
     - The scan stitching puts a buffer behind each scan input as it does
       in front of each scan output; pending rows name single items.
     - the stitching on the release 1.1 placement added 32 scan-input
       buffers and the scan check passed; runs release-1.2: the sign-off's
       port-buffer items pass
   * - C12
     - ``repair_timing`` in the routed ECO leaves a register or small gate
       that drives a long net where it is: in release 1.1,
       ``u_decoder/u_ir_parser/octets[240]`` (a sdfrbpq_2) drove 531 fF with
       a 1.68 ns edge through three rounds, and its path missed setup by
       0.323 ns. On the clean run's first round, ``repair_timing`` reported
       ``RSZ-0075 makeBufferedNet failed`` on two such drivers
       (``u_decoder/_4249_`` and ``u_decoder/u_ir_parser/_4563_``).
     - high
     - Before ``repair_timing``, each driver with an edge over 0.5 ns on a
       path within the round's margin gets a buf_8 beside it, timed on the
       extraction. A trial on the release 1.1 round-3 database added 5 such
       buffers and read -0.14 ns where it had read -0.36 ns (without wire
       on the changed nets).
     - runs release-1.2: 12, 47 and 8 such buffers in the three rounds;
       the sign-off's setup went from -0.323 ns on 10 endpoints to
       -0.076 ns on 1, an SRAM read into a memory-test collar, open
   * - C13
     - The last ECO round ran ``repair_design`` and ``repair_timing``,
       whose new nets it judged without wire (EST-0027), and nothing
       extracted them before the sign-off: 3 slew and 1 capacitance misses
       in release 1.1, all on nets of that round. A buffer that it put
       beside an SRAM input left the wire's own end, the buffer's input,
       over the limit.
     - high
     - The last round only buffers what the extraction shows, beside the
       driver (and beside an SRAM input or an input behind a strong
       driver as well), and repairs hold.
     - runs release-1.2: no slew miss at sign-off; the capacitance misses
       left are C14's
   * - C14
     - The ECO buffers every driver over its extracted slew or
       capacitance limit except an SRAM's outputs, so 27 SRAM data outputs
       kept up to 89.7 fF against their 64 fF limit through all three
       rounds (28 on the routed block's extraction), and the sign-off's
       capacitance items failed at every corner (runs release-1.2).
     - high
     - An SRAM output over its limit, or within 5% of it, gets a buf_8
       beside its pin (commits e072220 and 44db30b). Every other pin within
       5% of a slew or capacitance limit on the round's extraction is
       buffered as if it were over it (commit 6a91396).
     - runs release-1.2, as a third round on that run's database with the
       sign-off's electrical and slack groups: every SRAM output passes;
       two other pins are left within 2% of their limits (a buffer output
       at 300.1 fF, an SRAM address input at a 0.6054 ns edge), which the
       flow's extraction does not show; runs eco-capture-trial, the same
       with commit 6a91396: electrical passes in every mode and corner
       (worst 63.84 fF against 64, 0.5712 ns against 0.5952); runs
       release-1.3, the whole flow at 6a91396: the sign-off's electrical
       group passes (28 of 28 items); runs release-1.4: passes again
       (worst 60.76 fF against 64, 0.562 ns against 0.5952)
   * - C15
     - The first ECO round's ``repair_design`` judges its new nets with no
       wire: its fanout buffer ``fanout48259`` (a buf_1) drove 385 fF with
       a 2.43 ns edge once routed, and setup fell from -1.173 to -2.164 ns
       until the second round buffered it (runs release-1.2).
     - medium
     - The rounds' ``repair_design`` and setup repair may not use
       ``sg13g2_buf_1`` or ``sg13g2_buf_2`` (commit 6a91396), nor the
       delay cells ``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd3_1``
       (commit 4925561); hold repair keeps them all.
     - runs release-1.3, with 6a91396 alone: ``repair_design`` took
       ``sg13g2_dlygate4sd3_1`` instead, two in series drove about
       420 fF each (2.3 and 2.9 ns), and the first round ended at
       -4.913 ns; 22 such fanout cells stood in the final database.
       runs release-1.4, with 4925561: the first round ended at -0.640 ns,
       no delay cell stands as a fanout buffer, and the sign-off read
       +0.145 ns of setup
   * - C16
     - The scan chain and scan flush seen-to-fail cases looked for the
       first scan flop on the scan input's own net, which reaches only
       the scan-input buffer once C11's fix is in, and stopped with an
       error, so both checks failed in runs release-1.2.
     - medium
     - The case script follows the scan-input buffer to the first flop
       (commit dff93b8).
     - runs release-1.2, on that run's build folder: both seen-to-fail
       targets pass
   * - C17
     - The strict antenna deck finds 24 markers at a ratio of 256 against
       220, all at the gate of ``place39129/A`` (net ``net39123``), which
       the flow's antenna repair and the sign-off's antenna check pass
       (runs release-1.2).
     - medium
     - The net joins a buf_1 at (1380.0, 1474.2) um to that buf_2 and to
       ``A_ADDR[3]`` of ``g_context_data[0]`` and ``g_context_data[2]``,
       and holds no antenna diode. The deck's markers read a ratio of 255.4
       on Metal2 alone: the buf_2's gate shares its Metal2 piece with the
       two SRAM pins, whose LEF gives each 10.63 um2 of Metal2 inside the
       macro (ANTENNAPARTIALMETALAREA) and a gate area of 0.20 um2 that
       joins only at Metal3. ``check_antennas`` counts those gate areas at
       Metal2 and leaves the macro's Metal2 out, so it read 53.75 there.
       Each ECO round now screens every standard-cell gate on a net with an
       SRAM input (``flow/antenna_sram_screen.py``, on the round's
       ``check_antennas -verbose`` report) with the macro pins' Metal2 added
       and their gate area left out, and puts an antenna diode beside each
       gate over 150. On the release 1.3 database the screen names
       ``place39129/A`` at 254.8 and two like pins (``place39154/A``,
       ``place39174/A``, 254.7 and 269.2) that the deck did not mark; the
       screen counts no diffusion that the deck may see on those nets.
       ``make antenna-screen-cases`` holds the net's report and a garbled
       one that the screen must refuse.
     - runs release-1.4: the screen put diodes at the three pins in the
       first round and found none over 150 in the later ones; the strict
       deck found 0 markers over 220 (30 at 201 to 210 on three other
       nets, which the own strict antenna check lets stand up to 220)
   * - C18
     - SRAM reads into the memory-test collar registers miss setup with no
       move left to the repair: the macro's clock arrives 0.27 ns after
       the collar register's (which hangs on the test clock gate's tree),
       the 512x64 macros take 6.85 ns from clock to data at the slow
       corner, and the data crosses two repeaters and the collar's hold
       mux. Release 1.2 ended at -0.076 ns there (RSZ-0062).
     - high
     - Each ECO round gives a register that captures SRAM read data
       within its setup margin up to three ``buf_1`` of its own on its
       clock pin, while the paths that the register launches keep the
       margin plus 0.3 ns; hold repair runs after it (commit 6a91396).
     - runs eco-capture-trial: as a third round on the release 1.2
       database, 13 buffers on 9 registers, sign-off setup +0.125 ns and
       hold +0.036 ns; runs release-1.3, the whole flow: 4, 21 and 1
       buffers in the three rounds, no SRAM read among the sign-off's
       setup misses, hold +0.038 ns; runs release-1.4: 4, 20 and 1
       buffers, sign-off setup +0.145 ns (worst an SRAM read into a
       collar register), hold +0.033 ns
   * - C19
     - An antenna ratio measured on the release 1.7 GDS with the metal and
       gates inside the SRAM macros read 220 on Metal4 against the
       technology LEF's limit of 200 at ``A_BIST_ADDR[0]`` of
       ``u_desc_sram`` (net ``u_desc_sram/net47865``). ``check_antennas``
       sees neither the macros' own metal (up to 41% of the limit by the
       SRAM LEFs) nor their gates, the flow's SRAM screen judged Metal2
       alone, and the own strict antenna deck let the net stand under its
       allowance of 220, so every check of the block passed it. A diode
       placed by a screen of one routed block leaves the next route's
       faults on other nets.
     - high
     - A stage before global routing puts an antenna diode beside every
       hard pin: each SRAM input, each standard-cell input on an SRAM input
       net or driven by an SRAM output, each input port and each
       standard-cell input on an input port's net (``flow/diodes.tcl``,
       ``flow/hard_diodes.tcl``). The global route stage, the ECO rounds
       and the later capture give a diode to each hard pin that their
       buffers leave without one within 70 um.
     - runs release-1.8: 4,728 diodes in the diode stage and 251 more in
       the repair stages; ``make hard-diodes-check`` passes all five
       classes on the final database and ``make hard-diodes-check-fails``
       fails all five on the stitched one; the strict antenna deck,
       which reads the GDS with the SRAMs' layout, marks no SRAM pin's or
       port's net; two gates of ordinary nets stand at 201.0 and 201.3
       against 200 (open, README)

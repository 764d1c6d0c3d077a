aswan_rohcd specification
=========================

aswan_rohcd is the hub-side RoHC header decompressor of a satellite gateway
modem. It takes compressed IPv4/UDP/RTP (profile 0x0001) and IPv4/UDP (profile
0x0002) packets in U-mode and O-mode, each tagged with one of 16,384 context
IDs, looks the flow's 256-bit context up in a two-way cache of 512 lines
backed by DRAM, rebuilds the full headers and sends them on with the payload.
In O-mode it also sends ACK and NACK records back to the forward link.

The block is built in IHP SG13G2 at 120 MHz as one flat hardened level,
``aswan_rohcd``, of 79,593 synthesized standard cells and 11 SRAM macros. On
hits it sustains one packet every 8 cycles at a 64-byte average output
(15 Mpackets/s), with at most 14 cycles from the edge that accepts the last
compressed header beat to the first output beat.

What is seen at the ports and registers, the packet formats and the decoding
rules are specified in the interface description. This document gives the
design behind them, its floorplan and its clocking.

Function
--------

A packet passes through the block as follows:

- The ingress accepts beats on ``s_axis_``, takes the context ID and the
  declared length from ``tuser`` on the first beat, classifies the packet by
  its first byte and writes it into the packet buffer with a descriptor.
- The context cache looks up the ID. On a hit the line goes to the decoder.
  On a miss the outstanding-miss table fills the line over AXI4 and the packet
  waits in a list until the fill completes.
- The decoder extracts the compressed fields, decodes SN, TS and IP-ID by
  W-LSB, checks the CRC, updates the context and the decompressor state, and
  queues a feedback record in O-mode.
- The release rebuilds the IPv4, UDP and RTP headers and streams them with the
  payload on ``m_axis_``. Each flow stays in order, and other flows may pass a
  miss.

The register bank on the fabric clock carries configuration, event counters,
a flush command and memory BIST control.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - unit
     - job
     - memories
   * - ingress
     - accepts beats, classifies IR, IR-DYN, UO-0, UO-1 and UOR-2 by the
       first byte, drops bad types, keeps the raw first beat for the lookup,
       writes the packet to the packet buffer and a descriptor, discards the
       rest of a packet cut by a core reset
     -
   * - packet buffer
     - 16 KiB as 512 cells of 256 bits (the four macros side by side at one
       address), any access in any cycle with ingress writes first (R5)
     - pending packets, 4 x 512x64
   * - descriptor store
     - one 48-bit descriptor per pending packet (first cell, declared length,
       type, context ID, waiting-list successor), free list in flops
     - packet descriptors, 1 x 256x48
   * - context cache
     - 256 sets of two ways, tag word {valid, dirty, tag[5:0]} per way written
       with the bit mask so that each write touches one way (R2), LRU and busy
       bits in flops (R1), a line being the 256-bit context at one address
       across the four data macros
     - tags 1 x 256x16, context data 4 x 512x64
   * - outstanding-miss table
     - ``MISS_ENTRIES`` entries {context ID, way, victim tag, state,
       waiting-list head and tail, flags}, the lists linked through the
       successor field of the descriptor words, every arriving ID matched
       against all entries and the fill in flight
     - flops
   * - memory interface
     - AXI4 fills (one 4-beat INCR read per line) and write-backs through a
       write-back buffer, with the drain on a core reset (R9)
     - flops
   * - decoder
     - extracts the fields and the compressed header length using the
       context, W-LSB decoding of SN, TS and IP-ID, CRC-3, CRC-7 and CRC-8
       checks, decompressor state, context update
     -
   * - release
     - rebuilds the IPv4 (with its checksum), UDP and RTP headers, realigns and
       streams the payload, closes an output packet cut by a core reset
     -
   * - feedback
     - queues ACK, NACK and STATIC-NACK records for ``fb_``
     - feedback queue, 1 x 256x32
   * - register bank
     - AHB-Lite slave in the fabric domain and a toggle request and
       acknowledge bridge to the core registers
     -
   * - memory BIST
     - March C- at 120 MHz over all 11 macros through their BIST ports, one
       collar per macro (background, compare, fail flag, first failing
       address)
     -

Of the 14 ID bits, 8 select the set and 6 form the tag. The ingress holds 64
cells (one packet of the largest size) in reserve before it takes a first
beat, so that a packet that has started never waits for a cell behind an
older packet that the release will only reach later. The other 448 cells hold
packets waiting on misses, so at most eight packets of 2,047 octets wait at
once, the eighth in the reserved cells, and no further first beat is taken
until one of them leaves. The datapath notes (section Cell reservation) give
the case that needs this. The ingress does not
extract fields or the compressed header length, because the layout of a UO
header depends on the context's profile, RND and ``udp_csum_on``, which are
only known after the lookup. Every UO header is at most 7 octets (UOR-2 with
IP-ID and UDP checksum), so it lies within the first beat, which travels with
the lookup.

Hit pipeline
------------

The lookup of a UO packet starts on its first beat, which carries the ID, the
length and the whole compressed header. Edges count from the edge that
accepts that beat:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - step
   * - 0
     - beat, ID and length in the ingress register
   * - 1
     - lookup accepted and registered, tag macro clocked
   * - 2
     - tag word registered beside the tag macro, miss table compared with the
       registered ID
   * - 3
     - decision registered (hit, join, allocate or replay) from the way
       compare with busy bits and the merged tag writes
   * - 4
     - four data macros clocked at {set, way}
   * - 5
     - 4 x 64 bits registered beside each data macro
   * - 6
     - job registered for the decoder (``job_valid``) with the raw first beat
       and a line that holds every update of earlier jobs of its ID
   * - 7
     - fields, compressed header length and W-LSB offsets taken from the
       first beat by the context's profile, RND and ``udp_csum_on``
   * - 8
     - decoded SN, TS and IP-ID, first part of the CRC, IPv4 word sum
   * - 9
     - CRC compared, context update, release entry with the rebuilt header
       and its IPv4 checksum, feedback record
   * - 10
     - first output beat in the ``m_axis_`` output register, context written
       to the data macros ahead of every other access
   * - 11
     - dirty bit written to the tag macro if the line was clean, first
       output beat taken by a ready receiver

The first beat is therefore taken at edge 11, three cycles inside the
14-cycle budget. Every SRAM output goes straight into a register at the
macro's pins, because the 512x64 read takes 6.4 to 6.7 ns at the slow corner
(see Budgets). The decoder takes a job at most every four cycles, twice the
required rate, and holds one job at a time in edges 7 to 9. The steps of
edges 7 to 9 are described in the decoder notes (section Datapath).

IR and IR-DYN packets are looked up once their first two cells are written, or
all their cells if they have fewer. The decoder queues the job, reads the
header cells back from the packet buffer and checks the CRC-8 over them, and
it holds further lookups off (``decoder_hold``) until the update. An IR takes
15 to 31 cycles from its job to its update. IR and IR-DYN packets are not
bound by the 14-cycle figure, which is measured on UO packets that hit.

Misses and ordering
-------------------

The cache and the miss table follow these rules, as built and recorded in the
context cache notes:

- A lookup starts only while the miss table has a free entry and the
  lookup's set has a way that is not busy, also for a lookup that would hit.
  The cache takes one lookup ahead into a hold register, where it waits for
  these conditions. Lookups start at least four cycles apart, never while ``decoder_hold`` is
  high, never while a flush is pending, and only while fewer than four jobs
  await their update. A replay always starts before a waiting arrival.
- A lookup that misses and matches no entry takes the lowest free entry and
  the LRU way if it is not busy, else the other way. The way is busy from that
  edge until the entry retires. A busy way never hits on its old tag and is
  never chosen as a victim (R1).
- A lookup whose ID equals an entry's ID or its victim's ID joins that entry's
  waiting list. An ID matches at most one entry, and the fill in flight is an
  entry in the filling state. While the list is not empty every later packet
  of that ID joins it too, so a flow never passes its own miss.
- The victim is handled only when no job in the pipeline or awaiting its
  update targets the way. The tag word is then read again, and only a valid
  and dirty line is read into the write-back buffer, because an update in
  flight can still dirty the line after edge 3.
- A fill waits for the B response of any write-back of its ID. A write-back
  of an ID can only come from the entry that evicted it, and every packet of
  that ID joins that entry until it retires, so a fill never overlaps a
  write-back of its own ID.
- Fill beats are written straight into their own data macro as they arrive.
  The last beat writes the tag word (valid, clean, new tag) with the bit mask
  and moves the entry to replay. A fill with an error on any beat writes zeros
  over the whole line with its last beat.
- Replays run one at a time, from the lowest-numbered entry that has one
  ready. A replay reads its descriptor and lane 0 of its first cell to rebuild
  the lookup, does not compare tags and uses its entry's way (R5). Within a
  list packets replay in arrival order, and across entries the order is free.
- When the head of a list carries the victim's ID, the entry is converted:
  its ID and victim ID swap, the head stays, and the entry goes back to the
  victim state on the same way. It then waits for the B of its earlier
  write-back, writes the line back if it is dirty and fills the new ID, and
  the rest of the list stays, so a flow can be converted back. Without this
  rule entries of one set can each wait for a way that another holds (S1).
- An IR or IR-DYN packet that misses is filled like any other miss. The
  decoder applies it to the filled line only after its CRC-8 passes, so a
  failing IR leaves the flow's context as DRAM held it (S3).
- An entry retires when its list is empty, the B of its last write-back has
  come, no job on its way owes an update, no lookup is in edges 1 to 3 and no
  lookup starts on that edge. Back-pressure on arrivals never blocks a
  retirement (R4).
- An update with ``write`` set is written to the data macros on the edge
  after it arrives, ahead of every other access, and a dirty bit for a clean
  line is written to the tag macro one edge later (R3). The data macros serve,
  highest first, the context write, the job read, fill beat writes, and
  victim or flush reads. The tag macro serves the tag clear, dirty-bit writes,
  fill tag writes, flush clean writes, victim or flush tag reads, and lookup
  reads.
- Every tag write is merged into the word of a lookup of the same set that
  read the macro before the write, and touches one way only (R2).
- A job waits in the data stage while an earlier job of the same line still
  owes its update, and the update that ends the wait goes straight into the
  job. For two packets of one flow four cycles apart this costs no cycle. An
  update that lands while the job's read is in flight makes the job read the
  line again, three cycles later. The decoder also replaces the line of each
  job it holds when an update of the same ID is written.
- While the cache takes no lookup, or the packet buffer or descriptors are
  full, the ingress fills its input buffer and ``s_axis_tready`` falls. The
  feedback queue drops a record when it is full and counts it.

A fill whose R response is an error gives a line of zeros, whose state is NC.
A write-back whose B response is an error is counted and not repeated, so the
flow's last context is lost and the flow recovers through the RoHC repair
rules.

A flush stops arrivals at once, lets the replays finish until the table is
empty, then reads every set and writes back each valid dirty line, one at a
time, marking it clean. It reads all 256 tag words, also when no line is
dirty, and ends once that walk has ended and every flush write-back has its B
response.

These rules were model-checked before the cache RTL was written, with a
message-level Murphi model of misses, fills, write-backs, B responses,
replays, per-flow order and the AXI drain on a core reset, and a
cycle-by-cycle model of edges 0 to 12. Both check ownership, data, order and
deadlock. Their sizes, results, what each leaves out and the counterexamples
are given in the protocol model notes (sections Sizes and results,
Counterexamples and What the models leave out). The RTL differs from the
rules that the models assume in four places, and the models have not yet been
run with the RTL's rules:

- the context write goes ahead of the edge-4 read, where the pipeline model
  gives the read priority and moves the write to edge 11,
- a job of the same line waits in the data stage for the update, where the
  pipeline model forwards the update register at edge 6,
- fill beats are written as they arrive, where the pipeline model writes the
  whole line in one cycle after the victim read,
- AW and the first W beat are raised together and W may be accepted first,
  and AWID is the entry's number, where the message model has W follow its AW
  and uses the write-back slot as AWID.

Memories
--------

All macros are the kit's single-port ``RM_IHPSG13_1P_*_c2_bm_bist`` memories,
each behind a wrapper that ties A_DLY to 1. The index m is the one used by
the BIST registers.

.. list-table::
   :header-rows: 1

   * - m
     - use
     - macro
     - size (um)
   * - 0 to 3
     - context data, word k of every line in macro k
     - 512x64
     - 784.48 x 191.34
   * - 4
     - tags, two ways per word
     - 256x16
     - 236.80 x 118.78
   * - 5 to 8
     - pending packets, lane k of every cell in macro 5 + k
     - 512x64
     - 784.48 x 191.34
   * - 9
     - packet descriptors
     - 256x48
     - 596.48 x 118.78
   * - 10
     - feedback queue
     - 256x32
     - 416.64 x 118.78

The macros take 1.349 mm2 together. Every signal pin lies on Metal2 along one
long edge (348 signal pins on a 512x64), and Metal1 to Metal4 are blocked over
the macro.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - drives
   * - ``core_clk``
     - 120 MHz (8.333 ns)
     - everything but the AHB slave and its half of the bridge
   * - ``fabric_clk``
     - 60 MHz (16.667 ns), asynchronous to ``core_clk``
     - AHB slave and the fabric half of the bridge
   * - shift clock
     - 20 MHz on both clock ports, in phase
     - scan shift (``shift`` mode)

The bridge moves one access at a time with a toggle request and acknowledge
through two-flop synchronizers. Address, direction and data are held stable
from the toggle to the acknowledge and are captured as qualified data.
Crossings are bounded with ``set_max_delay -ignore_clock_latency 8.333`` and
``set_false_path -hold`` (R13).

Resets
~~~~~~

There are three reset ports. ``por_rst_n`` and ``fabric_rst_n`` assert
asynchronously and are released through a two-flop synchronizer in their own
domain. ``core_rst_n`` is sampled through a two-flop synchronizer, so the core
takes it at a ``core_clk`` edge. In ``test_mode`` the
synchronizers are bypassed so that scan controls every reset.

.. list-table::
   :header-rows: 1

   * - port
     - clears
     - minimum length
   * - ``por_rst_n``
     - everything in the core domain, including the AXI port state and the
       packet-open flags of both streams
     - 8 ``core_clk`` cycles
   * - ``core_rst_n``
     - the core domain except the AXI port state, the packet-open flags,
       ``CTRL`` and ``CONTEXT_BASE``
     - 8 ``core_clk`` cycles
   * - ``fabric_rst_n``
     - the AHB slave and the fabric half of the bridge
     - 4 ``fabric_clk`` cycles

``por_rst_n`` must be asserted together with the memory system's reset, so
that no R or B beat of a burst that it forgets can arrive later (S2). Inside
the core, ``por_rst_n`` asserts the run reset at once and ``core_rst_n`` at
the third rising ``core_clk`` edge after it falls (the fourth if the first
synchronizer stage goes metastable). The port
registers of the AXI master stop loading from the core at that same edge, so
every path from the run reset into a register outside it is an ordinary
timed one. The core leaves reset only when the AXI port has drained, and the
256 tag words are then cleared before ``s_axis_tready`` can rise (R10).

The minimum lengths come from the bridge, whose two halves must each see a
reset of the other domain however short it is:

- ``core_rst_n`` and ``por_rst_n``: a core reset leaves both halves of the
  bridge running, because clearing the toggles would race with the fabric
  taking an acknowledge. The core half answers every access with ERROR while
  the core is in reset, and the fabric half answers ERROR at once while its
  synchronized copy of the core's reset shows it. That copy passes a two-flop
  synchronizer whose first edge can come up to one fabric period after the
  run reset asserts and can go metastable, so it shows the reset at most
  three fabric periods (50 ns, six core cycles) later. The run reset asserts
  at most four core cycles after ``core_rst_n`` falls and releases more than
  two after it rises, so it lasts at least two cycles less than the core
  reset, which must therefore last 8 core cycles (66.7 ns).
- ``fabric_rst_n``: a fabric reset also clears the core half of the bridge
  through a synchronized copy, so that a half-finished handshake cannot fire
  later. The core half samples it through a two-flop synchronizer and one
  more flop: register writes stop at the third core edge after the fall, and
  the core half is cleared right after that edge (after the fourth if the
  first synchronizer stage goes metastable), within four core periods
  (33.3 ns). The fabric's acknowledge synchronizer then needs two fabric
  edges (33.3 ns) to show the cleared toggle. The 66.7 ns are 4 fabric
  cycles, and the fabric's own two-flop release is kept as margin.

Every pipeline and queue is cleared by the run reset itself. The
AXI drain and the tag clear are timed by the block and extend its internal
reset, so they add nothing to the minimum length.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset (``core_rst_n`` alone) in mid-traffic goes through these steps:

1. The core takes the reset at the third rising ``core_clk`` edge after
   ``core_rst_n`` falls (the fourth if the synchronizer goes metastable), and
   works as usual up to that edge, except that the AXI port loads no new
   burst at it. Right after it ``s_axis_tready``,
   ``m_axis_tvalid`` and ``fb_valid`` fall, and every core register except
   ``CTRL`` and ``CONTEXT_BASE`` takes its reset value. Cached contexts,
   pending packets and queued feedback records are lost, and the flows
   recover through the RoHC repair rules.
2. The AXI port holds any AWVALID, ARVALID or WVALID that is high until it is
   accepted, and issues no new address. An open write burst is finished with
   WSTRB zero, and every outstanding R and B beat is accepted and discarded
   against the port's counters (R9, S2). A write-back whose AW was not yet
   presented is dropped, and a burst cut after some real beats leaves its
   DRAM line partly written, which is one of the contexts lost.
3. When the port is idle the core leaves reset. If the output packet was cut,
   the release first closes it with one beat that has ``tlast`` and the error
   bit set (S5).
4. The core clears the 256 tag words and raises ``s_axis_tready``, with
   ``CTRL`` and ``CONTEXT_BASE`` as software last wrote them. If the input
   packet was cut, the ingress discards beats through the next ``tlast``
   before it takes a first beat (S5).

The AXI port state and the two packet-open flags are cleared only by
``por_rst_n``. At power-up their flops hold random values, and without
``por_rst_n`` the port could wait forever for R beats that were never
requested.

While the core is in reset an AHB access to any register completes with an
ERROR response and has no effect. The fabric domain keeps running.

A fabric reset (``fabric_rst_n`` alone) clears the AHB slave and the core half
of the bridge. The core half is cleared at a ``core_clk`` edge, and register
writes stop at that edge, so a write under way takes effect whole or not at
all. The fabric half keeps the address and data of a request through its
reset, because the core may still be capturing them. The core keeps running
with its registers as they were, and traffic is not disturbed.

Test
----

Scan
~~~~

We use full scan with muxed scan flops in 32 chains of at most 400 flops, with
the fabric domain on chains of its own and no chain ending on the first stage
of a synchronizer. In ``shift`` both clock ports carry the 20 MHz shift clock
in phase. ``test_mode`` bypasses the reset synchronizers and the AXI drain
hold. ``scan_en`` enables every clock gate (``sg13g2_slgcp_1``, test enable on
SCE) and holds every macro's A_MEN, A_BIST_MEN and A_BIST_EN low, so that
shifting never writes a macro or toggles its BIST enable.

Memory BIST
~~~~~~~~~~~

The memory BIST runs March C- at 120 MHz over all 11 macros in parallel
through their BIST ports. A start is accepted only when the block is idle:

- the ingress is closed (``CTRL[0]``) and the ingress, cache, decoder and
  release hold no packet, job or transfer,
- no line is dirty and every write-back has its B response,
- the feedback queue is empty and its last record has been accepted on
  ``fb_`` (S6),
- no test is already running.

Any other start is refused and sets the sticky status bit ``STATUS[5]``,
leaving the block untouched (R10). A_BIST_EN changes only while A_MEN and
A_BIST_MEN have been low for a cycle before and stay low for a cycle after.
March C- takes 10 operations per word and runs twice, with a solid and then
a checkerboard background, so a test keeps ``STATUS[4]`` high for 10,241
cycles (85 us) on the 512-word macros; the 256-word macros finish first. When the test ends the tag words are cleared with
``s_axis_tready`` low, since every macro then holds test background. The
``mbist`` mode times the BIST paths with the BIST enable held at 1, and
``func`` with it at 0.

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle, W = 1.5 H, sized so that the starting
utilization is 53%:

   utilization = (standard-cell area + macro area) / (core area - keep-out area in the core)

The keep-out is a square in the southwest corner with side K = H/5, which
holds the chip's process monitor and probe pads. The core leaves a margin of
eight rows (30.24 um) at the north and south edges for the Metal5 feed bars,
two 12 um bars with 2 um gaps on each edge (28 um). The cell area is that of
the netlist entering placement, as the floorplan stage reads it after
removing the synthesis buffers: 1,152,605 um2 of cells (77,254) and
1,349,285 um2 of macros, 2,501,890 um2 in all, which needs 4.72 mm2 of free
core at 53%. The stage finds the smallest height that gives this, with every
size on the kit's grid (rows of 3.78 um, sites of 0.48 um):

- core height 468 rows = 1769.04 um, so H = 1769.04 + 2 x 30.24 = 1829.52 um,
- W = 1.5 H = 2744.28 um, rounded to 5,717 sites = 2744.16 um,
- K = H/5 = 365.90 um, rounded to the margin and 89 rows = 366.66 um,
- free core = 2744.16 x 1769.04 - 366.66 x (366.66 - 30.24) = 4.731 mm2,
- utilization = 2.502 / 4.731 = 52.9%.

The die is 2744.16 x 1829.52 um (5.02 mm2). This outline is frozen with the
RTL. Starting utilization is judged on the floorplan database, from the
netlist that enters placement. Placement adds the clock tree, scan, timing
and hold repair, spares and tie cells, so the placed utilization and the
placed cell count are reported as figures and not held to 53%. The run
``routed-signoff`` reported 58.97% and 91,193 placed cells, counted without
fill, decap, spares or macros.

The first plan, with the 32,000-cell estimate (0.608 mm2 at 19 um2 a cell),
gave H = 1590 um, W = 2386 um and K = 318 um by the same rule.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - region
     - contents
   * - north-east, flush with the north and east edges
     - context data CD0 to CD3 as a 2 x 2 group, 1749 x 543 um at x 995 to
       2744 and y 1257 to 1799. The top row is R0 and the bottom row MX, so
       all pins face a 160 um central channel that holds the read and write
       registers. A 180 um gap between the columns is the way down to the
       decoder (R7).
   * - north-west, under the AXI pins
     - memory interface, miss table and tag macro, on the 995 um of north edge
       west of the context group, with the tag macro's pins facing the lookup
       logic
   * - south, east of the keep-out
     - pending packets PP0 to PP3 as a second 2 x 2 group with the same
       channel and gap, at x 995 to 2744 and raised (y 195 to 738) so that its
       channel (y 387 to 547) clears the keep-out (R8)
   * - south strip under that group
     - register bank, counters and BIST controller, with the AHB and test
       pins along the south edge east of the keep-out
   * - middle band, y 738 to 1257, west to east
     - ingress, lookup control, decoder and release, with the descriptor
       macro above the packet group and the feedback macro near the east edge

Macro pins always face the logic that uses them, and every macro has a 20 um
halo. Signals cross macros only on Metal5, which also carries the grid there.
The keep-out has no rows, cells, pins, fill or Metal1 to Metal5.

Channels and gaps
~~~~~~~~~~~~~~~~~

Both are sized from the pin counts:

- The central channel takes the registers for every macro pin. Facing each
  pair of macros over 784 um it holds about 280 scan flops (64 read data,
  64 write data and 12 address and control per macro) with their BIST
  compare and hold delay cells, about 24,000 um2. At 60% local density that
  is 51 um of cell rows, which we round up to 16 rows of 3.78 um (60 um). With the two 20 um halos the channel would be 100 um.
  The 280 register outputs then run along the channel to the gap on Metal3
  and Metal5 (0.42 um pitch), about 470 tracks in 100 um, so 60% would be
  used. Global routing showed more demand. About 435 nets leave the east
  half of the context channel through its west end, and at 100 um the
  channel and the lower macros overflowed, so both channels are 160 um (S7).
- The column gap carries the context-data nets to and from the decoder: a
  256-bit line read, a 256-bit context write and about 20 address and control
  nets, about 530 in all. Only the vertical layers Metal2 and Metal4
  (0.48 um pitch) can run down the gap, since Metal5 is horizontal and
  carries the grid. 180 um gives 2 x 375 = 750 tracks, so 71% are used,
  where a 40 um gap would give only 166 (R7).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``s_axis_``, with ``core_clk``, ``core_rst_n`` and ``por_rst_n`` at
       mid-height
     - 103
   * - east
     - ``m_axis_`` and ``fb_``
     - 124
   * - north
     - ``m_axi_``, over the 637 um west of the context group (2.4 um average
       pitch)
     - 266
   * - south, east of the keep-out
     - ``ahb_``, ``fabric_clk``, ``fabric_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in`` and ``scan_out``
     - 161

Power grid
----------

The grid has these layers:

- Metal1 rails, 0.44 um wide, along every row,
- TopMetal1 vertical straps, 4 um wide at a 75 um pitch per net, with a
  via stack down to every rail they cross,
- Metal5 horizontal straps over each SRAM, 2.2 um wide at a 16 um pitch,
  joined to the macro's Metal4 supply pins and to the TopMetal1 straps,
- Metal5 feed bars, 12 um wide, one per net along the north edge and one
  per net along the south edge east of the keep-out, in the eight-row
  margins, joined to every TopMetal1 strap of their net by a TopVia1 array,
- a 12 x 12 um TopMetal1 pad at each feed point, on its net's feed bar,
  joined to it by a TopVia1 array of at least 130 cuts.

The rows have no Metal5 mesh. A mesh there would run parallel to the rails
and relieve only the rail under it, so the rows are fed through the
TopMetal1 stacks, and their spacing is set by the Metal1 current. A rail
segment next to a stack carries the current of the cells out to the middle
of the span to the next stack of its net, so the worst segment lies under
the densest, busiest logic (the decoder's CRC trees). At 100 um per net it
reached 84.6% of the Metal1 limit, so the straps stand 75 um apart, which
cuts that current by a quarter. Each stack is as wide as its strap and
closes the vertical Metal2 and Metal4 tracks under it, so the straps are
4 um wide: the stacks then cover 11% of the core, against 20% with 10 um
straps at 100 um. Nothing but TopMetal1 lies in the keep-out. The block
draws no TopMetal2.

The chip feeds each rail from TopMetal2 at ten points, which are the IR
check's sources (R11):

- five on the north edge at x = (2k + 1) W / 10, k = 0 to 4,
- five on the south edge at x = K + (2k + 1)(W - K) / 10, east of the
  keep-out.

With the frozen outline they are x = 274.4, 823.2, 1372.1, 1920.9 and
2469.7 um on the north edge and x = 604.4, 1079.9, 1555.4, 2030.9 and
2506.4 um on the south edge. A south point at W/10 would lie inside the
keep-out, where no edge bar can exist. The feed bars spread each feed across
the TopMetal1 straps. The chip's TopMetal2 reaches the block only through
TopVia2, so each point must land on a TopMetal1 shape of its own net.

The IR limit is 2% at 1.25 times the power of the peak workload, which is
1.6% (19.2 mV at 1.2 V) at the measured workload power. We expect 60 to
100 mW, or up to 83 mA per rail. Fed from both ends, N TopMetal1 straps of
width w over the height H drop I x 0.021 ohm x H / (8 N w) at mid-height. To
keep that under half the budget (9.6 mV) the straps of one rail need
N w >= 36 um in total. The grid has 36 straps of 4 um per rail, or
144 um. A stock grid (2.2 um TopMetal1 at 75.6 um, no Metal5
mesh) would spread each point feed through the Metal1 rails alone and miss.

Current density is held under 70% of the technology LEF's DC limits and
checked by our own script from the IR run's current files. At 1.25 times
100 mW a feed point carries up to 10.4 mA, which sets these sizes:

.. list-table::
   :header-rows: 1

   * - layer
     - LEF limit
     - 70%
     - need at one feed point
   * - Metal5 edge bar
     - 2 mA/um
     - 1.4 mA/um
     - at least 3.7 um wide for half a feed in each direction
   * - TopVia1
     - 1.4 mA per cut
     - 0.98 mA
     - at least 11 cuts
   * - Via1 to Via4 (20 ohm per cut)
     - 0.4 mA per cut
     - 0.28 mA
     - at least 37 cuts per level where a stack carries a whole feed
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
     - at least 1 um

Fill brings every layer to the kit's density rules, TopMetal1 and TopMetal2
included (25% global). TopMetal2 fill is floating and kept 60 um clear of the
north and south edges, where the chip's rails and taps run (R12).

Budgets
-------

SRAM read path
~~~~~~~~~~~~~~

The slow-corner Liberty gives 6.42 to 6.73 ns from A_CLK to A_DOUT for the
512x64 macro and 5.0 to 5.6 ns for the 256-word macros. At the expected load
(6.66 ns) a read into a scan flop leaves

   8.333 - 0.25 (uncertainty) - 6.66 x 1.05 (OCV) - 0.4 (scan flop setup) = 0.69 ns

for wire and skew, and 0.62 ns at the worst table entry. The read data
register must therefore sit at the macro's pins, with its clock balanced
against the macro's. The SRAM inputs need up to 1.0 ns of hold at the slow
corner and 0.37 ns at the fast corner, so delay cells on address and write
data are expected in the channels.

Port paths
~~~~~~~~~~

Every port is registered next to its pin. The external delays are given in
the integration notes, section Port timing. Inside the block a port path has
the period less the external delay and 0.25 ns of uncertainty:

.. list-table::
   :header-rows: 1

   * - interface
     - left inside the block (ns)
   * - ``s_axis_``
     - 4.78
   * - ``m_axis_``, ``fb_``
     - 4.33
   * - ``m_axi_``
     - 3.48
   * - ``ahb_`` (on the 16.667 ns clock)
     - 8.92
   * - every port in ``shift`` (50 ns)
     - 39.75

Planned size
~~~~~~~~~~~~

The requirements estimate about 32,000 cells. ``MISS_ENTRIES``, the one
sizing parameter, is already at the floor of its range (16), and no unit
carries function beyond what the specification asks. The planned size is
therefore the frozen RTL's synthesized count, 79,593 cells, with neither
padding nor cuts. The floorplan stage removes the synthesis buffers and
splits the cells by unit (``build/flow/reports/cells_by_unit.txt``, written by
``make floorplan`` after ``make synth``, at commit 97ecf72). The estimate
column is the first plan's, for ``MISS_ENTRIES`` = 32.

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 10 9 43

   * - unit
     - estimate
     - cells
     - area (um2)
     - flops
     - reason for the size
   * - ingress
     - 2,200
     - 3,358
     - 54,793
     - 657
     - input buffer, assembly of 256-bit cells from 64-bit beats,
       classification and the cell reservation
   * - packet buffer
     - 2,600
     - 4,288
     - 66,743
     - 774
     - registers at the four macros' pins (256 bits each way), arbitration of
       any access in any cycle, used-cell map
   * - descriptor store
     - 1,500
     - 4,967
     - 74,109
     - 845
     - free map, done and length-error flags for 256 descriptors, each a flop
       per descriptor
   * - context cache
     - 4,600
     - 11,826
     - 186,107
     - 1,946
     - 512 busy and 256 LRU bits, line registers at the data macros' pins,
       tag pipeline with forwarding of tag and miss-table writes, hold
       register
   * - outstanding-miss table
     - 6,000
     - 6,751
     - 93,694
     - 874
     - 16 entries, each arriving ID compared in one cycle with every entry's
       ID and victim ID and with the fill in flight
   * - memory interface
     - 2,100
     - 3,110
     - 48,533
     - 570
     - 256-bit write-back buffer, AXI channel registers, drain counters
   * - decoder
     - 4,200
     - 18,929
     - 248,976
     - 1,994
     - job queue of three with a 256-bit line each (7,313 cells), IR parser
       with CRC-8 over the header cells (4,272), CRC-7 over the rebuilt
       header twice (1,142), W-LSB, header build and IPv4 checksum
   * - release
     - 3,800
     - 14,237
     - 214,108
     - 2,326
     - release queue of four entries with 320-bit headers, payload
       realignment at any octet offset
   * - feedback
     - 400
     - 246
     - 4,928
     - 61
     - queue pointers and port register
   * - register bank and bridge
     - 1,500
     - 3,844
     - 60,780
     - 669
     - 14 counters of 32 bits, control and status registers, both halves of
       the bridge
   * - memory BIST
     - 1,900
     - 4,251
     - 88,782
     - 1,192
     - March C- controller and 11 collars (background, compare, fail flag and
       first failing address each)
   * - SRAM wrappers
     - 1,100
     - 1,236
     - 9,091
     - 0
     - one tie cell for each constant pin (A_DLY and both bit masks, 129 on
       a 512x64 macro) and the enable gating by scan enable. The estimate
       row held the hold delay cells, which timing repair adds later.
   * - resets, synchronizers, top level
     - 100
     - 211
     - 1,961
     - 7
     - reset synchronizers with their test bypass, and the core run flag
   * - total
     - 32,000
     - 77,254
     - 1,152,605
     - 11,915
     -

The total is 79,593 cells at synthesis. The floorplan stage removes the
synthesis buffers and gives each constant pin a tie cell of its own, which
leaves 77,254. Scan replacement turns all 11,915
flops into scan flops, and the clock tree, hold and timing repair and the
spares add cells after the floorplan.

The gap to the estimate lies mostly in units whose state is wide words held
in flops: the decoder's job queue of three lines, the release queue of four
320-bit headers, the per-descriptor flags and the 768 busy and LRU bits.
Each miss entry costs about 420 cells (6,751 for 16 entries), so the 32 of
the first plan would add about 6,700. The first synthesis
(run ``first-synthesis``, ``MISS_ENTRIES`` = 32 and a release queue of
eight) gave 106,045 cells. Since then the release queue was cut to four entries
and ``MISS_ENTRIES`` set to 16, the floor of its range. The
miss rate that the block can absorb scales with ``MISS_ENTRIES``.

Supported packet formats
------------------------

The block supports the following subset of profiles 0x0001 and 0x0002:

- IR (with and without the dynamic chain), IR-DYN, UO-0, UO-1 (with UO-1-ID
  and UO-1-TS for profile 0x0001) and UOR-2 (with UOR-2-ID and UOR-2-TS),
  in U-mode and O-mode,
- the context ID on ``s_axis_tuser`` and no CID octet in the packet,
- IPv4 only, without IP options or fragments, with NBO set,
- empty extension header and CSRC lists, RTP RX, X and CC zero,
- no extensions, no segmentation and no padding octets.

The exact formats and field restrictions are given in the interface
description, section Packet formats. A packet outside the subset is dropped
without output and counted. A packet whose first byte is no listed type is
dropped by the ingress and counted as a bad type, with no lookup. Any other
packet outside the subset is counted as dropped by the decoder and leaves the
context unchanged. In O-mode a dropped packet whose
context is in NC or SC also makes a STATIC-NACK record, and one in FC makes
none. The flow then recovers through the repair rules of the compressor.

RTL freeze
----------

RTL freeze is declared at commit 38abc11, the last change of ``rtl/``. The
outline (2744.16 x 1829.52 um) is fixed with it. A later change of the RTL needs a
reason from a report, a review or a failing test, and is recorded in the
runs.

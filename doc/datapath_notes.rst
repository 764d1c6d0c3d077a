Datapath notes
==============

The datapath carries each packet from ``s_axis_`` into the packet buffer and
from there, behind its rebuilt header, to ``m_axis_``. It is made of five
units: the ingress, the packet buffer, the descriptor store, the release and
the feedback queue. The cache and the decoder sit between ingress and release
and see only the lookup and the release entry. These notes give the rules that
the specification and the testbench need beyond the unit handshakes in the
microarchitecture note.

Ingress
-------

Beats enter a two-entry input buffer, so that ``s_axis_tready`` comes from a
flop. The ready flop is low in reset, while ``cache_ready`` is low, while the
buffer is full, and while ``cfg_close`` is set and the next beat would start a
packet. A closed ingress therefore finishes the packet it is in and takes
nothing more. The input buffer fills, and ready falls, whenever the head beat
cannot be taken:

- a first beat waits for a free descriptor, for 64 held cells (see below), for
  the packet before it to finish its cell writes, and for the lookup of an
  IR or IR-DYN packet before it to be accepted;
- a UO first beat is taken only in the cycle in which its lookup is accepted.

The ingress classifies by the first byte alone, as in the packet formats
table, and extracts no fields. ``lookup.hdr`` is the raw first beat with every
byte that ``tkeep`` marks null set to zero. A UO packet is looked up from its
first beat, in the cycle after the edge that accepted it, which is edge 1 of
the hit pipeline. An IR or IR-DYN packet is looked up once its first two cells,
or all its cells if it has fewer, are written.

A packet of a bad type is taken and dropped in the ingress. It gets no
descriptor, no cells and no lookup, and it is counted in ``EV_IN_PACKET`` and
``EV_IN_BAD_TYPE``. Dropping it there costs no buffer space or cache lookup,
and since it would make no output, the order of the other packets of its flow
is not changed. It makes no feedback record either, because its context is
never read.

Cells and length
~~~~~~~~~~~~~~~~

The declared length L on the first beat fixes the packet's cells, ceil(L / 32)
of them, and the payload that goes out. The received length is 8 bytes per beat
before the last, plus the bytes set in ``tkeep`` on the last (contiguous from
byte 0). The rules are:

- bytes beyond L are taken and discarded up to ``tlast``;
- a packet that ends before L is padded with zero bytes up to L, so its
  output length still matches its rebuilt IPv4 and UDP lengths;
- either mismatch sets the length-error bit given with ``desc_done`` and
  pulses ``EV_IN_LENGTH_ERROR``, also for a bad type;
- a packet declared with L = 0 uses no cells and is dropped by the decoder,
  because L is shorter than any compressed header.

Each cell is written once, in the cycle after its last beat, with
``write_lanes`` set up to the lane of the last declared byte. Lanes not yet
received are written as zero. ``desc_done`` is given in the cycle of the last
cell write, or later for a packet with extra bytes, so a descriptor that shows
done always has all its cells written. ``rx_cells`` counts the cell writes of
``rx_desc`` that have landed, and ``rx_active`` stays high from the first beat
until ``desc_done``.

Cell reservation
~~~~~~~~~~~~~~~~

The ingress takes cells ahead of need, one per cycle in ring order, until it
holds 64 (the largest packet). A first beat waits until all 64 are held, and
its packet then takes its ceil(L / 32) cells from them. A packet that has
started therefore never waits for a cell.

The release needs this. It follows a long packet through the buffer while the
packet still arrives, and its queue is in decode order, not arrival order.
If the ingress could stop inside packet A for the next ring cell, and that cell
belonged to an older packet B that missed and was pushed to the release behind
A, then A would wait for B's cell, B for A's release and the block would hang.
The cost is that up to 64 of the 512 cells are held empty, so 448 cells are
left for packets waiting on misses.

Packet buffer
-------------

A cell is the four 512x64 macros at one address, lane k in macro k. A write is
never held. A read is granted in a cycle without a write to the lowest
requesting port (0 cache replays, 1 decoder IR headers, 2 release), and the
four lanes are registered beside the macros so that ``read_data`` and the
port's ``read_valid`` come two cycles after the grant. ``read_data`` holds only
in that cycle. A UO packet can join a waiting list from its first beat, so the
replay port is held while its packet (``replay_desc``) is being received and
none of its cells has landed. The hold is a registered flag, and the read is
granted at the earliest in the second cycle after the first cell's write.

The used-cell map is 512 flops. ``alloc_used`` shows the map for
``alloc_index`` in the same cycle, an allocation or free takes effect at the
next edge, and one of each can occur in a cycle on different cells.

Descriptor store
----------------

The free list is a 256-bit map in flops and ``free_index`` is its lowest free
entry, found from the registered map and registered again. ``free_valid`` is
low in the cycle after an allocation, while that result is stale. The done and
length-error bits are flops, set by ``done`` and cleared when the descriptor is
released, and ``query_done`` and ``query_length_error`` are read from them in
the same cycle. The ingress writes the ``desc_t`` in the cycle after the first
beat, leaving the ``successor`` field alone through the bit mask. A write always
wins the macro. A link from the miss table writes only the ``successor`` field,
in the first cycle without a write, and a read is granted in any cycle without
a write or a waiting link and returns two cycles later.

Release
-------

The release queue holds four ``release_t`` entries. ``space`` is four minus
the entries held, counting every push up to the previous edge, so a decoder
that pushes in two consecutive cycles must count its own push of the cycle
before. An entry keeps its slot until its last beat has been sent, or until it
is freed if it is a drop entry.

Output packet
~~~~~~~~~~~~~

An entry with H = 40 header bytes (``rtp`` set) or H = 28 gives this packet:

.. list-table::
   :header-rows: 1

   * - output bytes
     - content
   * - 0 to H - 1
     - ``header`` bytes 0 to H - 1
   * - H onward
     - packet bytes ``comp_len`` to L - 1, as stored (zero-padded if short)

The output length is H + L - ``comp_len``, and only H when L is not above
``comp_len``. Every beat but the last is full, the last has ``tkeep`` set from
byte 0 for the bytes left, and ``tuser[13:0]`` is the context ID on every beat.
``tuser[14]`` on the last beat is the descriptor's length-error bit, and it is
zero on every other beat. Packets follow one another with no idle cycle
whenever their data is in the buffer and the receiver is ready.

Timing
~~~~~~

When the release is idle, an entry pushed in one cycle has its first beat in
the output register at the edge that takes the push, so ``m_axis_tvalid`` rises
one cycle after the push. With the decoder pushing at edge 11, the first beat
is taken at edge 12, two cycles inside the 14-cycle budget. The rest of the
header needs no buffer data. The payload read is issued in the cycle after the
push, so a 28-byte header with the receiver always ready has one idle cycle
before its fourth beat when it starts from idle. Packets that follow a busy
release have their first payload cell read ahead and have no idle cycle. With
back-to-back 64-byte outputs the release sends one packet every 8 cycles.

The output registers have a skid register behind them, so that
``m_axis_tready`` only steers the output and skid registers. A beat, once
valid, is held unchanged until it is taken.

Buffer reads and frees
~~~~~~~~~~~~~~~~~~~~~~

The fetch side of the release works through the entries in queue order, up to
two cells ahead of the output. For each entry it:

- reads, in order, the cells from the one holding byte ``comp_len`` to the last
  cell, each once it is readable;
- frees each cell at the edge after its read is granted, and the cells before
  byte ``comp_len`` once they are readable, without reading them;
- waits for ``query_done``, keeps the length-error bit for the last beat and
  releases the descriptor.

A cell is readable when ``query_done`` is set, or when ``rx_active`` is set,
``rx_desc`` is this entry's descriptor and the cell index is below
``rx_cells``. The last beat of a packet is sent only after its descriptor was
done, so a packet that is still arriving, or still discarding extra bytes,
holds its last beat until ``tlast`` has been received. A drop entry reads
nothing, frees all its cells and its descriptor the same way, and makes no
output. The descriptor is released before the last beat when the output is
behind the fetch side, which is safe because nothing reads it after the push.

Feedback queue
--------------

Records are kept in the 256x32 macro in arrival order. A push always wins the
macro and a record that finds 256 waiting is dropped. ``EV_FEEDBACK`` counts the
queued records and ``EV_FEEDBACK_LOST`` the dropped ones. The macro read goes
straight into the ``fb_data`` register, and a read is issued only while that
register is empty, so the queue drains one record every three cycles at most.
That is above the decoder's rate of one record per four cycles. ``idle`` is high
when the queue is empty and the last record has been taken on ``fb_``, which is
the condition the memory BIST start needs.

Core reset in mid-packet
------------------------

Each stream has a packet-open flag that follows the framing seen at its port
and that only ``por_n`` clears. A core reset alone leaves it as it was.

.. list-table::
   :header-rows: 1

   * - stream
     - after a core reset with the flag set
   * - input
     - beats are taken (once ``cache_ready`` is high) and discarded up to and
       including ``tlast``, then packets are taken as usual
   * - output
     - in the first cycle after the reset the release makes one beat with
       ``tlast`` set, ``tkeep`` and ``tdata`` zero and ``tuser`` =
       {1, context ID of the cut packet}, and makes nothing else until it is
       taken

The closing beat carries no bytes, so that the cut packet grows by none, and
its error bit tells the receiver to discard it. A core reset between packets,
and a power-on reset, make no closing beat. Packets that were in the block when
the reset came are lost, with their cells and descriptors, since the buffer map
and free list are reset with them.

Rules for the neighbouring units
--------------------------------

- The decoder pushes a release entry only with ``space`` above zero after
  counting its own push of the previous cycle, and sets ``comp_len`` below H.
- The decoder drops a packet whose declared length is below ``comp_len``.
- The cache accepts the UO lookup in the cycle it is offered when the pipeline
  is free, since the first beat waits for it. ``lookup_valid`` never depends on
  ``lookup_ready`` and is held with its fields until accepted.
- ``lookup.ptype`` is never ``PT_BAD``.

Trial synthesis
---------------

Yosys (read_slang, synth, ABC mapped to the SG13G2 slow library), without
placement. The counts exclude the macros.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - of which flops
   * - ingress
     - 2,673
     - 657
   * - packet buffer
     - 2,728
     - 774
   * - descriptor store
     - 3,497
     - 828
   * - release
     - 12,872
     - 3,817
   * - feedback queue
     - 197
     - 61

The release queue is most of the release, because each entry holds a 320-bit
header in flops. With eight entries the release mapped to 12,872 cells and
with four, the depth now used, to 8,256.

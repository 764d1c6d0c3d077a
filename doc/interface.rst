aswan_rohcd interface
=====================

``aswan_rohcd`` meets the modem on a 64-bit input stream, a 64-bit output
stream, a 32-bit feedback port and an AXI4 master to the context table in
DRAM, all on ``core_clk``, and on an AHB-Lite slave for its registers on
``fabric_clk``. Signals are active high unless their name ends in ``_n``. On
every 64-bit stream byte 0 of a beat is ``tdata[7:0]`` and ``tkeep[0]``, and
multi-octet packet fields are in network byte order.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 120 MHz
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     - core reset, at least 8 ``core_clk`` cycles
   * - ``por_rst_n``
     - 1
     - in
     - asynchronous
     - power-on reset, asserted with the memory system's reset, at least
       8 ``core_clk`` cycles
   * - ``fabric_clk``
     - 1
     - in
     -
     - fabric clock, 60 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - 1
     - in
     - asynchronous
     - fabric reset, at least 4 ``fabric_clk`` cycles

Input stream (AXI4-Stream slave)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``s_axis_tdata``
     - 64
     - in
     - ``core_clk``
     - packet octets
   * - ``s_axis_tkeep``
     - 8
     - in
     - ``core_clk``
     - valid octets
   * - ``s_axis_tlast``
     - 1
     - in
     - ``core_clk``
     - last beat of a packet
   * - ``s_axis_tuser``
     - 25
     - in
     - ``core_clk``
     - declared length in octets [24:14], context ID [13:0], on the first
       beat only
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``core_clk``
     - beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - ``core_clk``
     - beat accepted

Output stream (AXI4-Stream master)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``m_axis_tdata``
     - 64
     - out
     - ``core_clk``
     - rebuilt header and payload octets
   * - ``m_axis_tkeep``
     - 8
     - out
     - ``core_clk``
     - valid octets
   * - ``m_axis_tlast``
     - 1
     - out
     - ``core_clk``
     - last beat of a packet
   * - ``m_axis_tuser``
     - 15
     - out
     - ``core_clk``
     - error [14] on the last beat, context ID [13:0] on every beat
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``core_clk``
     - beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - ``core_clk``
     - beat accepted

Feedback
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``fb_data``
     - 32
     - out
     - ``core_clk``
     - feedback record
   * - ``fb_valid``
     - 1
     - out
     - ``core_clk``
     - record valid
   * - ``fb_ready``
     - 1
     - in
     - ``core_clk``
     - record accepted

Context memory (AXI4 master)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal is clocked by ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - name
     - width
     - dir
     - meaning
   * - ``m_axi_awid``
     - 6
     - out
     - write ID
   * - ``m_axi_awaddr``
     - 32
     - out
     - line address, ``CONTEXT_BASE`` + 32 x context ID
   * - ``m_axi_awlen``
     - 8
     - out
     - always 3 (four beats)
   * - ``m_axi_awsize``
     - 3
     - out
     - always 3 (eight octets)
   * - ``m_axi_awburst``
     - 2
     - out
     - always 1 (INCR)
   * - ``m_axi_awvalid``
     - 1
     - out
     - write address valid
   * - ``m_axi_awready``
     - 1
     - in
     - write address accepted
   * - ``m_axi_wdata``
     - 64
     - out
     - line word, beat k carrying word k
   * - ``m_axi_wstrb``
     - 8
     - out
     - 0xFF, or 0x00 while an open burst is drained after a core reset
   * - ``m_axi_wlast``
     - 1
     - out
     - fourth beat
   * - ``m_axi_wvalid``
     - 1
     - out
     - write data valid
   * - ``m_axi_wready``
     - 1
     - in
     - write data accepted
   * - ``m_axi_bid``
     - 6
     - in
     - response ID
   * - ``m_axi_bresp``
     - 2
     - in
     - write response
   * - ``m_axi_bvalid``
     - 1
     - in
     - response valid
   * - ``m_axi_bready``
     - 1
     - out
     - response accepted
   * - ``m_axi_arid``
     - 6
     - out
     - read ID
   * - ``m_axi_araddr``
     - 32
     - out
     - line address, ``CONTEXT_BASE`` + 32 x context ID
   * - ``m_axi_arlen``
     - 8
     - out
     - always 3 (four beats)
   * - ``m_axi_arsize``
     - 3
     - out
     - always 3 (eight octets)
   * - ``m_axi_arburst``
     - 2
     - out
     - always 1 (INCR)
   * - ``m_axi_arvalid``
     - 1
     - out
     - read address valid
   * - ``m_axi_arready``
     - 1
     - in
     - read address accepted
   * - ``m_axi_rid``
     - 6
     - in
     - read data ID
   * - ``m_axi_rdata``
     - 64
     - in
     - line word, beat k carrying word k
   * - ``m_axi_rresp``
     - 2
     - in
     - read response
   * - ``m_axi_rlast``
     - 1
     - in
     - fourth beat
   * - ``m_axi_rvalid``
     - 1
     - in
     - read data valid
   * - ``m_axi_rready``
     - 1
     - out
     - read data accepted

Configuration (AHB-Lite slave)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal is clocked by ``fabric_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - name
     - width
     - dir
     - meaning
   * - ``ahb_hsel``
     - 1
     - in
     - slave selected
   * - ``ahb_haddr``
     - 12
     - in
     - byte address of the register
   * - ``ahb_htrans``
     - 2
     - in
     - transfer type, NONSEQ and SEQ taken as single accesses
   * - ``ahb_hwrite``
     - 1
     - in
     - write when set
   * - ``ahb_hsize``
     - 3
     - in
     - access size, only 2 (word) is accepted
   * - ``ahb_hburst``
     - 3
     - in
     - ignored, every beat is a single access
   * - ``ahb_hprot``
     - 4
     - in
     - ignored
   * - ``ahb_hwdata``
     - 32
     - in
     - write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - 1
     - out
     - transfer complete, low for wait states
   * - ``ahb_hrdata``
     - 32
     - out
     - read data; changes only when an access through the bridge completes
   * - ``ahb_hresp``
     - 1
     - out
     - ERROR when set (two-cycle response)

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``scan_en``
     - 1
     - in
     - shift clock
     - scan shift enable, also enables every clock gate and holds every macro
       disabled
   * - ``test_mode``
     - 1
     - in
     - static
     - scan test, bypasses the reset synchronizers
   * - ``scan_in``
     - 32
     - in
     - shift clock
     - chain inputs
   * - ``scan_out``
     - 32
     - out
     - shift clock
     - chain outputs, low until the chains are stitched

Streams
-------

Input stream
~~~~~~~~~~~~

A packet is a run of beats ending with ``tlast``. Its first beat carries the
declared length (0 to 2047 octets) and the context ID on ``s_axis_tuser``,
which is ignored on other beats. ``tkeep`` is all ones on every beat but the
last, where it is set contiguously from lane 0. The last beat keeps at least
one octet. The received length is eight times the number of beats before the
last, plus the octets kept in the last.

The block uses the declared length L for the output. Octets beyond L are
accepted and discarded up to ``tlast``, and a packet that ends before L is
padded with zero octets up to L. Either mismatch is counted (event 2), also
for a bad type, and the packet is decoded as usual, its output carrying
``tuser[14]`` set on its last beat. The last beat of an output packet is sent
only after its input packet has ended, also when octets beyond L are still
being discarded. A declared length of 0 uses no cells and is dropped by the
decoder, being shorter than any compressed header.

``s_axis_tready`` is low while the core is in reset, while the tag words are
cleared after a reset or a BIST test, and while the ingress is closed
(``CTRL[0]``) at a packet boundary. Setting ``CTRL[0]`` in mid-packet takes
effect after that packet's ``tlast``. ``s_axis_tready`` also falls as
back-pressure while the miss table is full, both ways of the set being looked
up are busy, a replay is waiting, or the packet buffer or the descriptors are
full. ``s_axis_tready`` falls once all 256 descriptors are in use and the
two-beat input buffer is full. At most eight packets of 2,047 octets wait on
misses at once. The eighth takes the 64 reserved cells, and no further first
beat is taken until one of them leaves.

Output stream
~~~~~~~~~~~~~

Each output packet is the rebuilt header (40 octets for profile 0x0001, 28 for
0x0002) followed by the payload, which is the declared length less the
compressed header length. ``tkeep`` is all ones on every beat but the last,
where it is set contiguously from lane 0. ``tuser[13:0]`` carries the
packet's context ID on every beat, and ``tuser[14]`` is set only on the last
beat of a packet with a length error. A beat, once valid, stays valid and
unchanged until it is accepted, except at a core reset (see Resets at the
ports).

Packets of one flow leave in the order in which they arrived. Packets of
different flows may leave in any order.

Feedback records
~~~~~~~~~~~~~~~~

Each record is one 32-bit word, offered with ``fb_valid`` and held until
``fb_ready`` accepts it, except at a core reset (see Resets at the ports).
Records leave in the order in which the decoder made them, so the records of
one flow follow its packets' arrival order. The queue offers at most one
record every three cycles.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:30]
     - acktype: 0 ACK, 1 NACK, 2 STATIC-NACK
   * - [29:28]
     - mode: 2 (O-mode), since U-mode sends no records
   * - [27:16]
     - SN[11:0]
   * - [15:14]
     - 0
   * - [13:0]
     - context ID

The queue holds 256 records. A record that finds the queue full is dropped and
counted (event 13). With ``fb_ready`` held low the block holds 257 records,
256 in the queue and one offered on ``fb_``, and drops the next.

Context memory
--------------

Each context is one line of 32 octets at ``CONTEXT_BASE`` + 32 x ID, read by a
fill and written by a write-back, each a single 4-beat INCR burst of eight
octets a beat. Beat k carries word k, bits [64k+63:64k] of the line:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - bits
     - field
   * - [255:226]
     - reserved, zero in new lines, kept unchanged
     - [122:107]
     - UDP source port
   * - [225:224]
     - state: 0 NC, 1 SC, 2 FC
     - [106:91]
     - UDP destination port
   * - [223]
     - profile 0x0001 when set, 0x0002 when clear
     - [90]
     - ``udp_csum_on``
   * - [222]
     - O-mode when set, U-mode when clear
     - [89:58]
     - RTP SSRC
   * - [221:190]
     - IPv4 source
     - [57]
     - RTP P
   * - [189:158]
     - IPv4 destination
     - [56]
     - RTP X, always 0
   * - [157:150]
     - TOS
     - [55]
     - RTP M
   * - [149:142]
     - TTL
     - [54:48]
     - RTP PT
   * - [141:126]
     - last IP-ID
     - [47:32]
     - SN (RTP SN, or the profile 0x0002 SN)
   * - [125], [124], [123]
     - DF, RND, NBO
     - [31:0]
     - TS

For profile 0x0002 the decoder does not use the RTP fields and TS. A context
that has never been written is all zeros, which is NC in U-mode.

The port follows AXI4 with these properties:

- Every VALID, once high, stays high with its payload unchanged until it is
  accepted, also through a core reset.
- ARID is the number of the miss entry (0 to ``MISS_ENTRIES`` - 1). AWID is
  the number of the evicting entry for a victim and 63 for a flush
  write-back.
- There is up to one read in flight per entry. Writes go one W burst at a
  time, with up to one per entry awaiting its B and one flush write-back at a
  time. AW and the first W beat are raised in the same cycle, and the slave
  may accept W before AW. The next AW waits until both the AW and the last W
  beat of the previous burst are accepted.
- No two bursts in flight in one direction share an ID, and no two bursts in
  flight address one line, whatever their direction. The slave may therefore
  return responses of different IDs in any order and may interleave the R
  beats of different bursts.
- ``bready`` rises at the third ``core_clk`` edge after ``por_rst_n`` rises,
  and stays high. ``rready`` is low
  only while the block's R queue is full, and high during the drain after a
  core reset.
- A response of SLVERR or DECERR is counted once per burst (event 7). A fill
  with an error on any beat gives a line of zeros (NC). A write-back with an
  error is not repeated.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. All registers are 32 bits and
word aligned, and every register lives in the core domain, reached through
the bridge with a variable number of wait states. An access of any size other
than a word, to an unaligned or unmapped address, or while the core is in
reset completes with an ERROR response and has no effect. A write to a
read-only register completes normally and has no effect, and IDLE and BUSY
transfers get a zero-wait OKAY. Bits that a register does not list read as
0, and writes to them have no effect.

.. list-table::
   :header-rows: 1
   :widths: 13 22 17 48

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524F4843
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ingress close, [1] new contexts in O-mode, reset value 0
   * - 0x008
     - ``COMMAND``
     - WO
     - [0] flush (write back every dirty line), [1] start memory BIST, reads 0
   * - 0x00C
     - ``STATUS``
     - RO, W1C on [5] and [6]
     - [0] idle, [1] flush busy, [2] dirty lines present, [3] tag words
       cleared, [4] BIST busy, [5] BIST start refused (sticky), [6] BIST done
       (sticky), [7] BIST passed
   * - 0x010
     - ``CONTEXT_BASE``
     - RW
     - [31:5] base of the context table in DRAM, [4:0] read as 0, reset value 0
   * - 0x014
     - ``BIST_FAIL``
     - RO
     - [10:0] fail flag of each macro
   * - 0x040 + 4m
     - ``BIST_ADDR`` m = 0..10
     - RO
     - [8:0] first failing address of macro m
   * - 0x080 + 4e
     - ``COUNT`` e = 0..13
     - RO, any write clears
     - count of event e, saturating at 0xFFFFFFFF

``CTRL`` and ``CONTEXT_BASE`` keep their values through a core reset and
take their reset values only on ``por_rst_n``. Every other register takes its
reset value on a core reset.

``STATUS[0]`` is high when the ingress, cache, decoder and release are all
idle, every write-back has its B response, no line is dirty, the feedback
queue is empty with its last record accepted on ``fb_``, and the ingress is
closed. ``STATUS[0]`` stays high while a test runs with ``CTRL[0]`` set, and
is low while the tag words are cleared after it. A BIST start while it is low, or while
``STATUS[4]`` is high, is refused and sets ``STATUS[5]``. A start that is
taken clears ``STATUS[6]``, ``STATUS[7]``, ``BIST_FAIL`` and ``BIST_ADDR``.
At the end of a test ``STATUS[4]`` falls in the same cycle as ``STATUS[6]``
rises, and ``STATUS[7]`` is valid once ``STATUS[6]`` is set. The tag words are
then cleared with ``STATUS[0]`` and ``STATUS[3]`` low, so a start is refused
until the clear has finished.
Macro index m: 0 to 3 context data, 4 tags, 5 to 8 pending packets,
9 descriptors, 10 feedback queue.

A flush stops new lookups at once, lets the waiting lists replay until the
miss table is empty, then writes back every valid dirty line one at a time
(AWID 63) and marks it clean. A flush reads all 256 tag words, also when no
line is dirty. ``STATUS[1]`` falls once that walk has ended and every flush
write-back has its B response. The ingress goes on taking beats until its
buffers are full. A flush command while ``STATUS[1]`` is high is ignored.

Event index e is the ``EV_*`` number of the package. Each event is counted
when its unit handles the packet. Event 0 is counted when the ingress takes
the first beat from its two-beat input buffer, which for a UO packet is when
the cache takes its lookup. While ``s_axis_tready`` is low, a count can
therefore trail the port by up to two packets.

.. list-table::
   :header-rows: 1
   :widths: 6 22 72

   * - e
     - event
     - counted once for
   * - 0
     - ``EV_IN_PACKET``
     - every packet whose first beat is accepted
   * - 1
     - ``EV_IN_BAD_TYPE``
     - every packet whose first byte is no listed type, dropped by the
       ingress
   * - 2
     - ``EV_IN_LENGTH_ERROR``
     - every packet whose received length differs from its declared length
   * - 3
     - ``EV_HIT``
     - every arriving packet whose lookup finds its line (replays are not
       counted)
   * - 4
     - ``EV_MISS``
     - every arriving packet whose lookup allocates an entry or joins a
       waiting list
   * - 5
     - ``EV_FILL``
     - every completed fill
   * - 6
     - ``EV_WRITE_BACK``
     - every dirty line copied to the write-back buffer
   * - 7
     - ``EV_AXI_ERROR``
     - every burst with a SLVERR or DECERR response
   * - 8
     - ``EV_DECODED``
     - every packet whose CRC-3, CRC-7 or CRC-8 passes, except an IR or
       IR-DYN whose content check then fails (event 10)
   * - 9
     - ``EV_CRC_FAIL``
     - every packet whose CRC-3, CRC-7 or CRC-8 fails
   * - 10
     - ``EV_DROPPED``
     - every packet that the decoder drops without output for another reason
       than a failed CRC
   * - 11
     - ``EV_OUT_PACKET``
     - every packet sent on ``m_axis_``. The beat that closes a cut output
       packet after a core reset is not counted.
   * - 12
     - ``EV_FEEDBACK``
     - every feedback record written to the queue
   * - 13
     - ``EV_FEEDBACK_LOST``
     - every record dropped because the queue was full

Every packet that reaches the decoder gives exactly one of events 8, 9 and 10.

Packet formats
--------------

The context ID comes on ``s_axis_tuser``, so packets carry no CID octet.
Profiles 0x0001 (IPv4/UDP/RTP) and 0x0002 (IPv4/UDP) are supported with IPv4
only, no IP options or fragments, NBO set, empty extension header and CSRC
lists (each sent as the single octet 0x00), RTP RX, X and CC zero, no
extensions (X = 0 in UO-1-ID and UOR-2), no segmentation and no padding
octets. A packet outside this subset is dropped and counted.

The ingress classifies by the first byte alone:

.. list-table::
   :header-rows: 1

   * - first byte
     - type
   * - 0xFC, 0xFD
     - IR without and with the dynamic chain
   * - 0xF8
     - IR-DYN
   * - 0xxxxxxx
     - UO-0
   * - 10xxxxxx
     - UO-1 family
   * - 110xxxxx
     - UOR-2 family
   * - any other
     - bad type, dropped and counted by the ingress, with no lookup and no
       feedback record

The header length and fields of UO packets depend on the context, so they are
extracted by the decoder, after the context is read.

IR and IR-DYN
~~~~~~~~~~~~~

An IR packet is the type, the profile octet (0x01 or 0x02), the CRC-8, the
static chain and, for 0xFD, the dynamic chain. An IR-DYN is 0xF8, the profile
octet, the CRC-8 and the dynamic chain. The chains are, in order:

.. list-table::
   :header-rows: 1

   * - part
     - octets
     - content
   * - IPv4 static
     - 10
     - version 4 in the upper nibble (the lower nibble is not checked),
       protocol 17, source, destination
   * - UDP static
     - 4
     - source port, destination port
   * - RTP static (0x0001)
     - 4
     - SSRC
   * - IPv4 dynamic
     - 6
     - TOS, TTL, IP-ID, flags octet (DF bit 7, RND bit 6, NBO bit 5), 0x00
   * - UDP dynamic
     - 2 (0x0001), 4 (0x0002)
     - checksum, and for 0x0002 then the 16-bit SN
   * - RTP dynamic (0x0001)
     - 9
     - 0x80 or 0xA0 (V = 2, P), M and PT, SN, TS, 0x00

An IR with the dynamic chain is 38 octets for 0x0001 and 27 for 0x0002, and
an IR-DYN is 20 and 13. All multi-octet fields are in network byte order. A
non-zero UDP checksum in the chain sets ``udp_csum_on``. An IR without the
dynamic chain keeps the dynamic fields of the context and is sent on with its
UDP checksum rebuilt as zero, since it carries no checksum value. An IR of
profile 0x0002 writes zero into the RTP fields and TS. NBO clear in an IR or
IR-DYN is outside the subset whatever RND is.

UO packets
~~~~~~~~~~

Bits are listed from the most significant bit of the first octet.

.. list-table::
   :header-rows: 1

   * - profile, RND
     - format
     - octets
   * - both
     - UO-0
     - ``0 SN(4) CRC3``
   * - 0x0001, RND 1
     - UO-1
     - ``10 TS(6)``, ``M SN(4) CRC3``
   * - 0x0001, RND 0
     - UO-1-ID
     - ``100 IPID(5)``, ``X SN(4) CRC3``
   * - 0x0001, RND 0
     - UO-1-TS
     - ``101 TS(5)``, ``M SN(4) CRC3``
   * - 0x0001, RND 1
     - UOR-2
     - ``110 TS(5)``, ``TS(1) M SN(6)``, ``X CRC7``
   * - 0x0001, RND 0
     - UOR-2-ID
     - ``110 IPID(5)``, ``0 M SN(6)``, ``X CRC7``
   * - 0x0001, RND 0
     - UOR-2-TS
     - ``110 TS(5)``, ``1 M SN(6)``, ``X CRC7``
   * - 0x0002, RND 0
     - UO-1
     - ``10 IPID(6)``, ``SN(5) CRC3``
   * - 0x0002
     - UOR-2
     - ``110 SN(5)``, ``X CRC7``

The base header is followed by the IP-ID (2 octets) when RND is set and by the
UDP checksum (2 octets) when ``udp_csum_on`` is set, in that order. For
0x0001 with RND 1 the T bit does not exist and UOR-2 carries 6 TS bits. A
UO-1 of 0x0002 with RND set, or X set, is outside the subset. UO-0 and
UO-1-ID, the formats without an M bit, leave M at 0, and UOR-2-ID takes M
from its M bit.

Decoding
~~~~~~~~

W-LSB: a field of k received bits with reference v and shift p decodes to the
one value in [v - p, v - p + 2^k - 1], modulo the field width, whose k low
bits are the received bits. With k = 0 the value is v.

.. list-table::
   :header-rows: 1

   * - field
     - reference
     - p
   * - SN (16 bits)
     - context SN
     - 1 for profile 0x0001, -1 for profile 0x0002
   * - TS (32 bits, unscaled)
     - context TS
     - 2^(k-2) - 1
   * - IP-ID offset, RND 0
     - context IP-ID minus context SN
     - 0

With RND 0 the IP-ID is the decoded SN plus the decoded offset. With RND 1 it
is the 2 octets that follow the base header.

CRC-3 (polynomial 1 + x + x^3), CRC-7 (1 + x + x^2 + x^3 + x^6 + x^7) and
CRC-8 (1 + x + x^2 + x^8) all start from all ones and take each octet least
significant bit first. For each bit b, f = crc[0] xor b, crc is shifted right
by one, and if f is set crc is XORed with 0x6, 0x79 or 0xE0. CRC-8 covers the
whole IR or IR-DYN header with its CRC octet taken as zero. CRC-3 and CRC-7
cover the rebuilt uncompressed header, 40 or 28 octets, with its CRC-STATIC
octets first and its CRC-DYNAMIC octets after them (RFC 3095, section 5.9.2).
With octets numbered within each header, the order is IPv4 0-1, 6-9, 12-19,
UDP 0-3, RTP 0, 8-11, then IPv4 2-5, 10-11, UDP 4-7, RTP 1-7. Profile 0x0002
has no RTP octets.

States and feedback
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - packet
     - CRC passes
     - CRC fails
   * - any
     - IR
     - static (and dynamic) part replaced, FC with the dynamic chain, else SC
       from NC and unchanged from SC or FC
     - context unchanged
   * - SC, FC
     - IR-DYN
     - dynamic part replaced, FC
     - context unchanged
   * - FC
     - UO-0, UO-1
     - SN, TS, IP-ID and M updated
     - SC
   * - SC, FC
     - UOR-2
     - updated, FC
     - SC
   * - NC
     - other than IR
     - dropped
     -
   * - SC
     - UO-0, UO-1
     - dropped
     -

The mode in effect is the line's own mode bit. An IR with the dynamic chain
sets the mode from ``CTRL[1]``, and an IR without it, an IR-DYN and the other
packets keep it. An IR with the dynamic chain that passes is answered in the
mode that it sets. A packet whose CRC fails, or that is dropped, changes
nothing else and makes no output. A fill that ended in an AXI error gives a
line of zeros (NC in U-mode), and a line state of 3 is taken as NC. A UOR-2
that fails its CRC in SC is a CRC failure, not a drop, and stays in SC with no
record.

The checks are made in this order, and the first that fails decides the
outcome:

- UO packets: NC, then UO-0 or UO-1 in SC, then an X bit or a UO-1 of 0x0002
  with RND, then a declared length below the compressed header length (each a
  drop), then the CRC.
- IR and IR-DYN: the profile octet, then IR-DYN in NC, then a declared length
  below the IR header length (each a drop), then the CRC-8. After the CRC-8
  passes come the content checks (version, protocol, NBO, the two 0x00 list
  octets, an RTP first octet of 0x80 or 0xA0, and an IR-DYN profile equal to
  the line's), whose failure is a drop. An IR or IR-DYN whose CRC-8 passes
  and whose content check fails counts as event 10 only. In NC or SC its
  STATIC-NACK carries the context's SN.

In O-mode the decoder queues a record ``{acktype, mode, SN[11:0], 0, ID}``:

- ACK after an IR or IR-DYN that passes and after a UOR-2 that moves SC to FC,
- NACK after a failed UO packet in FC,
- STATIC-NACK after a failed IR or IR-DYN and for any packet dropped in NC or
  SC.

A packet dropped in FC makes no record.
The SN is the decoded one when the CRC passes and no content check fails,
else the context's. U-mode
sends no records.

Header rebuild
~~~~~~~~~~~~~~

The payload is the declared length minus the compressed header length. A
declared length shorter than the compressed header drops the packet. The
rebuilt header is IPv4 (0x45, TOS, total length, IP-ID, DF in bit 6 of octet
6, TTL, 17, header checksum, source, destination), UDP (ports, length,
checksum or zero) and for 0x0001 RTP (0x80 with P in bit 5, M and PT, SN, TS,
SSRC). Lengths count the headers that follow and the payload.

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset.

The core samples ``core_rst_n`` through a two-flop synchronizer and one more
flop, and takes the reset at the third rising ``core_clk`` edge after the fall
(the fourth if the first stage goes metastable). The AXI port loads no new
burst at that edge, and up to and including it every other port works as
usual. The outputs named below fall right after it, so the neighbours and
the block's own packet-open flags see them fall at the same edge.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - port
     - while the core is in reset (``core_rst_n`` alone)
   * - ``s_axis_``
     - ``tready`` low until the AXI drain has ended and the tag words are
       cleared. If a packet was open at the edge that took the reset, the
       beats that follow are then accepted and discarded through the next
       ``tlast``, with no output, count or feedback.
   * - ``m_axis_``
     - ``m_axis_tvalid`` falls, also with ``m_axis_tready`` low, and the beat
       offered is withdrawn. If an output packet was cut, the first beat
       offered after the core leaves reset closes it with ``tlast`` and
       ``tuser[14]`` set, ``tkeep`` 0x00, ``tdata`` zero and ``tuser[13:0]``
       the packet's context ID.
   * - ``fb_``
     - ``fb_valid`` falls, also with ``fb_ready`` low, and the record is lost
       with the rest of the queue.
   * - ``m_axi_``
     - a VALID that is high stays high until accepted. From the edge that
       took the reset the port issues no new burst, presents every further W
       beat of an open burst with WSTRB 0x00 (a beat already presented keeps
       its strobes until accepted) and holds ``rready`` and ``bready`` high.
       A write-back not yet started is dropped. Every R and B beat of bursts
       issued before the reset is accepted and discarded. The core leaves
       reset only when no burst is outstanding.
   * - ``ahb_``
     - every access completes with ERROR and has no effect.

The ingress opens again with ``CTRL`` and ``CONTEXT_BASE`` as software last
wrote them, because only ``por_rst_n`` clears those two registers.

``por_rst_n`` acts at once and clears the AXI port state, both packet-open
flags, ``CTRL`` and ``CONTEXT_BASE`` as well: every VALID on the block's
outputs falls, a cut output packet is not closed, and no R or B beat may
arrive until the memory system leaves its reset. The neighbours on the
streams must be reset with it.

While the fabric is in reset, ``ahb_hreadyout`` is high, ``ahb_hresp`` is
OKAY, ``ahb_hrdata`` is zero and every transfer is ignored. Address phases at
the first two rising ``fabric_clk`` edges after ``fabric_rst_n`` rises are
ignored as well, and those from the fourth edge on are served. The core and
its other ports are not affected.

Requests that meet
------------------

Where two requests meet on one flow, line, address or resource, the outcome
is the one below, or the order is free as stated. The S and R marks name the
cases of the design review.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - two packets of one flow
     - They leave ``m_axis_`` in arrival order, and their feedback records in
       the same order. The second is decoded against the context as the first
       left it, whether they hit or miss and however close they arrive. While
       the first waits for a fill, the second waits behind it.
   * - packets of different flows
     - The order between flows is free. A hit may pass another flow's miss.
   * - a fill and a hit on one set
     - The hit on the other way completes with that way's line. The way being
       filled never hits on its old tag, and a packet of the ID being filled
       waits for the fill. The fill changes only its own way's tag bits
       (R1, R2).
   * - a write-back and a fill of one ID
     - The AR of the fill is issued only after the B response of the
       write-back, so the fill returns the written data. No two bursts to one
       line are ever in flight at once.
   * - a packet of a victim's ID while the victim is being evicted
     - It waits in the evicting entry's list and is decoded against its own
       context, refilled after the write-back's B response, and no set
       deadlocks however many IDs of the set wait (R1, S1).
   * - an IR or IR-DYN of a flow not in the cache
     - The line is filled first. An IR without the dynamic chain keeps the
       dynamic fields and the mode from DRAM, and an IR that fails its CRC-8
       leaves the context as DRAM held it (S3).
   * - a UO packet whose layout depends on the context
     - The compressed header length and fields follow the context's profile,
       RND and ``udp_csum_on`` (S4).
   * - a core reset and bursts in flight on ``m_axi_``
     - As in Resets at the ports. Late R and B beats of bursts issued before
       the reset are never taken as data of a later fill (R9, S2).
   * - a core reset inside an input or output packet
     - The rest of the input packet is discarded, and the output packet is
       closed with an error beat (S5).
   * - an AHB access during a core reset
     - ERROR with no effect for every address phase sampled from the sixth
       rising ``fabric_clk`` edge after ``core_rst_n`` falls to the second
       after it rises. The core takes the reset as in Resets at the ports and
       leaves it at the third ``core_clk`` edge after ``core_rst_n`` rises
       (the fourth if the synchronizer goes metastable), or three edges after
       the AXI drain ends if that is later, and accesses from the fourth
       ``fabric_clk`` edge after that complete normally. Between these edges
       either outcome is correct. An access that the core performs in the
       first two ``core_clk`` cycles of its reset still completes with OKAY.
       A read then returns reset values, a write to ``CTRL`` or
       ``CONTEXT_BASE`` takes effect and a write to any other register is
       lost.
   * - an AHB access during a fabric reset
     - Ignored with OKAY, as in Resets at the ports. An access that was already
       with the core when the reset asserted either took effect whole before
       the reset ended or not at all, and never takes effect later.
   * - a BIST start in mid-traffic
     - Refused: ``STATUS[5]`` is set and nothing else changes. Traffic goes on
       unaffected (R10).
   * - a BIST start with feedback records queued or offered
     - Refused, since ``STATUS[0]`` is low until the queue is empty and its
       last record accepted (S6).
   * - a BIST start from idle
     - ``STATUS[4]`` rises. ``s_axis_tready`` stays low until the test has
       ended and the tag words are cleared, even if ``CTRL[0]`` is cleared
       meanwhile. Every cached context is then read again from DRAM.
   * - a flush during traffic
     - Traffic pauses while the flush runs and then goes on. Per-flow order
       is kept, and no line is dirty when ``STATUS[1]`` falls.
   * - a counter event in the cycle of a write that clears the counter
     - Order free. The count afterwards is 0 or 1.
   * - a refused BIST start or a BIST end in the cycle of a W1C write to
       ``STATUS``
     - The bit is set.
   * - a flush command while ``STATUS[4]`` is high, or in the same write
       as a BIST start
     - Not allowed. Software issues a flush only while ``STATUS[4]`` is low
       and never in the same write as ``COMMAND[1]``. The block does not
       refuse such a flush: it walks the tag words while the test owns the
       macros, so it can read test background as dirty lines and write it
       to DRAM.
   * - ``COMMAND[0]`` and ``COMMAND[1]`` set in one write, with the test not
       running
     - The start is judged as if written alone, from the state before the
       write, and the flush runs as if written alone. With ``STATUS[0]`` at 1
       the start is taken, which the row above forbids.
   * - an AHB access while an earlier one is still in the bridge
     - The earlier access holds ``ahb_hreadyout`` low until the core has
       answered, so the next address phase waits on the bus. Accesses are
       served one at a time in bus order, and each completes before the next
       is sampled.
   * - a start of the test in the cycle in which the block becomes idle
     - Judged on ``STATUS[0]`` as sampled by the core in the cycle of the
       write: either refused with ``STATUS[5]`` set, or started.
   * - a write to ``CONTEXT_BASE`` while bursts are in flight
     - Free: bursts in flight or issued around the write may use either base.
       Software writes it only while ``STATUS[0]`` is 1 and ``STATUS[2]`` is 0.
   * - a write to ``CTRL[1]`` during traffic
     - Free for IR packets already in the block. Later IR packets take the new
       mode.

Shared memories
~~~~~~~~~~~~~~~

Each macro has one port, and where several units use it the port serves them
in a fixed order. None of these orders can be seen at the block's ports
except as timing, and none changes what a read returns.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - memory
     - requests, highest first
     - outcome
   * - pending packets (macros 5 to 8)
     - ingress cell write, cache replay read, decoder read of IR header
       cells, release read
     - The ingress never waits. A read is granted only in a cycle without an
       ingress write, to one requester, and its data appears two edges later.
       A cell is read only after its packet's cells are written and before
       the cell is freed, so a read never meets a write of the same cell.
   * - descriptors (macro 9)
     - ingress descriptor write, waiting-list link write, replay read
     - A link is registered and written on the next edge without an ingress
       write. A read is granted only when neither is pending, so it sees
       every link made before its grant. The ingress write leaves the
       successor bits alone and a link writes only those.
   * - feedback queue (macro 10)
     - record write, record read
     - A write always wins. A record that finds the queue full (256) is
       dropped and counted (event 13), even in a cycle in which a read would
       free a slot. A read is issued only when the output register is empty,
       so at most one record leaves every three cycles.
   * - context data (macros 0 to 3)
     - context write of an update, job read, fill beat write, victim or
       flush read
     - As in the specification (section Misses and ordering). A job that
       reads a line while an update of it is in flight reads it again.
   * - tags (macro 4)
     - tag clear, dirty-bit write, fill tag write, flush clean write, victim
       or flush tag read, lookup read
     - Each write changes one way's bits only, and every tag write is merged
       into a lookup of the same set that read the word before it.

Within the flop state, an allocation and a release of the same packet-buffer
cell or descriptor in one cycle leave it allocated, and a completion flag set
and cleared in one cycle is left set. Neither can happen in normal operation,
since a cell or descriptor is released only after its last use.

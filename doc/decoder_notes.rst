Decoder notes
=============

The decoder (``aswan_decoder``) takes one decode job from the context cache,
checks and decodes the packet against the job's line, and gives exactly one
context update, one release entry and at most one feedback record for it. A
UO job that finds the decoder empty runs straight through three cycles. IR and
IR-DYN jobs, and any job that arrives while another waits, go through a small
queue.

Datapath
--------

Edges count as in the hit pipeline of the specification (section Hit
pipeline). The job is presented by the cache's register after edge 6.

.. list-table::
   :header-rows: 1

   * - edge
     - registered at the edge
   * - 7
     - issue: job line (held in the update register), IDs, lengths, compressed
       header length, field offsets from W-LSB, expected CRC, outcome class
   * - 8
     - decoded SN, TS and IP-ID, UDP length, integer sum of the IPv4 words,
       CRC-7 of the header octets known at issue
   * - 9
     - ``update_valid`` with the update, ``release_push`` with the entry,
       ``feedback_push`` with the record, event pulse, IPv4 checksum

Only one job is in these cycles at a time. A new job issues only when the
three cycles and the update cycle are empty, which the four-cycle job spacing
allows, so registers loaded at issue stay valid until the update. We use this
to keep the job's line in the update register itself and to drive the release
entry's header from the registers of the fields, without copies per stage.
``update``, ``release_entry`` and ``feedback_record`` are therefore defined
only in the cycle of their valid or push signal.

The steps are:

- Fields and the compressed header length are taken from the first beat by
  the context's profile, RND and ``udp_csum_on`` (``aswan_uo_parser``).
- W-LSB is split in two. At issue the offset from the interval base is formed
  on the low six bits (``aswan_wlsb``), and in the next cycle it is added to
  the full reference. The SN offset is taken from the context SN itself, and
  the one value that lies past the other end of the interval is moved there
  (0 becomes 2^k for p = -1, 2^k - 1 becomes -1 for p = 1), so the profile
  adds no adder. The IP-ID with RND 0 is the context IP-ID plus the SN step
  and the IP-ID offset, because the IP-ID offset reference is the context
  IP-ID minus the context SN.
- The IPv4 checksum is an integer sum in the second cycle and an end-around
  fold in the third (``aswan_ip_checksum``). The IP-ID wraps modulo 2^16 and
  the checksum adds modulo 2^16 - 1, so the carry out of the IP-ID sum is
  taken back out through the fold's carry-in.
- The CRC runs over the CRC-STATIC octets and then the CRC-DYNAMIC octets.
  It is linear, so it is split by when its input is ready: the octets known
  at issue in the second cycle, the decoded octets and the checksum in the
  third. The received CRC of a profile 0x0002 packet is moved forward over 56
  zero bits, the RTP dynamic octets, so the dynamic octets give the same terms
  in both profiles. Only the IPv4 and UDP static part depends on the profile,
  by the 40 bits of the RTP static octets, and it is formed in the second
  cycle. The CRC-3 polynomial divides the CRC-7 polynomial, so CRC-3 is a
  fixed linear function of the CRC-7 and only CRC-7 trees are built. The
  constant of that function depends on the frame length, so the expected
  CRC-3 of profile 0x0002 has bit 0 inverted.

Waiting jobs and IR headers
---------------------------

IR and IR-DYN jobs always enter the queue (``aswan_job_queue``, three
entries). The IR unit (``aswan_ir_parser``) reads cell ``first_cell``, and
cell ``first_cell + 1`` only for 0xFD with profile 0x01, the one header longer
than a cell. It runs the CRC-8 over a 40-octet block, 8 octets per cycle, with
octets from the header length on taken as zero. The received CRC is moved
forward over the same zero octets for the compare. When the decode cycles are
empty it forms the replacement line, and the job then issues like a UO job
with its outcome already known. In the unit test an IR took 15 to 31 cycles
from its job to its update. The longer ones waited behind another IR or for
packet buffer grants.

A job that waits was read from the cache before the updates still ahead of
it. Every update that writes a line therefore replaces the line of each
waiting job of the same context ID. This includes a job presented in the
cycle of that update, which the cache cannot yet forward. The queue has one
write port. When a push meets an update, the replacement is applied in the
next cycle, while the update register still holds the update, and the head
does not issue until it has been applied.

``hold`` is a register. It is high in the cycle after the cycle in which any
of the following holds:

- a job waits in the queue (an IR stays in the queue until it issues),
- an IR is in the decode cycles before its update,
- ``release_space`` < jobs in the queue + jobs in the decode cycles +
  ``release_push`` + ``job_valid`` + ``lookups_open``.

``lookups_open`` comes from the cache and counts up to three lookups that can
still bring a job: one in the tag stages, one in the data stage, and one start
that the four-cycle gap allows in this cycle or the next. The last one is
needed because hold acts only from the cycle after it is computed. A lookup
that waits in the data stage for an earlier update of its line stays open
for as long as it waits. A job pushed into the queue raises hold for the next
cycle, and the cache then has at most two lookups open (the data stage and
either the tag stages or a start in the push cycle), so three entries are
enough.

Hold is therefore high from the edge after an IR's job (edge 7) until its
update, and longer while jobs still wait behind it. It is high during reset.

Readings of the specification
-----------------------------

Where the microarchitecture note and the interface description differ, we
follow the interface description. These are the points where we had to choose
a reading. Each one needs a sentence in the interface description or the
microarchitecture note, and the reference model must follow the same reading.

Timing and handshakes:

- ``release_push`` and ``feedback_push`` come with ``update_valid`` at edge 9,
  one cycle ahead of the window the hit pipeline table allows.
- ``release_space`` in a cycle counts every entry pushed before that cycle.
  This is how ``aswan_release`` builds it.
- The cache forwards an update into jobs that it presents from the cycle
  after the update. The decoder repairs the lines of jobs that it already
  holds, and of a job presented in the update cycle itself.

Decoding:

- The mode in effect is the line's own mode bit, so a never-written or lost
  line is NC in U-mode and makes no record. An IR with the dynamic chain sets
  the mode from ``CTRL[1]``. An IR without it keeps the mode, as the
  interface description says for an IR that misses, and an IR-DYN keeps it.
  The interface description also says "an IR sets the mode from
  ``CTRL[1]``" without this exception.
- UOR-2-ID takes M from its M bit. "UO-0 and the ID formats leave M at 0" is
  read as UO-0 and UO-1-ID, the formats without an M bit.
- An IR without the dynamic chain keeps SN, TS, IP-ID and the other dynamic
  fields of the line and produces output. The rebuilt UDP checksum of that
  packet is zero, since no checksum value is carried.
- For profile 0x0002 an IR writes zero into the RTP fields and TS.
- A line state of 3 is taken as NC.
- NBO clear in an IR or IR-DYN is outside the subset whatever RND is.

Order of checks and outcomes:

- UO: bad type, then NC, then UO-0 or UO-1 in SC, then an extension bit or a
  UO-1 of 0x0002 with RND, then a declared length below the compressed header
  length, then the CRC.
- IR and IR-DYN: profile octet, then IR-DYN in NC, then the declared length
  against the IR header length, then the CRC-8. After a CRC-8 pass come the
  content checks: version, protocol, NBO, the two 0x00 list octets, an RTP
  first octet of 0x80 or 0xA0, and an IR-DYN profile equal to the line's.
  A content failure counts as a drop, not as a CRC failure.
- Each job gives exactly one of ``EV_DECODED``, ``EV_CRC_FAIL`` and
  ``EV_DROPPED``. A bad type counts as ``EV_DROPPED`` and makes no feedback
  record.
- A UOR-2 that fails its CRC in SC gives ``EV_CRC_FAIL``, no record and
  ``update.write`` 0. It is not "dropped".
- ``update.write`` is 1 for a UO packet that passes, 1 for a failed UO packet
  in FC (state to SC), and 1 for a passing IR or IR-DYN only when the line
  changes. The reserved bits are kept unchanged.

Results
-------

Synthesis with Yosys (``read_slang``, ``synth``), ``dfflibmap`` and ``abc
-D 8333`` on the slow-corner library (1.08 V, 125 C). Counts are mapped cells
before placement, without scan flops, buffers or hold cells. The hierarchical
run keeps constants that cross module ports, so its sum is above the flat
count.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flops
     - area (um2)
   * - ``aswan_decoder``, own logic
     - 4,219
     - 539
     - 60,720
   * - ``aswan_job_queue``
     - 3,771
     - 1,130
     - 91,143
   * - ``aswan_ir_parser``, own logic
     - 2,479
     - 325
     - 39,171
   * - ``aswan_crc_parallel``, header CRC-7 (three parts)
     - 697
     - 0
     - 10,117
   * - ``aswan_crc_parallel``, CRC-8 step
     - 214
     - 0
     - 3,106
   * - ``aswan_crc_zero``, eight instances
     - 114
     - 0
     - 1,646
   * - ``aswan_uo_parser``
     - 202
     - 0
     - 1,804
   * - ``aswan_wlsb``, three instances
     - 96
     - 0
     - 1,007
   * - ``aswan_header_build``
     - 91
     - 0
     - 822
   * - ``aswan_ip_checksum``
     - 71
     - 0
     - 773
   * - flat total
     - 11,598
     - 1,970
     - 201,785

Timing was checked with OpenSTA on the flat netlist, mapped again with ABC
buffering and sizing, at the slow corner with 0.25 ns uncertainty, 1.0 ns
input and output delay and no wire parasitics. Every register meets, and the
worst slack is 1.24 ns (update line register, third cycle). The issue
registers have 1.88 ns and the queue entries 1.59 ns. The earlier worst path,
IP-ID carry into the checksum sum, was removed by moving the carry into the
fold.

A unit testbench was run in Verilator. It emulates the cache (lookups
started only while ``hold`` is low, jobs five cycles later, at most two in
flight), the packet buffer read port with random grants, and the release queue
with fast and slow draining. Hand-made packets are encoded on the compressor
side, and the expected results come from a decoder model written from the
interface description. The test covers every UO format in both profiles with
RND and checksum variants, wrap of SN, TS and IP-ID, CRC failures in FC and
SC, IR with and without the dynamic chain, IR-DYN in NC, SC and FC, CRC-8
failures, drops, lost lines, jobs that wait behind an IR with stale lines,
and a job presented in the cycle of its context's update. 40 seeds of 269
jobs passed. Each of 24 single-line mutations of the RTL made the test fail.
Lint with ``verilator --lint-only -Wall`` is clean in these files. In a unit
lint the only warnings are package parameters that the decoder does not use.

Not run: the top-level testbench, a four-state simulation after reset, and
timing with placement and wires.

Open problems
-------------

- The cell budget in the specification (section Planned size) plans 4,200
  cells for the decoder. The decoder is about 11,600. The queue (3,800) holds
  three full jobs (section Waiting jobs and IR headers), because the decoder
  always takes a job. If the cache held presented jobs
  while ``hold`` is high, as a ready signal, the queue and the line repair
  would go. The release plan lists the header build and the IPv4 checksum,
  which the decoder must do because the CRC covers them, so part of the
  release's 3,800 belongs here.
- The readings above need to be written into the interface description, and
  the reference model must follow them.

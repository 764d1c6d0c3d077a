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
with its outcome already known.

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

Timing and events
-----------------

The decoding rules, the order of checks and the events are those of the
interface description (sections Decoding and Events). The decoder adds these
points of timing and of its own interface:

- ``release_push`` and ``feedback_push`` come with ``update_valid`` at edge 9,
  one cycle ahead of the window that the hit pipeline table allows.
- ``release_space`` in a cycle counts every entry pushed before that cycle.
- The cache forwards an update into jobs that it presents from the cycle
  after the update. The decoder repairs the lines of jobs that it already
  holds, and of a job presented in the update cycle itself.
- Each job gives exactly one of ``EV_DECODED``, ``EV_CRC_FAIL`` and
  ``EV_DROPPED``. A content failure after a CRC-8 pass gives ``EV_DROPPED``
  alone.
- ``update.write`` is 1 for a UO packet that passes, 1 for a failed UO packet
  in FC (state to SC), and 1 for a passing IR or IR-DYN only when the line
  changes. The reserved bits are kept unchanged.

Results
-------

In the flow's synthesis of the release 1.5 run the decoder unit
(``u_decoder`` with its job queue, IR unit, parsers, W-LSB, CRC and checksum
blocks) has 18,883 cells and 251,178 um2 after the floorplan stage
(``build/flow/reports/cells_by_unit.txt``).

The decoder is tested through the top-level testbench. The ``crc_feedback``
run sends every UO format of both profiles with RND and checksum variants,
SNs at both edges of the interpretation interval and across its wrap, CRC
failures in SC and FC, and IR with and without the dynamic chain and IR-DYN
in every state. The expected output and records come from the reference
model. The ``random`` runs send IR, IR-DYN and UO packets back to
back on one and on 24 flows with the output ready in half the cycles, and on
24 flows with it always ready. Their first section fills both queues at
fixed cycles: three lookups are open with two release entries free, and an
IR-DYN waits in the job queue with two jobs of other flows behind it.
Immediate assertions in the job queue and the release queue fail the run on
a push while full. ``make queuecover`` checks that both queues were full
and that hold rose in the first section for the third open lookup alone,
which is the cycle that a count of two open lookups would miss.

Open problems
-------------

- The first plan budgeted 4,200 cells for the decoder (specification,
  section Planned size). The decoder has about 18,900, most of them in the
  queue, which holds three full jobs because the decoder always takes a job
  (section Waiting jobs and IR headers). If the cache held presented jobs
  while ``hold`` is high, as a ready signal, the queue and the line repair
  would go.

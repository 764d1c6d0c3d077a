Microarchitecture
=================

The units of aswan_rohcd share three core-domain resets and pass work to
each other through one-cycle pulses and valid and ready handshakes. The
types named here are in the package ``aswan_pkg``, and the wiring is in the
top module ``aswan_rohcd``.

Resets
------

``por_rst_n`` is the power-on reset. It is asserted together with the memory
system's reset and clears everything in the core domain, including the AXI
port state and the packet-open flags of both streams. ``core_rst_n`` alone
clears the rest of the core. Both are asynchronous and leave reset through a
synchronizer in ``aswan_reset_ctrl``, which gives three core-domain resets:

.. list-table::
   :header-rows: 1

   * - signal
     - asserted by
     - clears
   * - ``por_sync_n``
     - ``por_rst_n``
     - AXI port state, packet-open flags
   * - ``core_run_n``
     - ``core_rst_n`` sampled at a ``core_clk`` edge, held until ``axi_idle``;
       ``por_rst_n`` at once
     - every other core register, and stops the AXI port's loads at the same
       edge

``core_run_n`` is the second flop of a two-flop synchronizer whose input is
``core_rst_n``, so it asserts and releases at a ``core_clk`` edge and only
``por_rst_n`` clears it asynchronously. Every path from it, through the reset
pins of the core registers and into the AXI port's enables, is a timed path.
``core_req_n`` is the same signal. ``fabric_sync_n`` is ``fabric_rst_n``
released in the fabric domain. In ``test_mode`` the synchronizers are bypassed
so that scan controls every reset.

A reset of the fabric domain alone clears the AHB slave, and the core half
of the bridge through a copy sampled at a ``core_clk`` edge, which also blocks
register writes at that edge; the core keeps running with its
registers as they were. A reset of the core alone leaves both halves of the
bridge running: the core half answers every access with ERROR while
``core_run_n`` is low, and the fabric half answers ERROR at once while its
synchronized copy of ``core_run_n`` shows the core in reset. Clearing the
toggles on a core reset would race with the fabric taking an acknowledge.
An access that the core half performs in the first two cycles after
``core_run_n`` falls still completes OKAY (a read returns reset values, a
write to ``CTRL`` or ``CONTEXT_BASE`` takes effect and any other write is
lost), and one in the first three fabric cycles after
``core_run_n`` rises still gets ERROR.

Minimum lengths: ``por_rst_n`` and ``core_rst_n`` 8 ``core_clk`` cycles,
``fabric_rst_n`` 4 ``fabric_clk`` cycles. Each covers the two-flop release in
its own domain and the synchronized copy reaching the other domain (two
fabric cycles are four core cycles). The AXI drain after a core reset can
keep ``core_run_n`` low longer; ``s_axis_tready`` stays low until it ends and
the 256 tag words are cleared.

Unit handshakes
---------------

Every pulse below lasts one ``core_clk`` cycle. Request and grant pairs follow
one rule: a request is held with its arguments until the cycle in which its
grant is high.

Lookup (ingress to context cache)
   ``lookup_valid`` and ``lookup_ready`` transfer one ``lookup_t`` per packet, at
   the packet's first beat for UO packets and once the first two cells are
   written (or the packet has ended) for IR and IR-DYN. ``lookup_ready`` is
   driven by a flop in the cache and never depends on ``lookup_valid`` or the
   lookup of the same cycle. The cache takes a lookup whenever its hold
   register is empty, starts it at once if it can and otherwise holds it, so
   it takes at most one lookup ahead of the one it starts. Starts are at least
   four cycles apart and never happen while ``decoder_hold`` is high.

Descriptor store
   ``free_valid`` with ``free_index`` shows a free descriptor; ``alloc`` takes
   it. ``write`` stores a ``desc_t`` except its ``successor`` field and always
   wins the macro. ``link`` (from the cache) sets the ``successor`` field of
   ``link_index`` with the bit mask. It is registered and written in the next
   cycle without a write, and the ingress never writes in two cycles in a row.
   ``done`` marks a packet fully received, with its length-error bit. ``read``
   (the cache's replays) is granted only with no link waiting, and returns
   ``read_data`` with ``read_valid`` two cycles after the grant. ``query_index`` gives ``query_done`` and ``query_length_error`` in the
   same cycle. ``release_desc`` returns a descriptor to the free list.

Packet buffer
   A cell is 32 bytes across the four macros at one address, lane k holding
   bytes 8k to 8k+7. A packet occupies consecutive cells, modulo 512, from its
   first cell. ``write`` stores the lanes set in ``write_lanes`` and is always
   accepted. Reads return all four lanes: of the three read ports (0 cache
   replays, 1 decoder IR headers, 2 release) the lowest requesting index is
   granted in a cycle without a write, and ``read_valid`` for that port rises
   two cycles later with ``read_data``. ``alloc_used`` tells whether the cell at
   ``alloc_index`` is taken, ``alloc`` marks it taken and ``free`` releases one
   cell. The ingress shows the packet it is writing (``rx_active``,
   ``rx_desc``) and how many of its cells are complete (``rx_cells``), so that
   the release can follow a long packet through the buffer and the replay
   read waits for its packet's first cell. ``replay_desc`` is the replay's
   ``desc_read_index``, which stays on the port until the pop.

Decode job (context cache to decoder)
   ``job_valid`` carries one ``job_t``, at most every four cycles, and the
   decoder always takes it. The cache starts a lookup or a replay only while
   ``decoder_hold`` is low. ``lookups_open`` (0 to 3) counts the lookups that
   can still bring a job: one in the tag stages, one in the data stage, and a
   start that the four-cycle gap allows in this cycle or the next, because
   ``decoder_hold`` is a register. The job's line already holds every update
   of earlier jobs of the same context ID, whatever their latency.

Context update (decoder to context cache)
   Exactly one ``update_valid`` per job. For UO jobs it comes three cycles after
   ``job_valid`` (edge 9 of the hit pipeline). For IR and IR-DYN jobs the decoder
   first reads the header cells from the packet buffer, holds ``decoder_hold``
   high from the job until its update, and the update comes later.
   ``update.write`` is set when the line changed. The update also tells the
   miss table that the job's packet has left the pipeline.

Release entries (decoder to release)
   ``release_push`` adds one ``release_t`` to the release queue of four
   entries; ``release_space`` counts its free entries. An entry with ``drop``
   set makes no output and only frees its cells and descriptor. The release
   frees each cell once it has read it for the last time, and the descriptor
   after the last cell, never before ``query_done``.

Feedback records
   ``feedback_push`` always succeeds. A record that finds the queue full is
   dropped and counted.

Idle and events
   Each unit's ``idle`` is high while it holds no packet, job or transfer.
   ``events`` bits are one-cycle pulses at the positions ``EV_*``; the register
   bank counts them. The cache raises ``axi_error_pair`` with event 7 when a
   fill and a write-back end with an error in the same cycle, and event 7 then
   counts two.

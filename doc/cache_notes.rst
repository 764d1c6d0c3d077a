Context cache notes
===================

The context cache is built from ``aswan_context_cache``,
``aswan_miss_table`` and ``aswan_mem_if``. Where the specification leaves a
choice, the rules below are the ones the RTL takes. Each is seen at the unit
ports or at ``m_axi_``, so the testbench can check it.

Pipeline
--------

One lookup at a time is in the tag stages and one job at a time is in the data
stage. A start is the edge that accepts a lookup (or a replay) and clocks the
tag macro, which is edge 1 of the hit pipeline:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 1
     - tag macro clocked, lookup registered
   * - 2
     - tag word registered, miss table compared with the registered ID
   * - 3
     - decision registered: hit, join, allocate or replay
   * - 4
     - data macros clocked at {set, way}
   * - 5
     - line registered beside the macros
   * - 6
     - job registered for the decoder (``job_valid``)

A hit with no contention therefore raises ``job_valid`` six cycles after the
cycle in which ``lookup_valid`` and ``lookup_ready`` are both high. Starts are
at least four cycles apart, never while ``decoder_hold`` is high, and a replay
always starts before a waiting arrival. ``lookups_open`` gives the decoder
the number of lookups that can still bring a job (decoder notes, section
Waiting jobs and IR headers). At most four jobs are ever waiting for their
update.

``lookup_ready`` comes from a flop. It is high while the hold register is
empty, the tag words are cleared (``ready``) and no flush is pending or being
started. A lookup taken in a cycle when it can start is started in that same
cycle, so a hit loses no cycle. Otherwise it waits in the hold register, and
``lookup_ready`` stays low until it has started. An arrival, taken or held,
starts when all of these hold:

- no lookup is in edges 1 and 2 and the last start was four or more cycles
  ago,
- ``decoder_hold`` is low,
- the tag macro is not wanted this cycle by a dirty-bit write, a fill's tag
  write, a victim or flush tag read, or a flush clean write,
- fewer than four jobs are in the data stage or waiting for their update,
- no replay is waiting or being prepared,
- no flush walk or its final B responses are under way,
- the miss table has a free entry,
- the lookup's set has a way that is not busy.

The last two are checked for every arrival, also one that would hit. The hold
register keeps the ingress to cache to ingress path off the start logic, which
reads the busy bits of the lookup's set.

Updates
-------

The decoder returns exactly one update per job, in job order. The cache uses
``update.set`` and ``update.way`` and ignores ``update.ctx`` and
``update.desc``. An update with ``write`` set is written to the data macros on
the next edge with top priority, and if its line was clean, the dirty bit is
written to the tag macro one edge later. No lookup starts in that cycle.

Forwarding
----------

- Every tag write (fill tag, dirty bit, flush clean) is merged into the word
  of a lookup of the same set that read the macro before the write. Each write
  touches one way only.
- A job waits in the data stage while an earlier job of the same line still
  owes its update. The update that ends the wait goes straight into the job.
  This is the normal case for two packets of one flow four cycles apart and
  costs no cycle. An earlier IR job makes the later job wait for the IR's
  update.
- An update that lands while the job's macro read is in flight makes the job
  read the line again. This happens only when the earlier job's update is
  late, and adds three cycles.
- Since a job waits for every earlier update of its line, ``job.line``
  already holds every update of earlier jobs of its ID.

Macro priority
--------------

.. list-table::
   :header-rows: 1

   * - macro
     - order, highest first
   * - data
     - context write of an update, job read, fill beat write, victim or flush
       read
   * - tag
     - tag clear, dirty-bit write, fill tag write, flush clean write, victim
       or flush tag read, lookup read

Miss table
----------

An entry holds the context ID, the way, the victim's tag, the head and tail
of its waiting list, its state and three flags (list not empty, write-back
awaiting its B, next job gets a lost line). The set is the ID's low eight
bits. The states are victim, fill wait, filling and replay. The lists are
linked through the successor field of each descriptor word (bits [44:37]) in
the descriptor macro, not in flops.

- Allocation takes the lowest free entry and the LRU way if it is not busy,
  else the other way. The way is busy from that edge until the entry frees.
- A lookup whose ID equals an entry's ID or its victim's ID joins that list.
  An ID matches at most one entry. The fill in flight is an entry in the
  filling state, so it is matched the same way.
- One shared port reads entries for the replay engine, the victim engine and
  the fill request, in that order of priority. Each takes the lowest-numbered
  entry that is ready for it. The choice is registered and the entry is read
  in the next cycle.
- Replays run one at a time. The engine takes the lowest-numbered entry in the
  replay state with a non-empty list, reads the head descriptor, and if its ID
  is the entry's, reads lane 0 of its first cell and rebuilds the lookup.
  Within a list, packets replay in arrival order. Across entries the order is
  free.
- A join to a list that is not empty writes the new descriptor's index into
  the successor field of the old tail, with the bit mask. The descriptor store
  registers this link and writes it on the next cycle without an ingress
  write. The pop takes the new head from the successor field of the head
  descriptor that the replay has already read, so a replay needs no extra
  read.
- A link always lands before the replay read of its descriptor. The descriptor
  store grants reads only with no link waiting, and a join comes two edges
  after an arrival starts, which needs the replay engine idle. The join
  therefore falls at the latest in the cycle in which the engine picks the
  entry, before it asks for the read.
- When the head descriptor carries the victim's ID, the entry is converted:
  its ID and victim ID swap, the head stays, and the entry goes back to the
  victim state on the same way. This also covers four IDs of one set waiting
  on each other's victims.
- An entry retires when its list is empty, the B of its last write-back has
  come, no job on its way owes an update and no lookup is in edges 1 to 3.
  Back-pressure on arrivals never blocks a retirement, or a full set would
  stay full. A lookup that starts on the retiring edge sees the way free.

Victims and fills
-----------------

The victim engine handles one entry at a time. It waits until no job in the
pipeline or awaiting its update targets the way, reads the tag word again,
and only a valid and dirty line is read into the write-back buffer. The dirty
count falls at that point (``EV_WRITE_BACK``). The entry then asks for its
fill. A converted entry waits first for the B of its earlier write-back,
because the AXI ID is the entry's.

A write-back of an ID can only come from the entry that evicted it, and every
packet of that ID joins that entry until it retires, which needs the B. So a
fill never overlaps a write-back of its own ID.

Fill beats are written straight into their own data macro as they arrive. The
last beat also writes the tag word (valid, clean, new tag) and moves the entry
to the replay state (``EV_FILL``). A fill with an error on any beat writes
zeros over the whole line with its last beat, counts ``EV_AXI_ERROR`` once,
and sets ``line_lost`` on the first job of the entry only. An IR that misses
is filled like any other miss.

Memory interface
----------------

.. list-table::
   :header-rows: 1

   * - item
     - behaviour
   * - AR ID
     - the miss entry's number, 0 to ``MISS_ENTRIES`` - 1. The request waits
       one cycle in a register while its address is added
   * - AW ID
     - the entry's number for a victim, 63 for a flush write-back
   * - bursts
     - 4 beats INCR, size 3, at ``CONTEXT_BASE`` + 32 x ID
   * - reads in flight
     - up to one per entry, with R beats of different IDs in any order or
       interleaved
   * - writes in flight
     - one W burst at a time, up to one per entry awaiting B, one flush
       write-back at a time
   * - AW and W
     - AW and the first W beat are raised in the same cycle, and W may be
       accepted before AW. The next AW waits for both of the previous burst
   * - ``bready``
     - high from the end of the power-on reset
   * - ``rready``
     - low only while both entries of the R queue are full, which happens
       when the data macros are taken by jobs and updates

A B response with SLVERR or DECERR counts ``EV_AXI_ERROR`` and the write-back
is not repeated.

Core reset
----------

Only ``por_n`` clears the port state. The run reset asserts at a ``core_clk``
edge, and the port stops loading from the core at that same edge, when the
core's registers are cleared. From then on:

- ARVALID and AWVALID stay high until accepted, and no new burst starts (a
  fill request not yet presented is dropped with the rest of the core),
- a W beat presented from then on has WSTRB zero, while a beat already
  presented keeps its strobes until accepted,
- R and B are accepted and dropped (``rready`` and ``bready`` high),
- ``axi_idle`` rises one cycle after nothing is in flight.

The line in DRAM of a write-back cut by the reset is a mix of old and new
words, which is one more context lost by the reset.

Flush
-----

A flush pulse while ``flush_busy`` is low starts a flush. Arrivals stop at
once (``lookup_ready`` low from the cycle after the pulse) and replays go on
until the table is empty and the pipeline idle. A lookup already in the hold
register starts during this drain, so the walk sees its update. Then every set is read and every valid dirty line is written
back and marked clean, one write-back at a time, and ``flush_busy`` falls
after the last B. No line is dirty at that point. A flush pulse while
``flush_busy`` is high is ignored.

Status
------

- ``ready`` is low for 257 cycles after the core leaves reset and for 256
  cycles after ``bist_done``, while the tag words are written to zero.
  ``bist_done`` also zeroes the dirty count.
- ``dirty`` is high while the count of dirty lines is not zero.
- ``idle`` is high when no lookup is held or in flight, no job or update is in
  flight, every entry is
  free, no flush or tag clear runs and ``axi_idle`` is high.
- ``EV_HIT`` counts arrivals that issue a job at edge 3, ``EV_MISS`` arrivals
  that join or allocate. Replays are counted in neither.

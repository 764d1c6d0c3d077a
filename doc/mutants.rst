Mutants
=======

The sign-off's mutants check runs the whole bench against single changes of
the RTL: one bit of an operator, condition, constant or register inverted or
stuck, or a lost reset. It draws 30 mutants over all modules and 20 more in
control logic, and a mutant is caught when a bench run fails or hangs. A
survivor gets a better test. Where no port can show the change, the argument
is written here instead. The RTL stays as it is in both cases.

We run the check with::

    make mutants NUM_CORES=3

which runs ``signoff run signoff/aswan_rohcd.toml -j 3 --only
lock,design,bench,coverage,mutants``. The check's folder
(``build/signoff-function/mutants``) lists every mutant with its place and
verdict in ``mutants.csv``.

Survivors
---------

Seven mutants survived the run before the new tests (27 of 30 and 16 of 20
caught). An eighth, the BIST clock gate's scan enable stuck at 1, was proved
equivalent in that run, since the extra gated edges load every register with
the value it already holds. Its counterpart, a gate that ignores
``scan_en``, shows only in scan shift and has a test of its own.

.. list-table::
   :header-rows: 1
   :widths: 8 26 30 36

   * - mutant
     - change
     - outcome
     - shown by
   * - 94 (control)
     - ``aswan_context_cache``: the dirty-bit write follows every update,
       also for a line that is already dirty
     - caught by the latency case, which now holds every measured hit to the
       hit pipeline's 10 cycles and sends pairs of dirty-line flows 7 to 13
       cycles apart
     - the copy gives 11 cycles for the packet taken 10 cycles after the
       first of its pair (``BENCH FAIL packet 103 of ID 1461``), and the
       mutants check of ``bd48c15`` catches it in ``test=latency``
   * - 108 (control)
     - ``aswan_context_cache``: ``idle`` ignores the hold register and the
       first tag stage
     - caught by the registers run, which now reads ``STATUS`` while an IR
       enters with the ingress closing behind it, at 24 offsets
     - the copy reads ``STATUS`` 0x89 at offset 15 with the IR's output still
       to come (``BENCH FAIL idle probe 15``), and the mutants check of
       ``bd48c15`` catches it in ``test=registers``
   * - BIST clock gate (not drawn)
     - ``aswan_clock_gate``: ``SCE`` tied low, so the gate ignores
       ``scan_en``
     - caught by the scan flush, which must now fail on a copy of the
       stitched database with that pin on a tie-low output
     - ``make scan-flush-fails``: 22 of 32 chains fail on the copy, and the
       intact stitched database passes ``make scan-flush``
   * - 0 (all)
     - ``aswan_mbist``: ``cmd_addr[2]`` set in every state but ``RUN``
     - argued below
     - none
   * - 16 (all)
     - ``aswan_job_queue``: the ID compare of the waiting-job patch never
       matches
     - argued below
     - none
   * - 26 (all)
     - ``aswan_regbank_core``: the bridge reset synchronizer's first stage
       stuck at 1
     - argued below
     - none
   * - 102 (control)
     - ``aswan_miss_table``: the lost-line flag is cleared in every cycle but
       the one after its fill
     - argued below
     - none
   * - 104 (control)
     - ``aswan_decoder``: ``bad_type`` never set
     - argued below
     - none

Each test was seen to fail on its mutant. We applied the change by hand to a
copy of ``rtl/`` outside the repository and built the bench on it with
Verilator, with the kit's SRAM models and the clock gate model of
``tests/scan``, as the sign-off's bench build does. The changed lines were::

    aswan_context_cache.sv:583  tag_update_pending <= update_write;
    aswan_context_cache.sv:982  assign idle = !t2_valid && !d_valid && ...

The clean copy passes both runs (``+test=latency``, ``+test=registers``).
The scan copy is made by ``tests/cases/scan_broken.tcl`` with
``SCAN_BREAK=gate``, and ``make scan-flush-fails`` runs the flush on it.

Arguments
---------

Mutant 0. ``cmd_addr`` feeds the collars' address and range registers. In
every cycle in which ``cmd_valid`` is high, ``cmd_addr`` was loaded in
``RUN``, where the mutant does not act, so the address of every macro access
and of every compare is unchanged. The wrong bit reaches ``A_BIST_ADDR``
only while ``A_BIST_MEN`` is low, and the kit's macro model reads the address
only with the enable high. ``BIST_ADDR`` takes the address of a failing read,
which is always a valid one.

Mutant 16. A job in the decoder's queue was presented by the cache, and the
cache presents a job only when no earlier job of its line still owes an
update, with an update in the leaving cycle forwarded into the job (Context
cache notes, section Forwarding). Jobs are decoded and updated in order, so
every update that reaches the queue belongs to a job older than each waiting
job of that ID, whose line already holds it. That includes a job presented in
the cycle of the update, which left the data stage one cycle before it,
while the update's job was still owed. A context holds one line while jobs on
it are in flight, because the victim of a miss is handled only once no job
targets its way. The patch therefore always writes the value that the line
already has.

Mutant 26. ``fabric_sync_n`` is released on a ``fabric_clk`` edge, and the
bridge's core half leaves reset one ``core_clk`` edge after it instead of
two. The request toggle is a level and the core half answers it once out of
reset, so no request is lost or doubled. The only change at the ports is one
wait state fewer for an access right after a fabric reset, and the interface
description leaves the number of wait states open (section Registers). The
first stage is there against metastability, which an RTL simulation does not
model.

Mutant 102. The flag marks the first replay of an entry whose fill ended in
an AXI error, and the decoder then takes a line of zeros. The fill's last beat
has already written zeros over the whole line in all four data macros
(specification, section Misses and ordering). No update can reach the line
before that replay, because every other packet of the ID waits behind it in
the same list, so the replay reads zeros from the macros with or without the
flag.

Mutant 104. The ingress drops every bad type with no lookup and no descriptor
(interface description, section Packet formats). The decoder only sees the
types that the ingress stored, 0 to 4, and IR and IR-DYN take the IR path,
where ``bad_type`` is not used.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - survivors
     - mutants check
     - ``make mutants``
   * - ``1476fe1``, before
     - 27 of 30
     - 16 of 20
     - 0, 16, 26, 94, 102, 104, 108
     - 553 s
     - 9 min 14 s
   * - ``bd48c15``, after
     - 27 of 30
     - 18 of 20
     - 0, 16, 26, 102, 104
     - 480 s
     - 8 min 1 s

The RTL and the bench of ``1476fe1`` are those of ``af80626``. Both runs
used 3 threads on a shared machine, so the difference in time is load. The
new cases add 448 cycles to the latency run (7,522 to 7,970) and about 43,000
to the registers run (about 52,000 to 94,694), most of it in the 24 flushes, and
each run still takes about a second. The scan flush of the gate copy runs outside CI, with the other own
checks of ``make signoff``. It was run here on the stitched database
(``build/flow/6_2_stitched.odb``), not on the routed one.

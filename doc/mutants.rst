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

The check of ``0a7f1e0`` left five survivors (27 of 30 and 18 of 20 caught):
0, 16, 19, 103 and 105. Mutant 19 now has a test. The others change nothing
that a port can show, and are argued below. In the check of ``bdc50d0``, with
the new test, 19 is caught and mutant 29 joins the survivors. Mutant 29 was
proved equivalent in the earlier run, and its proof ended without a verdict in
the later one, so the check counted it as a survivor. The release 1.6
sign-off (commit 381091c, 12 threads) proved 29 equivalent again and left
0, 16, 103 and 105. The release 1.7 sign-off (commit e3e003a, 12 threads)
left 0, 16, 29, 103 and 105: its proof of 29 stopped after 17 s of PDR with
no verdict, as in the check of ``bdc50d0``. The release 1.8 sign-off
(commit 3497997, 12 threads) proved 29 equivalent and left 0, 16, 103 and
105 (28 of 30 and 18 of 20 caught).

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - mutant
     - change
     - outcome
     - shown by
   * - 19 (all)
     - ``aswan_reset_ctrl``: ``core_rst_n`` inverted on the ``test_mode``
       leg of ``core_req_n``, so in test mode the AXI port stops while the
       core runs
     - caught by the registers run, which now sends 28 packets in test mode
       with ``scan_en`` low, 24 of them misses, and needs their 24 fills and
       24 write-backs on the AXI port
     - the copy issues no AR for the first miss (``BENCH FAIL no progress
       for 60000 cycles: 1 outputs and 0 records pending, ... 0 AXI transfers
       open``, cycle 346,832, after section c), and the mutants check of
       ``bdc50d0`` catches it in ``test=registers``
   * - 0 (all)
     - ``aswan_mbist``: ``cmd_addr[2]`` set in every state but ``RUN``
     - argued below
     - none
   * - 16 (all)
     - ``aswan_job_queue``: the ID compare of the waiting-job patch never
       matches
     - argued below
     - none
   * - 29 (all)
     - ``aswan_clock_gate``: the BIST clock gate's ``SCE`` stuck at 1, so
       the gate never stops
     - equivalent, argued below
     - none
   * - 103 (control)
     - ``aswan_miss_table``: the allocation condition stuck at 1 in the
       logic of the lost-line flag, so every flag is cleared at every edge
       but the one at which its fill ends
     - argued below
     - none
   * - 105 (control)
     - ``aswan_decoder``: ``bad_type`` never set
     - argued below
     - none

Test mode with ``scan_en`` low is the capture configuration of scan. Only the
reset synchronizers and the AXI drain hold are bypassed. The one clock gate
(BIST) follows ``scan_en`` alone, and ``core_run_n`` and ``core_req_n`` both
follow ``core_rst_n & por_rst_n``, so the block decodes as usual and the case
is a plain functional one. The phase runs after the last BIST of the
registers run, on four empty sets with three flows each, one packet at a time,
and checks the hit, miss and fill counters against the model. The flush
before test mode ends writes back the lines still cached.

The test was seen to fail on its mutant. We applied the change by hand to a
clone of the branch outside the repository and ran ``signoff run
signoff/aswan_rohcd.toml -j 3 --only lock,design,bench`` there (lock is not
applicable in the clone). The changed line was::

    aswan_reset_ctrl.sv:51  assign core_req_n = test_mode ? (~core_rst_n & por_rst_n) : core_sync_n;

The clean branch passes all 16 bench items, and its registers run prints
``test mode: 24 fills and 24 write-backs``. The phase adds about 3,800
cycles to the registers run.

The tests written for earlier survivors still catch their mutants in this
draw: 94 (the dirty-bit write after every update) in ``test=latency`` and 109
(``idle`` ignoring the hold register and the first tag stage) in
``test=registers``. The BIST clock gate with ``SCE`` tied low is not drawn.
Its test is ``make scan-flush-fails`` (22 of 32 chains failed on the gate copy
of the stitched database), which was not run again here.

Arguments
---------

We checked the arguments for 16, 103 and 105 in simulation as well. Monitors
bound to the queue, the decoder and the cache in a copy of the bench (not
committed) counted, over the twelve runs of the clean RTL, the events that
each mutant would need. None occurred.

Mutant 0. ``cmd_addr`` feeds the collars' address and range registers. In
every cycle in which ``cmd_valid`` is high, ``cmd_addr`` was loaded in
``RUN``, where the mutant does not act, so the address of every macro access
and of every compare is unchanged. The wrong bit reaches ``A_BIST_ADDR``
only while ``A_BIST_MEN`` is low, and the kit's macro model reads the address
only with the enable high. ``BIST_ADDR`` takes the address of a failing read,
which is always a valid one. The macro pins are not ports of the block.

Mutant 16. The compare never matches, so forcing it to 0 changes nothing.
The cache tracks every job from the exit of its data stage to its update, and
a job leaves the data stage only when no tracked job of its line remains,
with an update in the leaving cycle forwarded into the job (Context cache
notes, section Forwarding). So at most one job of a line is between the cache
and its update, and when the update comes that job has already left the
queue. A context keeps one line while jobs on it are in flight, because the
victim of a miss is handled only once no job targets its way. Every job still
waiting therefore has another ID. This includes a job pushed in the cycle of
an update, which left the data stage one cycle earlier, while the update's
job was still tracked. The monitor counted 18,523 patches and no match.

Mutant 29. With ``SCE`` high the BIST controller and its collars are clocked
in every cycle, also in ``IDLE``. Every register in that domain is then
loaded with the value it already holds. The command registers change only in
``RUN``, and the pin, read and compare registers settle on them within the
five cycles of ``DRAIN`` and the one of ``FINISH``, while the gate is still
open. After reset every one of them holds its reset value, which is also what
it loads. The check of ``0a7f1e0`` proved this (``Property proved. Time =
24.78 sec``).

Mutant 103. The flag marks the first replay of an entry whose fill ended in
an AXI error, and the decoder then takes a line of zeros. With the mutant the
flag falls at the edge after the fill ends, before the replay engine can take
it, so no replay carries it. The fill's last beat has already written zeros
over the whole line in all four data macros (specification, section Misses
and ordering). No update can reach the line before that replay, because every
other packet of the ID waits behind it in the same list, so the replay reads
zeros from the macros with or without the flag. The monitor saw 98 jobs with
the flag set (96 in the errors run, 2 in the registers run), each with a line
of zeros from the macros. On a copy with the mutant applied by hand it saw the
same 98 failed fills and no replay with the flag, and both runs pass.

Mutant 105. With the ``PT_UOR2`` compare stuck at 1, ``bad_type`` is never
set. The ingress drops every bad type with no lookup and no descriptor
(interface description, section Packet formats). The decoder only sees the
types that the ingress stored, 0 to 4, and IR and IR-DYN take the IR path,
where ``bad_type`` is not used. The monitor counted 13,831 UO jobs issued,
each of type 0, 1 or 2.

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
   * - ``0a7f1e0``, before
     - 27 of 30
     - 18 of 20
     - 0, 16, 19, 103, 105
     - 518 s
     - 8 min 38 s
   * - ``bdc50d0``, after
     - 27 of 30
     - 18 of 20
     - 0, 16, 29, 103, 105
     - 549 s
     - 9 min 9 s

The RTL and the bench of ``1476fe1`` are those of ``af80626``. Both runs
used 3 threads on a shared machine, so the difference in time is load. The
new cases add 448 cycles to the latency run (7,522 to 7,970) and about 43,000
to the registers run (about 52,000 to 94,694), most of it in the 24 flushes, and
each run still takes about a second. The scan flush of the gate copy runs outside CI, with the other own
checks of ``make signoff``. It was run here on the stitched database
(``build/flow/6_2_stitched.odb``), not on the routed one.

The last two rows ran the same ``signoff run`` command directly, with 3
threads on a shared machine, and the time is that of the whole command. The
RTL of ``bdc50d0`` is that of ``0a7f1e0``, so the draw is the same. Mutant
29 counts as proved equivalent in the first and as a survivor in the second,
whose proof log stops after 17 s of PDR with no verdict. 19 is caught in the
second, so the counts are the same.

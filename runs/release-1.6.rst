Release 1.6 run
===============

Release 1.6 is release 1.5 with its later-capture stage redone. The
release 1.5 sign-off failed the port-register clock window and input hold
at the AXI read buffer's first entry in ``u_mem_if``, both made by that
stage, so the run resumed on release 1.5's build folder from the third
ECO round's database (``8_4_eco.odb``). ``make gds views NUM_CORES=12``
rebuilt the later-capture stage, the fourth round, the final database,
the GDS and the views. The stages before them are those of release 1.5
(commit 90a0d50, synthesized from 0a7f1e0), and no input of theirs changed
since.

Cause
-----

We read the third round's database with its extraction:

- The first entry's load select (``u_mem_if/_1549_``, 75 mux selects)
  reached its loads through a chain of ten buffers that the setup repair
  had built one rebuffer at a time, 1.41 ns of the 3.7 ns that
  ``m_axi_rvalid``'s budget leaves.
- The flow read the constraints before the SPEF. The port budgets count
  from the register that ``at_mean_arrival`` finds nearest the mean clock
  arrival when the constraints are read, and without wires that was a
  register 0.3 ns late once the SPEF was in. Input paths then read 0.3 ns
  short of setup (``m_axi_rvalid`` to ``r_data[0][111]``: -0.339 ns, and
  -0.041 ns with the SPEF read first) and 0.13 ns long on hold
  (``m_axi_rdata[47]`` into ``r_data[0][47]``: -0.061 ns with the SPEF
  first). That hid the input hold misses that the release 1.5 sign-off
  found.
- In the later-capture session the same hold path read +0.079 ns after the
  port-path queries, though nothing had changed; a second read of the
  constraints gave -0.061 ns again.

Changes
-------

- eda44b7 (after a first try at 8f1d7af): in ``flow/eco_skew.tcl`` the
  SPEF is read before the constraints, and the constraints are read again
  before the fanout trees and before the hold repair. Port registers keep
  their clock. A chain of five buffers or more on the worst failing path
  into a port register is taken out with its net's whole buffer tree, and
  ``flow/eco_trees.tcl`` builds a tree in its place (groups of at most
  eight split along the longer side, a buffer at each group's centre, a
  ``buf_16`` beside the driver), one tree at a time.
- 08d141e: the views read the parasitics before the mode constraints
  (see below).

The first try rebuilt five trees, on every path within 0.15 ns of setup,
without the root buffer. Its extraction read -2.901 ns: an ``o21ai_1`` and
a ``nor2_2`` drove the wires to the first level at 0.19 and 0.52 pF, and
the decoder's queue select, whose loads differ in slack, was slower as a
tree than as the repair's chain. It was stopped in the fourth round.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - start (UTC)
     - minutes
     - result
   * - later capture, with extraction
     - 21:27
     - 19
     - 1 tree (50 buffers out, 13 in, 75 loads); 79 clock buffers on 13
       ``ip_operand_q`` bits; 28 hold buffers for 44 endpoints; 157 nets
       routed again in 12.9 minutes, 0 violations, 17 antenna nets
   * - ECO round 4 (electrical), with extraction
     - 21:46
     - 16
     - 25 nets routed again, 0 violations, 0 antenna nets
   * - final database, GDS with fill, views
     - 22:02
     - 8
     -

The flow's own timing of each extraction (``flow/extract.tcl``, which
still reads the constraints first, as do the ECO rounds) against the path
classes of ``flow/path_classes.tcl``, which read the SPEF first. Setup is
at the slow corner and hold at the fast corner, in ``func``:

.. list-table::
   :header-rows: 1

   * - database
     - setup, flow (ns)
     - hold, flow (ns)
     - setup, SPEF first (ns)
     - hold, SPEF first (ns)
   * - ECO round 3
     - -0.495
     - +0.051
     - -0.495
     - -0.061
   * - later capture
     - -0.265
     - +0.031
     - +0.033
     - +0.030
   * - ECO round 4
     - -0.263
     - +0.051
     - +0.034
     - +0.051

The flow's -0.26 ns is the input paths timed against the late reference
register; runs path-classes has the classes of the last row.

Views
-----

The views first written by this run named ``u_ingress``
``pb_write_data[79]`` as the reference register in every mode's
constraints, chosen before the parasitics, and timed with them the block
read -0.263 ns of setup at the slow corner (``build/views/reports``).
08d141e reads the parasitics first, and the views were written again by
the sign-off's ``make`` below.

Sign-off
--------

A first ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` at eda44b7,
from 22:27 UTC, was stopped at 23:08 once ``signoff run --only
slack,clocks -v`` (its own ``--out``) on the same build showed that both
checks failed only on their pending rows from release 1.5, under which
nothing failed any more: setup +0.037 ns (``m_axi_rvalid`` into
``r_data[0][38]``), hold +0.042 ns at fast, port skew 0.403 ns. The rows
were removed (381091c), and ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` ran at 381091c on the same build folder from
23:11 UTC. Against eda44b7 that commit changes the views, the pending list
and documents.

It passed::

    SIGNOFF PASS aswan_rohcd: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - setup, slow (ns)
     - +0.058
     - +0.037 (``m_axi_rvalid`` into ``r_data[0][38]``)
   * - hold, fast (ns)
     - -0.085
     - +0.042 (``u_ingress`` into packet-data SRAM 7)
   * - port skew, slow (ns)
     - 0.976
     - 0.403 (``shift``, 1.5 allowed; ``func`` reads 0.261 against 0.5)
   * - cell area (um2)
     - 1,646,610
     - 1,641,740
   * - power at the workload (mW)
     - 125.11
     - 124.27
   * - IR drop, VDD and VSS
     - 1.18% and 1.04%
     - 1.18% and 1.03%
   * - DRC with fill, LVS
     - 0 markers, 13 items
     - 0 markers, 13 items

The DRC took 56 minutes of the 77. Every own check and its seen-to-fail
case passed, the queue cover included; the strict antenna deck found 0
markers over 220 (56 at or below), and the current density is 64.1% on
Metal1. The mutant check left 0, 16, 103 and 105 and proved 29
equivalent. The view timing, written again, reads +0.035 ns of setup and
+0.051 ns of hold, against +0.037 and +0.042 ns at sign-off.

What is left
------------

The ECO rounds and ``flow/extract.tcl`` still read the constraints before
the parasitics. Their figures for input paths are 0.3 ns short on setup and
0.13 ns long on hold, and the rounds' hold repair does not see input hold,
which the later-capture stage now repairs. Changing them rebuilds every
round, so it waits for the next whole run.

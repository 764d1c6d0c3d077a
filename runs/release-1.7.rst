Release 1.7 run
===============

Release 1.7 is release 1.6 with every ECO round built again. In release
1.6 the rounds (``flow/eco.tcl``) and the stage timing
(``flow/extract.tcl``) still read the constraints before the SPEF. The
port budgets take their reference register from the clock arrivals when
the constraints are read, so without wires the rounds timed input paths
against a register 0.3 ns late. Their reports read input setup that much
short, and their hold repair did not see input hold. The later-capture
stage, which already read the SPEF first, then had to repair 44 hold
endpoints on its own.

Change
------

- e3e003a (82c7f6c on the run's branch): each round reads the
  constraints after the SPEF, and again before its hold repair, since the
  clock buffers that the round adds move the arrivals. The stage timing
  reads them after the SPEF.

Run
---

The run resumed on a copy of release 1.6's build folder, in a clone at the
same path, so that every stage before the first round was kept: no input of
theirs changed (each stamp compared equal). ``make gds views
NUM_CORES=12`` at 82c7f6c rebuilt the four ECO rounds, the later-capture
stage, the final database, the GDS and the views, from 02:13 to 04:53 UTC,
beside a CI run and two short bench jobs.

Setup is at the slow corner and hold at the fast corner, in ``func``, as
the flow's own timing of each stage's extraction gives it. The release 1.6
figures are those of the same script with the constraints read first.

.. list-table::
   :header-rows: 1

   * - stage
     - end (UTC)
     - nets routed again
     - hold endpoints repaired
     - setup, release 1.6 (ns)
     - setup, release 1.7 (ns)
     - hold, release 1.7 (ns)
   * - ECO round 1
     - 03:03
     - 911
     - 112 (73 in release 1.6)
     - -0.867
     - -0.916 (TNS -10.8, was -31.8)
     - +0.037
   * - ECO round 2
     - 03:37
     - 144
     - 10
     - -0.621
     - -0.599
     - +0.052
   * - ECO round 3 (electrical)
     - 03:56
     - 8
     - 0
     - -0.495
     - -0.462
     - +0.052
   * - later capture
     - 04:14
     - 108
     - 5 (44 in release 1.6)
     - -0.265
     - +0.015
     - +0.031
   * - ECO round 4 (electrical)
     - 04:34
     - 8
     - 2
     - -0.263
     - +0.012
     - +0.052

Every route ended with 0 violations and 0 antenna nets. The later-capture
stage rebuilt the same fanout tree as in release 1.6 (50 buffers out, 13
in, 75 loads) and gave 12 ``ip_operand_q`` bits 76 clock buffers, against
79 on 13. The views time the block at +0.013 ns of setup (slow) and
+0.052 ns of hold (fast).

Sign-off
--------

The run's clone then moved to e3e003a, main with the same change and the
new bench case and seen-to-fail targets of design review C8 and
runs/rtl-faults.rst. No stage's inputs differ between the two commits
(each stamp compared equal), so nothing was built again. ``make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record`` ran from 04:53 to 06:08 UTC with
nothing else beside it and passed::

    SIGNOFF PASS aswan_rohcd: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - setup, slow (ns)
     - +0.037
     - +0.019 (``m_axi_rvalid`` into ``r_data[0][38]``)
   * - hold, fast (ns)
     - +0.042
     - +0.041 (``u_ingress`` into packet-data SRAM 7)
   * - port registers' clock, ``func``, slow (ns)
     - 0.261
     - 0.258 (0.5 allowed)
   * - port registers' clock, ``shift``, slow (ns)
     - 0.403
     - 0.402 (1.5 allowed)
   * - cell area (um2)
     - 1,641,744
     - 1,641,303
   * - placed instances
     - 100,380
     - 100,350
   * - power at the workload (mW)
     - 124.27
     - 124.26
   * - IR drop, VDD and VSS
     - 1.18% and 1.03%
     - 1.18% and 1.03%
   * - DRC with fill, LVS
     - 0 markers, 13 items
     - 0 markers, 13 items

The DRC took 74 minutes of the 75. Every own check and its seen-to-fail
case passed, the five new targets included. The strict antenna deck found
0 markers over 220 (56 at or below), and the current density check passed
with no item at 70% of a limit. The gate-level runs of the registers test
show the new case: 54 write bursts of test background from the flush 1,000
cycles into the test, and the test passing each time.

The mutant check left 0, 16, 29, 103 and 105. Mutant 29 is the one that
the release 1.6 sign-off proved equivalent (doc/mutants.rst). This time its
first proof log is empty and its PDR log stops after 17 s with no verdict,
so the check counted it as a survivor. The check still passed.

The setup figure is 0.018 ns below release 1.6's on the same endpoint. The
rounds kept their margins, and the later-capture stage, now given a block
with input hold already repaired, added 76 clock buffers where release 1.6
added 79. We did not trace the 0.018 ns further.

What is left
------------

Every stage now reads the parasitics before it times against the
constraints. Two report scripts that are no stage, ``flow/clock_report.tcl``
and ``flow/calibrate_rc.tcl``, still read the constraints first. They report
clock latency and wire capacitance, which the reference register does not
change, and no path slack. The
stamps of the flow name the RTL files by absolute path, so a clone at
another path rebuilds from synthesis. This run kept release 1.6's path for
that reason.

SRAM read capture trial
=======================

The release 1.2 run (:doc:`release-1.2`) left setup at -0.076 ns on one
SRAM read into a memory-test collar register, and two pins within 2% of
their electrical limits after the fixes that followed it. Commit 6a91396
changes the ECO (``flow/eco.tcl``) in three ways:

- pins within 5% of a slew or capacitance limit on the round's extraction
  count as over it (``extracted_violators 0.95``);
- a register that captures SRAM read data within the round's setup margin
  gets a ``sg13g2_buf_1`` of its own on its clock pin, and up to two more
  in series while the path stays within the margin and the paths that it
  launches keep the margin plus 0.3 ns (``delay_memory_read_captures``);
- ``sg13g2_buf_1`` and ``sg13g2_buf_2`` are barred from the rounds'
  ``repair_design`` and setup repair (not exercised here: the third round
  runs neither).

How it was run
--------------

``flow/eco.tcl`` at 6a91396 ran as the third round (``ECO_MODE=electrical``,
``ECO_SETUP_MARGIN=0.15``) on the release 1.2 run's second-round database
and extraction (``8_3_eco.odb``, ``8_3_eco_rc_*.spef``) at 8 threads, in a
build folder of its own. ``flow/final.tcl`` followed at 3 threads, then
``signoff run signoff/aswan_rohcd.toml --only electrical,slack`` with its
own ``--out``. The round's session ended with a Tcl error after it had
written the database and its summary (``Ambiguous command name "s"``,
which the round's log file does not hold, only the session's standard
output). The session had been started by hand without redirecting its
standard input; the cause was not looked into further. The final stage and
the sign-off were run with standard input from ``/dev/null``.

The round
---------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, round 3
     - this trial, round 3
   * - buffers at pins over or within 5% of a limit
     - 3
     - 83
   * - clock buffers at collar registers
     - none
     - 13 on 9 registers (3 at ``g_collar[0]`` ``dout_captured[63]``)
   * - buffers beside slow drivers on failing paths, hold buffers
     - 8, 1
     - 8, 1
   * - nets routed again, route minutes, violations, antenna nets after
     - 24, 19.1, 0, 0
     - 195, 37.6, 0, 0

The round's own timing of the worst register, before its route:
``g_collar[0]`` ``dout_captured[63]`` went from -0.080 ns to +0.169 ns of
setup with three buffers. The register launches paths with 5.35 ns to
spare and its scan input had 0.186 ns of hold at the fast corner.

Sign-off, electrical and slack groups
-------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - this trial
   * - setup, slow (func and mbist)
     - -0.076 ns
     - +0.125 ns (``g_context_data[1]`` ``A_DOUT[47]`` to
       ``g_collar[1]`` ``dout_captured[47]``)
   * - hold, fast (every mode)
     - +0.035 ns
     - +0.036 ns
   * - slew, slow, worst
     - pass
     - 0.5712 ns at ``u_desc_sram`` ``A_WEN`` (limit 0.5952)
   * - capacitance, slow, worst
     - 27 SRAM outputs over 64 fF (89.7 fF)
     - 63.84 fF at ``u_desc_sram`` ``A_DOUT[8]`` (limit 64)
   * - verdict of the two groups
     - electrical failed, slack open
     - electrical passed; slack failed only on its pending row, which
       nothing under it failed any more

The pending row for setup was removed (commit 94201f7). Whether the first
two rounds, with the same changes, reach the same figures is for the next
whole run to show.

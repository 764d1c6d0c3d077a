Third ECO round, on the release 1.0 database
=============================================

This run tried a third routed ECO round, with the buffering of nets over
their extracted limits, on the database of the hand-run second round
(runs/closure-routed.rst, "Second ECO round, by hand"). It ran
``flow/eco.tcl`` at commit 62b0f50 in a scratch folder at 4 threads
(``FLOW_SPEF`` at that round's extraction, ``ECO_SETUP_MARGIN=0.15``), and
``flow/extract.tcl`` judged the result. It decided the ECO of the next
closure run.

What the second round left
--------------------------

On the second round's extraction the worst setup path ran through
``u_context_cache/fanout48413`` (a buf_1 driving 0.186 pF, 0.95 ns), and
every slew miss was the same kind of net: an ``o21ai_1`` in the context
cache at y = 1,475 to 1,510 um driving one ``mux2_1`` input at y = 1,220
to 1,235 um. For one of them the placement estimate and the extraction
read::

    Net u_context_cache/_03592_   (extracted, slow)
     Wire capacitance: 0.2982-0.2982
    Net u_context_cache/_03592_   (estimate_parasitics -placement)
     Wire capacitance: 0.0940-0.0940

The route leads the net round an SRAM, so it carries three times the
capacitance of the straight estimate, and 4.47 ns of slew against the
Liberty limit of 2.51 ns. ``repair_design`` judges its own fix with the
estimate, counts such a net as repaired and adds nothing (in the second
round: 62 slew and 110 capacitance misses found, 7 buffers inserted).

Changes tried
-------------

- After ``repair_design``, every pin that the extraction still puts over
  its slew or capacitance limit gets a buf_8: beside the driver, or beside
  an input whose own limit is broken (an SRAM's ``A_DIN`` allows
  0.595 ns) when the driver got none.
- A setup margin of 0.15 ns after the first round: the second round's own
  estimate of its result read -0.054 ns where the extraction read
  -0.221 ns.

What the run showed
-------------------

- ``reset_path``, which the ECO used since release 1.0 to give the scan
  inputs their hold check, is no OpenROAD command: the round stopped there
  (``invalid command name "reset_path"``). It is now
  ``unset_path_exceptions -hold -from [get_ports scan_in*]``, and the
  round then found 21 hold endpoints, the scan-in paths among them.
- The first version found 109 nets on the second round's database.
  Pin names from the report carry plain brackets, while the database
  escapes them in instance names, so nets of registers and SRAMs in
  generate blocks were missed, and the buffers were placed at the
  driver's origin, which for an SRAM is its corner. Both are fixed
  (commit e7edbd4), and the buffers are now named after their round, since
  a second round would have reused the first round's names.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction, slow and fast)
     - after round 2
     - after round 3
   * - setup, slow
     - -0.221 ns, TNS -2.67 ns
     - -0.095 ns, TNS -0.281 ns
   * - hold, fast
     - +0.052 ns
     - +0.053 ns
   * - slew and capacitance misses, slow
     - 219 pins
     - 53 pins: SRAM data inputs over 0.595 ns, SRAM data outputs over
       0.064 pF, register outputs over 0.30 pF
   * - nets routed again
     - 68
     - 360, 0 routing violations, 0 antenna nets, 82 minutes with two
       antenna rounds at 4 threads

On that result the corrected buffering finds all 53 pins and adds 53
buffers (a placement-only test, not routed). The worst setup paths left
are ``u_decoder/ip_operand_q[5]`` (-0.10 ns) and the memory BIST collars'
``dout_captured`` registers after an SRAM read (-0.06 ns).

RTL check on the synthesized netlist
====================================

The routed sign-off failed its rtl check while equiv and gatesim passed. We
ran ``make synth NUM_CORES=3`` on the frozen RTL and then ``signoff run
--only rtl -j 3`` (signoff 1.6d) on the synthesized netlist alone, through a
scratch configuration outside the repository. Its ``files.odb`` was the
synthesized netlist linked by OpenROAD and written with ``write_db``, since
the check reads its final netlist from the database. The failure came back
on the synthesized netlist, so layout plays no part in it::

    OPEN  rtl          3 of 6 items passed, 467 s
            fail outputs: 13 of 337 outputs differ from the RTL: m_axi_awid[0], ...
            fail registers: 4404 of 12445 registers' next states differ from the RTL: u_context_cache.busy[100], ...
            fail macros: 953 of 2734 macro inputs differ from the RTL: u_tag_sram.u_macro/A_ADDR[0], ...
            note: 763 registers of the RTL have no partner: m_axi_wstrb[7], u_decoder.u_queue.head[1], ...
            note: 131 registers of the final netlist have no partner: u_context_cache.d_phase[0], ...

Cause
-----

Yosys extracted four state machines in the coarse pass and recoded each
one to one-hot:

.. list-table::
   :header-rows: 1

   * - register
     - RTL bits (states)
     - netlist bits
   * - ``u_context_cache.d_phase``
     - 2 (3)
     - 3
   * - ``u_context_cache.engine_state``
     - 4 (10)
     - 10
   * - ``u_decoder.kind_q`` (no reset)
     - 2 (4)
     - 4
   * - ``u_regbank_fabric.state``
     - 3 (5)
     - 5

The check found no partner for the recoded registers. Every register whose
next state reads them, directly or further down (the busy bits, the miss
table, the job queue, the memory interface), was then left unpaired or
differing, and so were the AXI write outputs and the tag macro's inputs
behind them. Merged registers (586 bits of ``bist_din``) were among the
unpaired ones in this run, but they pair once the state machines keep their
encoding, so merging is not a cause.

We found no mismatch that the block can reach from reset. The gate-level
bench passes on the recoded netlist, and the one resetless machine
(``kind_q``) leaves an all-zero one-hot start on the next packet that it
issues (a two-step SAT run on the recoded decoder with Yosys), so a power-up
state cannot hold it. No bench case was added, because no real difference
between the RTL and the netlist turned up.

Fix
---

The canonicalize hook of the ORFS synthesis (``SYNTH_CANONICALIZE_TCL`` in
``flow/config.mk``) now runs ``flow/synth_canonicalize.tcl``. It sets
``fsm_encoding`` to ``none`` on every register output, so that Yosys leaves
each state machine in its RTL encoding. ``SYNTH_ARGS=-nofsm`` would not
serve, because the hierarchical synthesis runs its first coarse pass without
``SYNTH_ARGS``. The flops already keep their RTL names through the ORFS
script, so no renaming was added. The synthesis stamp in ``flow/flow.mk``
now covers the hook.

After the change::

    PASS  rtl          7 of 7 items passed, 316 s
            note: not a full proof: 177 of 40790 compare points rest on 20000 random cycles (u_decoder.word_sum_q[10], ...)

The 177 points are 17 bits of ``u_decoder.word_sum_q`` and 160 bits of
``u_release.queue_header``, where ABC restructured the adders.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - rtl check on the synthesized netlist
     - 13 outputs, 4,404 registers, 953 macro inputs differ
     - pass, 177 points on random runs
   * - cells (Yosys ``stat``)
     - 79,604
     - 79,238
   * - flops
     - 11,915
     - 11,904
   * - standard-cell area (um2, macros left out)
     - 1,189,302
     - 1,187,363
   * - Yosys time of the synthesis step
     - 86 s
     - 66 s

The sign-off's own count of the new netlist (``synth_cells``) is 79,227.
On the same scratch configuration ``size`` and ``gatesim`` (24 of 24 items)
pass on the new netlist, and ``signoff run signoff/aswan_rohcd.toml --only
lock,design,bench`` passes (16 of 16 bench items, RTL unchanged).

Not checked
-----------

- The routed block still holds the recoded netlist, so the sign-off's rtl
  check stays open until the next layout run. equiv, structure, crossings
  and timing were not run on the new netlist.
- The floorplan stage was not run, so ``cells_by_unit`` was not written for
  the new netlist. The unit counts above come from Yosys.

aswan_rohcd constraint notes
============================

The block is timed in three modes, each from its own SDC: ``func`` for
traffic, ``mbist`` for the at-speed memory test and ``shift`` for scan shift.
``mbist`` reads the functional constraints and adds one case analysis.
Every mode is closed at the slow corner (1.08 V, 125 C) and, for hold, at the
fast corner too.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - item
     - ``func`` and ``mbist``
     - ``shift``
   * - ``core_clk``
     - 8.333 ns
     - 50 ns
   * - ``fabric_clk``
     - 16.667 ns, asynchronous to ``core_clk``
     - 50 ns, in phase with ``core_clk``
   * - uncertainty
     - 0.25 ns setup, 0.05 ns hold
     - same
   * - derates
     - 0.95 early and 1.05 late, on cells and nets
     - same
   * - port drivers and loads
     - ``sg13g2_buf_4`` on every input, 20 fF on every output
     - same
   * - port delays
     - the interface budgets, counted from the mean clock arrival at the
       registers
     - 10 ns on every port

The port budgets as the chip sees them are given in the integration notes,
section Port timing.

Exceptions
----------

Each exception below has its reason written beside it in the SDC, and the
table repeats it. We counted the endpoints of each one with
``flow/count_exceptions.tcl`` in OpenROAD at the slow corner (the kit's Liberty of
the standard cells and the four SRAM sizes). We counted once on the
synthesized netlist of the release 1.5 run (79,467 instances, ``make synth``
at commit 0a7f1e0) and once on the same netlist after scan replacement
(``make scan``, 11,907 scan flops, chains not yet stitched)::

    MODE=func DESIGN_INPUT=build/flow/synth/aswan_rohcd.v \
      openroad -no_init -exit -threads 2 flow/count_exceptions.tcl
    MODE=func DESIGN_INPUT=build/flow/3_scan.odb \
      openroad -no_init -exit -threads 2 flow/count_exceptions.tcl

The same was run for ``mbist`` and ``shift``. The script writes one report
per mode and netlist under ``build/flow/reports/``.

A path exception covers the endpoints of the paths that its ``-from`` and
``-to`` name. A case analysis is counted twice: the endpoints of the paths
from the held port with the case lifted (these stay timed by their other
paths), and the checks that the case removes, found by comparing the timed
endpoints with and without it. Where the two netlists differ the table gives
both, as synthesized / with scan flops.

.. list-table:: ``func`` (``func.sdc``)
   :header-rows: 1
   :widths: 30 14 14 42

   * - exception
     - endpoints
     - checks removed
     - reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - 34 / 11,941
     - 0
     - The chip ties scan enable low in functional operation. Its paths are
       the clock-gate test enables, the macro enable gates and, with scan
       flops, every SCE pin.
   * - ``set_case_analysis 0`` on ``test_mode``
     - 7,631
     - 1
     - The chip ties test mode low in functional operation. Its paths run
       through the reset bypass to every register reset pin, which stays
       timed from its synchronizer. The removed check is the fabric
       synchronizer's input to the bridge reset's bypass gate, since the
       bridge reset then comes from the core flop behind it.
   * - ``set_case_analysis 0`` on the 11 ``A_BIST_EN`` pins
     - 11
     - 0
     - Functional mode keeps the BIST select of every macro low. See the
       note below the tables.
   * - ``set_max_delay -ignore_clock_latency 8.333 -from`` the three reset
       ports
     - 12
     - replaces setup
     - The resets assert asynchronously and are released through
       synchronizers. ``core_rst_n`` is sampled as data by the first flop of
       the core synchronizer. The endpoints are that flop's D pin, the reset
       pins of the two flops of the power-on, core and fabric synchronizers
       and of the core run flop, and four inputs of the three bypass gates.
   * - ``set_false_path -hold -from`` the three reset ports
     - 12
     - hold at the D pin and removal at the 7 reset pins
     - A reset that is asynchronous to its clock has no hold relation. The
       release is taken by the two-flop synchronizers, which the sign-off
       crossing check judges as reset crossings.
   * - ``set_max_delay -ignore_clock_latency 8.333 -from [get_ports scan_in*]``
       and ``-to [get_ports scan_out*]``
     - 0 / 0, 32 and 32 once stitched
     - replaces setup
     - Scan enable is low, so ``scan_in`` reaches only the idle leg of each
       scan mux and ``scan_out`` shows a flop that nothing outside reads.
       Each chain starts at one SCD pin and ends at one port.
   * - ``set_false_path -hold`` from ``scan_in*`` and to ``scan_out*``
     - 0 / 0, 32 and 32 once stitched
     - hold of these paths
     - As above. The same paths are timed for hold in ``shift``.
   * - ``set_max_delay -ignore_clock_latency 8.333`` from ``core_clk`` to
       ``fabric_clk``
     - 38
     - replaces setup
     - The clocks are asynchronous. The endpoints are the acknowledge and
       core-run synchronizers' first stages and the AHB read data, response
       and state registers that take the bridge's held read data and error
       flag when the synchronized acknowledge toggles.
   * - ``set_max_delay -ignore_clock_latency 8.333`` from ``fabric_clk`` to
       ``core_clk``
     - 44
     - replaces setup
     - The endpoints are the request synchronizer's first stage, the first
       flop of the bridge reset synchronizer, which samples the fabric
       synchronizer's output as data, and the core's command address, data
       and direction registers, which take the held bridge words when the
       synchronized request toggles.
   * - ``set_false_path -hold`` between the two clocks, each direction
     - 38 and 44
     - hold of these paths
     - Asynchronous clocks have no hold relation.

``mbist`` (``mbist.sdc``) reads all of the above and then sets the 11
``A_BIST_EN`` pins to 1, with 11 endpoints and no check removed. Its counts
equal those of ``func``.

.. list-table:: ``shift`` (``shift.sdc``)
   :header-rows: 1
   :widths: 30 14 14 42

   * - exception
     - endpoints
     - checks removed
     - reason
   * - ``set_case_analysis 1`` on ``scan_en``
     - 34 / 11,941
     - 1,531
     - Shift holds scan enable high throughout. The removed checks are the
       macro data, address and control inputs, whose Liberty checks apply
       only while the macro is enabled, and scan enable holds every enable
       low.
   * - ``set_case_analysis 1`` on ``test_mode``
     - 7,630
     - 6,206 with the reset case below
     - Shift holds test mode high throughout.
   * - ``set_case_analysis 1`` on the three reset ports
     - 7,638
     - counted with ``test_mode``
     - The tester holds every reset inactive while it shifts, since in test
       mode the reset ports reach the registers directly and would clear the
       chains. Together with ``test_mode`` it removes the recovery and
       removal checks of 6,206 register reset pins and bypass gates.
   * - ``set_max_delay -ignore_clock_latency 8.333`` between the clocks, each
       direction
     - 37 and 43
     - replaces setup
     - No chain crosses between the domains, and the synchronizers and bridge
       registers take their scan input while scan enable is high, so the
       functional crossings are bounded as in ``func``.
   * - ``set_false_path -hold`` between the clocks, each direction
     - 37 and 43
     - hold of these paths
     - As above, with no hold relation.

There is no multicycle path, clock group, disabled arc or minimum delay in
any mode.

The kit's Liberty of the four SRAM sizes has no timing arc or check on
``A_BIST_EN``, and no ``when`` condition names it. The case analysis on it
therefore changes no timed path, and ``mbist`` times the same checks as
``func``: the functional pins' checks apply while A_MEN is high and the BIST
pins' checks while A_BIST_MEN is high, and neither enable is constant in
either mode. Both sets of macro input paths are thus timed in both modes.

Totals
------

.. list-table::
   :header-rows: 1

   * - mode
     - netlist
     - endpoints
     - timed
     - in an exception
   * - ``func``, ``mbist``
     - synthesized
     - 20,200
     - 19,943
     - 95
   * - ``func``, ``mbist``
     - with scan flops
     - 32,082
     - 31,850
     - 95, and 159 once the 32 chains are stitched
   * - ``shift``
     - synthesized
     - 20,201
     - 12,201
     - 7,817
   * - ``shift``
     - with scan flops
     - 32,083
     - 24,108
     - 7,817

"In an exception" counts the endpoints of the path exceptions and the checks
removed by case analysis, once each. The sign-off's own record of the routed
run (``routed-signoff``) gives 13,280 excepted of 94,382 timed endpoints,
summed over the modes by its own rule on the routed block with its clock
tree, chains and hold buffers. We did not compare the two item by item.

Scan changes these counts in three places. Scan enable then reaches the SCE
pin of every flop (11,941 endpoints instead of 34), the stitched chains add
one SCD pin and one port per chain to the scan port exceptions in ``func`` and
``mbist``, and the shift paths between flops are timed in ``shift`` without
any exception.

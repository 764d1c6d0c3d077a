Slack by path class
===================

Design review C5 found that a uniform setup margin before routing would
spend the repair on SRAM-launched paths, whose access time leaves them
about 0.69 ns for wire, skew and variation, and asked for a timing record
by path class. ``make path-classes`` (``flow/path_classes.tcl``) times a
routed database on its extraction and sorts every endpoint's worst path
into a class by its start and end. The parasitics are read before the
constraints, as the sign-off does, so that the port budgets count from a
register near the mean clock arrival with wires.

We ran it on release 1.6's fourth-round database (``8_6_eco.odb`` with
``8_6_eco_rc``, commit eda44b7), the database that the final stage only
fills. Setup is at the slow corner and hold at the fast corner, in
``func``. "Near" counts endpoints within 0.1 ns of their limit.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - setup (ns)
     - TNS (ns)
     - near
     - hold (ns)
     - near
   * - SRAM to register
     - 1,232
     - +0.185
     - 0
     - 0
     - +1.481
     - 0
   * - register to SRAM
     - 1,531
     - +0.296
     - 0
     - 0
     - +0.053
     - 42
   * - register to register
     - 29,748
     - +0.048
     - 0
     - 4
     - +0.051
     - 96
   * - input to register
     - 910
     - +0.034
     - 0
     - 10
     - +0.068
     - 20
   * - register to output
     - 301
     - +1.095
     - 0
     - 0
     - +0.196
     - 0
   * - reset input
     - 14
     - +3.711
     - 0
     - 0
     - no check
     - no check

Register to register counts the fabric clock's registers and the
asynchronous reset pins too. No input reaches an SRAM without a register.
The reset inputs carry a false path for hold (constraint notes).

The SRAM-launched paths end with +0.185 ns after four ECO rounds that
repaired setup with the same margin everywhere (0.05 ns in the first round,
0.15 ns after it), so the uniform margin did not leave them failing. The
closest classes are the long register-to-register paths of the decoder and
the AXI read paths from ``m_axi_rvalid``, which the later capture and the
fanout tree of release 1.6 closed (runs release-1.6). The flow's margins
were not set by class.

On the third round's database of release 1.5, before the later-capture
stage, the same report gave -0.495 ns for register to register (the
decoder's ``ip_operand_q``) and -0.041 ns setup and -0.061 ns hold for
input to register.

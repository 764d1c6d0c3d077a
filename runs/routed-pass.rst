Routed pass
===========

This run rebuilt the frozen RTL (commit 38abc11) from a clean clone, from
synthesis through detailed routing, at 12 threads. Stage figures repeat
those of the first pass up to the clock tree exactly (setup -0.096 ns, hold
-0.093 ns at the fast corner), so the flow is deterministic at a fixed
thread count.

Global route
------------

With 10 congestion rounds the global router left 115 overflows. 108 of
them lay on four nets that crossed the east macro column on Metal4, where
the SRAMs block every vertical layer and the macros sit flush with the
die's east edge: two scan links, a collar capture bit and one clock branch
of the BIST clock (``clknet_5_21_0_u_mbist/gclk``), each between a cell north
of the feedback SRAM and cells south of packet SRAM 6. The previous
detailed route kept its last violations on exactly these nets (24, 19, 16
and 13 of 105 markers after pass 9, the rest on VDD and VSS beside them).
With 50 rounds the router found the detour through the column gap:

.. list-table::
   :header-rows: 1

   * - congestion rounds
     - overflow
     - first route (minutes)
   * - 10
     - 115 (Metal4 111, Metal2 4)
     - 3.1 at 12 threads
   * - 50
     - 0
     - 4.5 at 12 threads (8.3 at 3)

Antenna repair now runs at global route: 195 jumpers and 300 diodes in
three rounds, after which ``check_antennas`` found no violation on the
global routes. Setup at global route was -1.091 ns before repair and
-0.390 ns (TNS -2.9 ns) after it; hold was -0.283 ns at the slow corner
and -0.323 ns (TNS -13.2 ns) at the fast corner.

The worst hold path ends at ``u_packet_buffer/read_data[48]`` (SCD), whose
clock arrives at 3.93 ns against 3.04 ns at its launching collar register.
That branch is the detoured clock net above: its level-5 buffer was
legalized north of the feedback SRAM while its six leaf buffers sit south
of packet SRAM 6. The tree needs that buffer placed with its sinks; until
then the routed ECO covers the skew with hold buffers.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - violations
   * - 0
     - 43,913
   * - 1
     - 20,952
   * - 2
     - 19,582
   * - 3
     - 971
   * - 4
     - 165
   * - 7
     - 90
   * - 10
     - 54
   * - 13
     - 53
   * - 14 (last)
     - 10

The stage took 94.8 minutes at 12 threads and left 10 violations and 48
antenna nets on the detailed wires. After pass 13 the rest were shorts::

    Viol/Layer      Metal2 Metal3 Metal4
    Short               12     38      3

Routed ECO
----------

The first ECO run stopped at its detailed route with DRT-0509, since it
still gave the layers as options; the fix is committed and the stage was
run again. Before that stop it read its own extraction and repaired:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - antenna nets
     - 48
     - 122 diodes placed
   * - setup WNS, slow (extracted)
     - -1.229 ns, 116 endpoints
     - -0.240 ns, 3 endpoints
   * - hold WNS (extracted, scan enable free)
     - -0.176 ns, 75 endpoints
     - +0.033 ns, 63 hold buffers

The second ECO run repeated the repair and then stopped in the first pass
of its detailed route with DRT-1010, ``Unsupported non-orthogonal wire``,
on 57 nets that the ECO had not touched (54 on Metal2, 3 on Metal3), at
off-grid pins: the ports on the north and south edges (``m_axi_awid[3]``
from (402.72, 1828.68) to (403.2, 1829.1)) and the SRAMs' pins on their
bottom edges (y 546.79). The routed database itself holds no diagonal
segment: a decode of every signal net's wire in ``8_1_routed.odb`` found
none. Each of the 57 nets has a segment that the detailed router wrote with
an extension of 0 (it ends exactly on the pin) beside a perpendicular
segment that shares an end with it; the reported wire runs from the far end
of one to the far end of the other, so the router joins the two when it
reads them back. 3,372 signal nets have such an end and 3,170 such a pair.

The third ECO run (commit fa0dc3e) destroyed the wires of the 3,175 signal
nets with such a pair as well as those of the 284 changed nets. Its route
stopped again with DRT-1010, now on two clock nets
(``clknet_4_10_0_core_clk_regs``, ``clknet_4_15_0_core_clk_regs``), which
that rule had left out, and its first pass counted 308,798 violations at
30% of the die against 7,150 at that point of the route from the guides:
the router does not work from the kept wires. The ECO now (commit 5e9f755)
destroys every signal and clock wire and routes the whole block again from
the guides, the changed nets from the global router's new ones.

Not run because of that stop: the final database, the GDS with fill of the
routed block, the views on it and ``make signoff`` on the routed block. A sign-off trial on the unrouted decap database with fill
gave the decks' run time: the kit's DRC deck passed in 7,046 s (density
included, 0 markers) and LVS ran 3,238 s, failing on the expected opens of
an unrouted block.

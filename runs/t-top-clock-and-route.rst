Top clock tree and global route
===============================

Runs T12 to T14 took the top through clock tree synthesis and global route on views written
from the partition's clock-tree database (run P3-cts), one corner per session. The views are
not the routed partition's, so the figures are estimates.

T12 stopped in global route on ``DRT-0073`` (no access point) for ``bc_data[0]`` of ``u_part0``
and ``u_part1``. The partition's M4 pins are on its own track grid, and the two north copies
stood 0.024 um (half an M4 pitch) off the top's tracks, because the partition is 95.04 um high
and the south copies are mirrored in y. The macro script now moves the north pair down onto
the tracks, which makes both spine arms 11.976 um wide.

T13 routed globally with no overflow (M2 29%, M3 38%, M4 27%, M5 36%, M6 23%, M7 9% of the
tracks), but the repair after global route stopped on ``DPL-0036`` for seven pass-through
port buffers at the north end of the west strip. Each row of that strip holds one port buffer,
and the hold buffers that repair put on the ports' own nets filled it. Those nets are now left
alone like the crossing wires behind the buffers.

The same run showed why repair had work to do. After the tree, hold was met with 1,400 hold
buffers (about 270 of them behind the LSU and issue ports, whose minimum input delay is 0, and
300 on scan paths, since the flow times them with ``scan_en`` free). With global-route
parasitics, 821 endpoints missed hold by up to 107 ps (TNS -11.7 ns at FF). The worst paths
were captured at the east side of the register tree (``g_cmd[1]``, ``g_cmd[3]``, banks 1 and
3), where one net of the tree's second level carries 14 loads over about 100 um without a
buffer and read 134 ps of wire delay to one leaf:

.. code-block:: text

    14   77.2   15.0   25.1  366.1 ^ clkbuf_2_3_0_gclk_regs/Y (BUFx24_ASAP7_75t_L)
    12   18.5   22.9  133.8  499.9 ^ clkbuf_leaf_23_gclk_regs/Y (BUFx24_ASAP7_75t_L)
    ...
                             -71.5   slack (VIOLATED)

T14 built the tree with buffers at most 40 um apart (``CTS_BUF_DISTANCE``). After the tree it
needed 795 hold buffers instead of 1,400 and met setup by 6.6 ps and hold by 9.7 ps. At
global route 1,246 endpoints missed hold again, and repair left the worst at -39.6 ps (TNS
-147 ps, ``u_drain`` scan inputs), with ``RSZ-0064``. Global route had no overflow and the
legalization after it passed.

T15 is the first top run on the views of the routed partition (run P4). After the tree it met
setup by 3.9 ps and hold by 8.6 ps with 663 hold buffers; the paths from the partitions'
``res_data`` into the drain had 13 ps of hold. With global-route parasitics, 2,090 endpoints
missed hold. The repair stood at -181.6 ps (TNS -57.8 ns) at its 500th step and ended after
87 minutes at -159.3 ps (TNS -11.3 ns, ``RSZ-0064``), with setup at -40.8 ps on a
pass-through stage input and about 6,000 cells more than T13. Legalization after it then
failed on one port buffer (``DPL-0036``, ``input486``), and the run stopped in global route.

The clock latency of the top's register tree is estimated about 100 to 190 ps lower after
placement than after global route, so the tree is balanced and hold is repaired against the
wrong latencies. The estimate takes every clock wire at M5's resistance (19 ohm/um) and the
global route's layers have about the same, so the gap is in the wire lengths and their
topology, not the layer. This is open: the next attempt times the tree after a global route
of the clock nets alone, before hold repair.

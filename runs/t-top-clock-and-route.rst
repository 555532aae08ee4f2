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

T14 builds the tree with buffers at most 40 um apart (``CTS_BUF_DISTANCE``).

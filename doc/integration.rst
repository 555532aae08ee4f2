Integration notes
=================

Tubeworm-MMA is placed once in each shader core, between the warp scheduler (south), the LSU
(north) and the register bus (west). A neighbouring texture unit's fill bus passes through it
from west to east. These notes give what chip integration needs beyond the interface
specification. ``make handoff`` builds both levels and writes their hand-off views (GDS, LEF,
Liberty, netlists, SPEF and SDC) into ``build/handoff``, as the hand-off note describes.

Outline and pins
----------------

The outline is 323.632 x 208.08 um (1.555:1). It is derived from the partition's size and is
fixed from the RTL freeze at commit ``b800cc8`` on. The partitions are placed at the corners,
P0 (``u_part0``) north-west, P1 north-east, P2 south-west and P3 south-east, and the spine
between them runs from y 98.04 to 110.016 um.

Each group of ports is spread evenly over the free tracks of its layer in the span given
below, clear of the grid's straps on that layer. Positions are measured from the south-west
corner of the outline, along x on the south and north edges and along y on the west and east
edges. The placement is made by ``flow/tubeworm_mma/pins.tcl``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - south
     - M5
     - ``scan_in[21:0]``, ``scan_en``
     - 23
     - 110.816 to 132.816
   * - south
     - M5
     - ``mi_valid``, ``mi_opcode``, ``mi_tag``, ``mi_tile``, ``mi_accumulate``, ``mi_addr``, ``mi_row``, ``mi_count``
     - 41
     - 134.816 to 159.816
   * - south
     - M5
     - ``gclk``, ``grst_n``
     - 2
     - 160.816 to 162.816
   * - south
     - M5
     - ``mi_ready``, ``mc_valid``, ``mc_tag``, ``mc_error``
     - 11
     - 163.816 to 173.816
   * - south
     - M5
     - ``scan_out[21:0]``
     - 22
     - 175.816 to 200.816
   * - north
     - M5
     - ``lsu_req_valid``, ``lsu_req_write``, ``lsu_req_addr``, ``lsu_req_wdata``
     - 141
     - 106.816 to 159.816
   * - north
     - M5
     - ``fclk``, ``frst_n``
     - 2
     - 160.816 to 162.816
   * - north
     - M5
     - ``lsu_req_ready``, ``lsu_rsp_valid``, ``lsu_rsp_rdata``
     - 130
     - 163.816 to 216.816
   * - west
     - M4
     - ``apb_*``, ``pclk``, ``prst_n``
     - 79
     - 98.54 to 109.516
   * - west
     - M6
     - ``tfb_in_valid``, ``tfb_in_data``
     - 257
     - 126.08 to 206.58
   * - east
     - M6
     - ``tfb_out_valid``, ``tfb_out_data``
     - 257
     - 126.08 to 206.58

The south pins are centred on the north-south channel of the middle column, and the north
pins lie between the two north partitions. The APB pins take the west arm of the spine. The
pass-through pins take the upper 80 um of the west and east edges, beside the north
partitions, where M6 is the only horizontal layer left.

Port budgets
------------

The budgets are the external delays of ``constraints/tubeworm_mma.func.sdc`` and
``constraints/tubeworm_mma.shift.sdc``. They count from the clock edge at the block's
registers (the register nearest the mean clock arrival), not from the clock port, so the
chip's clock must reach its own registers at the same time as the block's. The clock
insertion delay at each clock port at SS and FF is given in the section Clock insertion delay
below. Setup is checked at SS and hold at FF, with the same external delays at both corners.
Every minimum external delay is 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``mi_*``, ``mc_*``
     - func
     - gclk
     - 560
     - 560
   * - ``lsu_*``
     - func
     - gclk
     - 500
     - 500
   * - ``tfb_in_*``, ``tfb_out_*``
     - func
     - fclk
     - 500
     - 500
   * - ``apb_*``
     - func
     - pclk
     - 4,000
     - 4,000
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - shift
     - gclk
     - 5,000
     - 5,000
   * - ``scan_in[20]``, ``scan_out[20]``
     - shift
     - fclk
     - 5,000
     - 5,000
   * - ``scan_in[21]``, ``scan_out[21]``
     - shift
     - pclk
     - 5,000
     - 5,000

Ports that carry nothing in a mode, and the asynchronous resets, have only a maximum delay
and no hold check.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Maximum delay (ps)
   * - ``scan_in``, ``scan_out``
     - func
     - 1,250
   * - ``grst_n``
     - func
     - 1,250
   * - ``frst_n``
     - func
     - 1,000
   * - ``prst_n``
     - func
     - 10,000
   * - functional ports and resets
     - shift
     - 10,000

The budgets hold for the port environment given in the section What the chip provides.

Clock insertion delay
---------------------

The insertion delay is the mean clock arrival at the block's port registers, counted from the
clock port in the functional mode. The figures are those of the sign-off run of run T32, the
signed-off top of release 1.0.1.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port registers
     - SS (ps)
     - FF (ps)
   * - ``gclk``
     - 654
     - 532
     - 332
   * - ``fclk``
     - 514
     - 191
     - 118
   * - ``pclk``
     - 74
     - 149
     - 89

The gclk port registers spread 28.1 ps about that mean at SS, against the 62.5 ps that
sign-off allows (run T32). The fclk and pclk spreads are under 9 ps.

Pass-through
------------

The fill bus is registered twice on fclk inside the outline, as the interface specification
describes in its section Pass-through. Stage 1 takes ``tfb_in_*`` and stage 2 drives
``tfb_out_*``. Each stage is placed in a fence of its own in the north band, above the upper
bank pairs of the middle column. ``fclk`` enters on the north edge between the two fences.

.. list-table::
   :header-rows: 1

   * - Fence
     - Contents
     - x (um)
     - y (um)
   * - ``tfb_stage1``
     - stage 1 registers and their clock gate
     - 111.834 to 147.798
     - 196.29 to 205.2
   * - ``tfb_stage2``
     - stage 2 registers, their clock gate and the output drivers
     - 175.824 to 211.788
     - 196.29 to 205.2

Each fence is 36 um wide and keeps 6 um from the nearest partition, which leaves room for
repeaters outside it (``flow/tubeworm_mma/fences.tcl``). The box is shrunk to whole sites
and rows, and the centres sit at about 0.4 and 0.6 of the width.

Each input has one BUFx6f port buffer in the core strip at the west edge. Its wire crosses P0
to a BUFx2 receiver beside the stage 1 register, where hold buffers can be added. Each output
starts at a BUFx6f driver inside the stage 2 fence, crosses P1 and ends at a BUFx6f port buffer
in the strip at the east edge (``flow/tubeworm_mma/placed.tcl``). The port nets and the
crossing wires are excluded from repair. After the flow's global route the 514 crossings are
routed again on M6 and M7 alone, and every other net keeps its guide
(``flow/tubeworm_mma/crossings.tcl``). A crossing spans about 111 to 147 um between its fence
and the edge strip.

Of the 1.0 ns fclk period, 500 ps belongs to the fill bus's source on the west side and 500 ps
to its sink on the east side. With the 30 ps setup uncertainty this leaves 470 ps inside the
outline on each path.

.. list-table::
   :header-rows: 1

   * - Path
     - Inside the outline (ps)
     - Contains
   * - ``tfb_in_*`` to stage 1
     - 470, less the register's setup time
     - port buffer, crossing, receiver
   * - stage 2 to ``tfb_out_*``
     - 470
     - clock to output of the register, driver, crossing, port buffer and the 10 fF port load

Both paths are timed with the late derate of 5% on cells and wires, and against the register
nearest the mean fclk arrival, so the stage register's own skew to that register adds to or
takes from the 470 ps.

Power
-----

The block has one supply pair, VDD and VSS. It is fed from M9 at bump sites on a 40 um lattice
for each supply, the VSS lattice being offset from the VDD lattice by half a pitch in x and y.
At each site a feed point is placed on every M9 strap of that net under a 16 um pad. The points
are written by ``flow/tubeworm_mma/power_sources.tcl`` into
``flow/tubeworm_mma/power_sources.toml``, which the sign-off configuration reads.

.. list-table::
   :header-rows: 1

   * - Supply
     - Lattice (um)
     - Sites
     - Feed points
   * - VDD
     - x = 20 + 40i, y = 20 + 40j
     - 40 (8 x 5)
     - 125
   * - VSS
     - x = 40 + 40i, y = 40 + 40j
     - 40 (8 x 5)
     - 120

The partition's grid ends on M5, whose straps are its supply pins. The top lands M6 on them
and carries the grid up to M9 (``flow/tubeworm_mma/pdn.tcl``, ``flow/mma_partition/pdn.tcl``).

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width (um)
     - Pitch (um)
     - Where
   * - partition
     - M1, M2
     - 0.018
     - 0.54
     - cell rails
   * - partition
     - M5
     - 0.12
     - 5.4
     - over cells and register banks, as supply pins
   * - top
     - M1, M2
     - 0.018
     - 0.54
     - cell rails
   * - top
     - M5
     - 0.12
     - 2.7
     - core outside the partitions
   * - top
     - M6
     - 0.288
     - 10.8
     - whole outline
   * - top
     - M6
     - 0.288
     - 2.7
     - over the partitions
   * - top
     - M7
     - 0.544
     - 5.4
     - whole outline
   * - top
     - M8, M9
     - 1.6
     - 5.2
     - whole outline

The static drop limit is 3% per rail, shared out as 1.0% to the partition and 2.0% to the
top, and the drops of the two levels add. Each level's drop is measured from its feed points
(the M5 pins for the partition, the M9 points for the top) at the power of its sign-off
workload. The chip's own drop up to the M9 feed points is not part of these figures. The
macros' power is set to 2.0 mW for each ``fakeram_256x64`` and 1.5 mW for each
``fakeregfile_64x64`` (``signoff/tubeworm_mma.toml``, ``signoff/mma_partition.toml``), and the
top's analysis draws each partition's power from the partition's M5 pins. The macro views are
typical only, so the drops below are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Share (%)
     - VDD (%)
     - VSS (%)
     - Run
   * - partition
     - 1.0
     - 0.62
     - 0.58
     - P17, P20
   * - top
     - 2.0
     - 1.35
     - 1.66
     - T28, T32
   * - sum
     - 3.0
     - 1.97
     - 2.24
     -

The top's worst points lie inside the partitions, in P0 on VDD and in P2 on VSS (runs T28 and
T32).

The sign-off workload draws 194.1 mW at TT with all four partitions busy (run T32): 77.7 mW
in the top, of which 68.7 mW is the SRAMs' set power (run T28), and 29.1 mW in each partition. At the
0.7 V of the IR analysis that is 278 mA on each rail, or about 2.2 mA for each VDD and 2.3 mA
for each VSS feed point on average. The figures rest on the macros' set power and on
typical-only SRAM views, so they are estimates.

Scan chains
-----------

The block has 22 scan chains on ``scan_in[21:0]`` and ``scan_out[21:0]``, with ``scan_en``
common to all of them. Bits 0 to 15 are the partitions' chains, which run from the top's
ports to the partition and back with no top register in between. Bits 16 to 21 are the top's
own chains, four on gclk and one each on fclk and pclk. No chain mixes clocks. The chains are
stitched by location after placement (``flow/scan_stitch.tcl``, called from
``flow/mma_partition/stitch.tcl`` and ``flow/tubeworm_mma/scan.tcl``), so their order and
lengths are those of the run that built the level. The lengths below are from the chain
reports of run P17 (partition) and run T28 (top), and those of runs P20 and T32 give the same
lengths.

.. list-table::
   :header-rows: 1

   * - Bits
     - Level
     - Clock
     - Length (flops)
     - Output polarity
   * - 4p, 4p + 1, 4p + 2 (p = 0 to 3)
     - partition Pp, chains 0 to 2
     - gclk
     - 886
     - same
   * - 4p + 3 (p = 0 to 3)
     - partition Pp, chain 3
     - gclk
     - 887
     - inverted
   * - 16, 18
     - top
     - gclk
     - 1,165
     - inverted
   * - 17, 19
     - top
     - gclk
     - 1,166
     - same
   * - 20
     - top
     - fclk
     - 516
     - same
   * - 21
     - top
     - pclk
     - 82
     - same

Every scan flop is an ASAP7 SDFH, whose only output is QN, and each flop feeds the next from
it. A bit is therefore inverted at every flop, and a chain of odd length returns the
complement of what was shifted in. The test patterns must follow the polarity in the table.

In shift mode ``scan_en`` is 1 and every clock runs at 10 ns. In functional mode ``scan_en``
must be 0, which the functional constraints assume. The interface specification gives the
chain assignment in its section Scan.

Resets
------

Each domain has its own active-low reset, which is asynchronous at the port and passes a
two-stage synchronizer on its own clock. The clock must therefore run while the reset is low,
and the reset must be held low for at least three cycles of that clock. Every flop resets
synchronously. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Hold low
     - During reset
     - After release
   * - ``grst_n``
     - 3 gclk cycles
     - Queued and running operations are dropped without completion and buffered LSU requests without response. ``mi_ready``, ``lsu_req_ready``, ``mc_valid`` and ``lsu_rsp_valid`` are 0, and the counters clear. APB access to ``STATUS``, ``OPCOUNT`` and ``ERRCOUNT`` completes in its first cycle with ``apb_pslverr`` and has no effect.
     - The internal reset lasts at least 32 gclk cycles after the synchronized ``grst_n`` rises. ``mi_ready`` and ``lsu_req_ready`` can rise only after the APB block has copied ``CTRL`` to gclk, which needs pclk running and out of reset. pclk must run from ``grst_n`` falling until 40 gclk cycles after it rises, so that the APB block sees the reset and copies ``CTRL`` again.
   * - ``prst_n``
     - 3 pclk cycles
     - The APB registers take their reset values. Matrix and LSU traffic go on with the gclk copy of ``CTRL`` unchanged.
     - ``CTRL``, now at its reset value (``ISSUE_EN`` and ``LSU_EN`` set), is copied to gclk again.
   * - ``frst_n``
     - 3 fclk cycles
     - Both pass-through stages clear their valid bits but not their data registers. ``tfb_in_valid`` is ignored and ``tfb_out_valid`` is 0.
     - Valid data appears at ``tfb_out_*`` two fclk cycles after it is taken in.

The copy of ``CTRL`` to gclk is made once both gclk and pclk are out of reset, whichever is
released last, so ``grst_n`` and ``prst_n`` can be released in either order. At power-on all
three clocks must run and all three resets be held low for their three cycles. No reset
clears the tiles, the register banks or the shared memory. Words that a dropped operation or
LSU request was writing are undefined, and all others keep their contents.

Software
--------

Operations on ``mi_`` act in issue order among themselves, but not in order with LSU traffic.
An operation sees an LSU write only if it is accepted on ``mi_`` no earlier than the cycle in
which the write's response is given, so software must wait for the response before issuing
the operation. An LSU read sees the result of a ``STORED`` only if it is accepted after the
``STORED``'s completion. Two LSU requests to one word act in request order. ``STATUS`` shows
whether operations are queued or running, and ``ERRCOUNT`` counts rejected operations. The
rules are those of the interface specification, sections Ordering and Shared memory
arbitration.

``ID`` reads 0x5457_0104 in releases 1.0 and 1.0.1, which software cannot tell apart. They
differ only in ``apb_prdata`` in the cycle after a pclk reset that cuts a read, where no read
ends, and in the hand-off constraints. ``ERRCOUNT`` wraps from 0xFFFF_FFFF to 0 in both.

Routing layers and keep-outs
----------------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Layers
     - Use
   * - outside the partitions
     - M2 to M7
     - the top's signals and clocks (``MAX_ROUTING_LAYER`` is M7 in ``flow/tubeworm_mma/config.mk``)
   * - whole outline
     - M8, M9
     - the top's grid only
   * - partitions
     - M1 to M5
     - the partition's own cells, signals, clocks and supply straps (``MAX_ROUTING_LAYER`` is M5 in ``flow/mma_partition/config.mk``)
   * - partitions
     - M6, M7
     - the top's signals over the partition, its M6 straps at 2.7 um and its M7 straps
   * - spine
     - M6, M7
     - the broadcast from the shared memory to the partitions
   * - north partitions
     - M6, M7
     - the 514 pass-through crossings

The chip must route no signal over the outline. The block uses M2 to M7 for signals anywhere
inside it, and its grid covers M8 and M9 over the whole outline with 1.6 um VDD and VSS straps
1.0 um apart at a 5.2 um pitch. The chip's supply lands on the block's M9 at the feed points,
and its signals reach the pins at the edges on the pins' own layers.

What the chip provides
----------------------

The last four rows are the environment that the port budgets assume, as the constraints of
both modes set it.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - clocks
     - ``gclk`` at 1.25 ns, ``fclk`` at 1.0 ns and ``pclk`` at 10 ns, mutually asynchronous, with every clock at 10 ns in shift mode. Each chip clock is balanced so that its registers at the block's ports are clocked with the block's registers (section Clock insertion delay). pclk must run through a gclk reset (section Resets). Otherwise pclk and fclk may be stopped between transfers, but a ``CTRL`` write is copied to gclk at a later pclk edge.
   * - resets
     - ``grst_n``, ``frst_n`` and ``prst_n`` held low for at least three cycles of their own clocks while the clocks run, and released in any order (section Resets).
   * - supply
     - VDD and VSS at every M9 feed point of ``flow/tubeworm_mma/power_sources.toml``, on the 40 um lattice of each supply.
   * - fill bus
     - The source drives ``tfb_in_*`` within 500 ps of the fclk edge at the block's registers, and the sink takes ``tfb_out_*`` with 500 ps for its wire and setup. Both are reached on M6 at the west and east edges.
   * - scan control
     - ``scan_en`` at 0 in functional mode. In shift mode ``scan_en`` at 1, every clock at 10 ns and the scan ports within their 5,000 ps budgets.
   * - port drive
     - every input driven no weaker than a ``BUFx2_ASAP7_75t_L``
   * - port load
     - at most 10 fF on every output
   * - clock uncertainty
     - setup 37.5 ps on gclk, 30 ps on fclk and 300 ps on pclk in functional mode, 300 ps on every clock in shift mode, and 10 ps for hold on every clock
   * - derates
     - 5% early and late on cells and wires, and 10% on the ``fakeram_256x64`` delays and checks, whose view is typical only

Implementation plan
===================

Tubeworm-MMA is built in ASAP7 with the new memory release, at 800 MHz, as one hardened
partition (``mma_partition``) placed four times under the top (``tubeworm_mma``). The shared
memory is made of sixteen ``fakeram_256x64`` macros, two per logical bank. The withdrawn
256x128 shape is used nowhere, and the build's copy of the platform leaves it out.

The ports and the behaviour seen at them are given in the interface specification. This
document gives the structure behind them: units, the partition interface, the pipeline,
floorplan, clocks, scan and power.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instance
     - Units
   * - ``tubeworm_mma``
     - top
     - issue queue, sequencer, shared memory (eight banks), crossbar, broadcast, drain, LSU port, APB block, pass-through, reset synchronizers
   * - ``mma_partition``
     - ``u_part0`` to ``u_part3``
     - operand input, register banks, operand collector, ``LANES`` lanes, accumulator tiles, result output

Synchronizers, clock gates and both macro types are behind wrapper modules (``tw_sync``,
``tw_clock_gate``, ``tw_sram_256x64``, ``tw_regfile_64x64``). Every clock gate has its test
enable on ``scan_en``. A gated register that has a reset gets the reset ORed into its gate's
enable.

Broadcast pipeline
------------------

The broadcast is counted in gclk edges from the B-address register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - B-address register and command register in the sequencer
     - spine centre
   * - 1
     - address inputs of both macros of the addressed bank; command stage 1
     - bank pair
   * - 2
     - bank read register, 128 bits, with its broadcast and LSU qualifiers; command stage 2
     - channel of the bank pair
   * - 3
     - broadcast register (qualified OR of the bank read registers, per quadrant and then across quadrants); command stage 3
     - spine centre
   * - 4
     - operand input register (``bc_data``) and command register (``cmd_*``)
     - partition, beside its pins

Commands travel through three top stages beside the data, so they reach a partition at edge 4
together with their fragment. Each partition has its own copy of command stages 1 to 3, placed
along its path. ``bc_data`` is zero in a cycle with no fragment, since no bank qualifier is then
set.

The sequencer generates each step two cycles before it enters the B-address register, so that
a row fetch can be sent ahead of the block that uses it. The broadcast never stalls once a step
is generated, because it has first claim on every bank.

Partition interface
-------------------

All partition ports are on gclk and face the spine corner. Inputs are registered at the pins
(edge 4), and ``res_data`` comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``gclk``, ``rst_n``
     - 1
     - clock, and synchronous reset (a registered copy of the top's synchronized reset)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - scan; ``scan_out`` is tied to 0 in the RTL and driven once chains are stitched
   * - ``bc_data``
     - 128
     - B fragment or ``LOADA`` word
   * - ``cmd_load``
     - 1
     - write ``bc_data`` to register bank row ``cmd_load_row``
   * - ``cmd_load_row``
     - 7
     - register bank row
   * - ``cmd_mma``
     - 1
     - an ``MMA`` step on ``bc_data``
   * - ``cmd_entry``
     - 1
     - collector entry that the step uses
   * - ``cmd_pair``
     - 2
     - k pair p in the A row: elements 2p and 2p+1
   * - ``cmd_group``
     - 3
     - column group g
   * - ``cmd_tile``
     - 1
     - accumulator tile
   * - ``cmd_first``
     - 1
     - the step overwrites the entry with s instead of adding
   * - ``cmd_fetch``
     - 1
     - fetch register bank row ``cmd_fetch_row`` into collector entry ``cmd_fetch_entry``
   * - ``cmd_fetch_row``
     - 7
     - register bank row
   * - ``cmd_fetch_entry``
     - 1
     - collector entry
   * - ``cmd_read``
     - 1
     - read a tile entry for the drain
   * - ``cmd_read_tile``
     - 1
     - tile
   * - ``cmd_read_group``
     - 3
     - column group
   * - ``cmd_read_lane``
     - 2
     - lane
   * - ``res_data``
     - 32
     - FP32 tile entry; zero when no read was made

Partition timing, in edges after the command register captures a command (P0):

.. list-table::
   :header-rows: 1

   * - Command at P0
     - Action
   * - ``cmd_load``
     - register bank write at P1
   * - ``cmd_fetch``
     - register bank read at P1, collector entry written at P2
   * - ``cmd_mma``
     - lane stages L1 to L5 at P1 to P5; the tile entry is read into a register at P3 and written at P5
   * - ``cmd_read``
     - tile entry captured in the result register at P1 and driven on ``res_data`` until the next edge

A fetch must reach P0 two cycles before the first step that uses its entry, so the sequencer
sends it in the command word two cycles ahead. The register banks read the old row when a read
and a write of one row meet at one edge, so a row written at P1 of a ``LOADA`` step sent at
cycle T is fetched correctly by a fetch sent at T+1 or later. That is the three-cycle gap of the
``LOADA``-``MMA`` interlock (the fetch runs two cycles ahead of the first step).

A read of a tile entry captured at P1 of a read command sent at cycle R sees the write of an
``MMA`` step sent at cycle S if R + 5 > S + 9, that is R >= S + 5, and misses it if R + 5 <= S + 9.
So the drain reads group g five cycles after the ``MMA``'s last step of group g, and an
``MMA`` step of group g may follow the drain's read of that group in the same cycle.

Lanes
-----

Lane j takes bits ``32j+31:32j`` of the fragment and the A pair from the collector, and keeps
its own entries of both tiles (eight FP32 entries per tile, one per column group). Each entry is
behind its own clock gate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - L1
     - two 8x8 mantissa products, exponent sums, special cases
   * - L2
     - align the smaller product and add (exact)
   * - L3
     - normalize and round to FP32; read the tile entry
   * - L4
     - align and add the tile entry and the pair sum
   * - L5
     - normalize, round and write the entry

The accumulator loop is three cycles (read at P3, write at P5). The read sits in L3 beside the
rounding because, with the read in L4, placed timing of L4 missed by 152 ps. An entry is
revisited every eight cycles, so no bypass is needed.

Collector and register banks
----------------------------

The register banks are four ``fakeregfile_64x64`` in two pairs: rows 0 to 63 in pair 0 and rows
64 to 127 in pair 1, bits 63:0 and 127:64 in the two macros of a pair. Write data comes from
the operand input register and the write mask is tied to ones. The collector holds two A rows of
128 bits in flops written through one-hot strobes behind clock gates. A block uses one entry
for its 32 steps while the next row is fetched into the other.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - issue
     - four-entry queue, registered ``mi_ready``, decode and range check
   * - sequencer
     - broadcast engine (``LOADA`` and ``MMA`` steps), drain engine (``STORED`` reads), interlocks, tile release by column group, completion table for in-order completion
   * - shared memory
     - eight banks of two ``fakeram_256x64`` on one address; bank = address[2:0], row = address[10:3]
   * - crossbar
     - per bank, one access per cycle: broadcast, then drain, then LSU
   * - broadcast
     - bank read registers, qualified OR per quadrant, broadcast register
   * - drain
     - joins the four ``res_data`` into one word and writes it through a FIFO of ``DRAIN_DEPTH`` words
   * - LSU port
     - two-entry request buffer, in-order responses
   * - APB block
     - pclk registers, handshake crossing to gclk, reset crossings
   * - pass-through
     - two fclk stages, data behind clock gates on valid

The drain issues a read only against a free FIFO credit. A credit returns when a word leaves
the FIFO. A read issued at cycle R returns its data to the top at R+6, enters the FIFO and is
written at the earliest at R+7, so a credit takes about eight cycles to come back. With one
read per cycle and a cycle lost to each bank conflict, ``DRAIN_DEPTH`` = 12 keeps the drain from
waiting for credits.

Drain of a tile is released to a later ``MMA`` by column group: the ``MMA`` sends the B-address
of group g of its first pair only once the drain has issued its reads of group g.

Reset and the APB crossing
--------------------------

Each reset input goes through a two-stage ``tw_sync`` in its own domain. The gclk internal reset
is stretched by a counter to 32 cycles after the synchronized ``grst_n`` rises, so that the
pclk synchronizer sees even the shortest gclk reset. The partitions' ``rst_n`` is a registered
copy of the internal gclk reset.

The APB block and the gclk side each see the other's reset through a synchronizer. A
four-phase request and acknowledge pair carries gclk register accesses and the ``CTRL`` copy.
Both ends are held in reset while either domain is. After either reset ends, the APB block
sends ``CTRL`` before it serves another gclk-side access.

Floorplan
---------

The partitions sit at the four corners, with their inner edges facing the middle column. The
shared memory fills the middle column, and a spine crosses the block at half height.

.. list-table::
   :header-rows: 1

   * - Object
     - Size (um, estimate)
     - Place
   * - partition
     - 102.816 x 95.04 (run P2), planned as about 96 x 88
     - P0 NW in R0, P1 NE in MY, P2 SW in MX, P3 SE in R180
   * - middle column
     - about 112 wide
     - two columns of bank pairs, four pairs high; the two pairs on each side of the spine stand 0.96 um apart
   * - bank pair
     - 41 x 42
     - one macro in MY and one in R0, pins facing an 8 um channel that holds the bank logic
   * - north-south channel
     - about 25 wide
     - centre of the middle column; LSU path to the north, issue path to the south
   * - spine
     - 12 high
     - across the centre; its arms are the 12 um channels between partitions, and the west arm holds the APB block
   * - pass-through
     - north band
     - stage 1 in a fence near one third of the width, stage 2 near two thirds
   * - outline
     - 323.632 x 208.08, planned as about 310 x 194
     - 1.555:1, fixed at RTL freeze

The outline follows from the stack: its width is two partition widths, the 112 um middle
column and two 3 um edges, and its height two partition heights, the 12 um spine and two 3 um
edges. With the partition at 102.816 x 95.04 um that is 323.632 x 208.08 um (1.555:1), and it
is fixed from the RTL freeze at commit ``b800cc8`` on. The north partitions sit 0.024 um
lower than the stack gives, so that their M4 pins are on the top's tracks, and the spine's
arms are 11.976 um wide. The partition's core is sized for 54% utilization of the synthesized cells, the scan
flops, the taps and the four register banks.

Inside a partition the register banks form two face-to-face pairs (MY and R0 around an 8 um
channel) on the outer side, with the collector in the channel. The lanes and tiles fill the
middle, and the operand input register sits at the inner corner by the pins.

The top routes signals on M2 to M7, and M8 and M9 carry power only. The broadcast owns the M6
and M7 tracks over the spine. The pass-through runs on M6 in the north band. Each of its
inputs is buffered once at the west edge, crosses the north-west partition untouched by
repair, and ends in a receiving buffer beside its stage 1 flop, where hold buffers can go.
Each output starts at a driving buffer beside its stage 2 flop, inside the stage 2 fence,
crosses the north-east partition untouched by repair, and ends at a port buffer in the strip
at the east edge.

Global route holds back 25% of M2 to M5 and 5% of M6 and M7. The memory stacks block M1 to
M4, so only M6 crosses them horizontally, and with the platform's 25% on M6 and M7 the spine
overflowed and the router sent clock nets round the stacks (run D0 in the runs table). With
every layer open the router took most pass-through crossings round the north-west partition
or along the die edge on M2 to M5, so right after the global route the 514 crossings are
routed again on M6 and M7 alone, and the other nets keep their guides. In run T21 the output
crossings still started at port buffers in one column beside the stage 2 fence. Held to M6
and M7, all 257 climbed to M6 there, where the north-east partition's M6 straps begin, and
detailed routing needed 63 passes. With the driving buffers the climbs are spread over the
fence, as those of the input crossings are over the stage 1 fence.

Each level is repaired once more on its routed database, with the parasitics extracted from
it. Slew, capacitance and hold are repaired first. The stages before routing repair slew and
capacitance at 25% and this step at 20%, and hold below 6 ps here against 10 ps before, so
that few cells change. The nets at the changed cells and those whose M1 and M2 wires lie
under them are then routed again with the tree's double-spacing rule taken off. With the
rule in place such a route left 777 violations that no pass removed (run P15), and without it
the top's repair of 250 cells routed clean in seven passes and 38 minutes (run T26). If eight
passes leave violations, every signal net is routed again along its guide, with the rules
restored, in an OpenROAD session of its own, which took 1 h 47 min on the partition (run P16).
The router can stop on a pin that has lost its access point, whose own net was not to be
routed again (DRT-1231). The step then records the pin and runs again in a new session,
routing that pin's net as well. A second route in the same session began with the first
one's markers and never cleared them (runs T29 and T31). The last setup misses are repaired by swapping cells on the failing paths
to SLVT cells of the same footprint, where their outputs have hold slack to give, so that no
wire changes. The partition came through these steps with three swaps (run P13).

The top gets one more step on that result, with local routing only, because routing every
net again moves the clock wires too. Hold is repaired
once more on the extracted result, with a margin of 4 ps. Two repairs come before it. Clock
pins that still have more than 60 ps of slew at TT on the extracted routing, timed in a
session of their own with the typical libraries, are moved onto a buffer placed among them.
The gclk port registers are timed at SS, and those clocked more than 50 ps ahead of their mean
get a buffer of their own in the same way, which delays their clock by that buffer. The
sign-off limit is 62.5 ps, and in run T27 the issue and completion registers by the south
edge, close to the gclk port, were 66.7 ps ahead. Pass-through crossings
whose receiver still sees more than 280 ps of slew, or whose output port misses its slew
limit or budget, get a global route on M6 and M7 alone and are routed again. In run T19r the
clock wires that the repair stage moved took three SRAM write-data pins from -0.2 ps to
-19.5 ps of hold at FF.

Clocks and scan
---------------

SRAM clock pins are taken from an upper level of the register tree so that they are clocked
about 55 ps ahead of the registers that drive them, which covers the macros' input hold. The
top's tree feeds each partition's clock pin early by the insertion delay of the partition's
timing view.

The tree builder leaves a gated or small clock net on one buffer however far apart its
registers lie, and the router takes a clock net that reaches registers on M2 and M3 like a
signal net, whatever the clock layers. In run T20 such leaf nets reached registers 55 um from
their driver, and six clock pins read up to 80.8 ps of slew at TT against 60. At the top,
right after the tree is built, every register clock net with a sink more than 25 um from its
driver has its registers moved onto BUFx4 leaf buffers, one for each group of sinks within
10 um of each other, placed at the middle of the group. The net above then drives buffers
only. Clock-pin slew is timed at TT after the tree and after the global route, in an OpenSTA
session of its own with the typical libraries, because the flow itself times SS and FF.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Longest chain (estimate)
   * - partition
     - 4
     - about 1,200
   * - top, gclk
     - 4
     - about 1,000
   * - top, fclk
     - 1
     - about 520
   * - top, pclk
     - 1
     - about 400

No chain mixes clocks, and no chain ends on a synchronizer's first stage.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Feed
     - IR share
   * - partition
     - M1 and M2 rails, M5 straps over cells and macros
     - M5 pins
     - 1.0%
   * - top
     - M1 and M2 rails, straps to M8 and M9
     - points on M9 at a 40 um pitch
     - 2.0%

Macro power for the drop analysis is 2.0 mW per ``fakeram_256x64`` and 1.5 mW per
``fakeregfile_64x64``. Both macro views are typical only, so figures that depend on them are
estimates.

The drops of the two levels add. The top's analysis loads each partition's M5 pins with that
partition's own power from its sign-off run, the 6 mW of its register banks included, because
the top sees a partition only as an abstract. The sum of the partition's drop and the top's
drop at that partition is held to 3% per rail.

The top's straps are listed per supply in the table below. The M6 straps over a partition are
four times as dense as elsewhere because its M5 pins are only 0.12 um wide. The drop analysis
draws a partition's current from the middle of each pin, and the pin carries it to the next
M6 crossing. Core M5 straps stop at a partition's halo, so at 5.4 um the rail ends beside a
partition were up to 5.6 um from a strap, and 2.7 um halves that.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Where
   * - M5
     - 0.12
     - 2.7
     - core, outside the partitions
   * - M6
     - 0.288
     - 10.8
     - everywhere
   * - M6
     - 0.288
     - 2.7
     - over the partitions
   * - M7
     - 0.544
     - 5.4
     - everywhere
   * - M8, M9
     - 1.6
     - 5.2
     - everywhere

Run T19 was built with M5 and M7 at half this density, no extra M6 over the partitions, and M8
and M9 at an 8 um pitch. It dropped 4.45% on VDD and 5.16% on VSS. Analyses of its routed
database with this grid rebuilt gave 1.35% and 1.66%, and run T20, the first built with it,
measured the same at sign-off.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - cells
     - 25,000 per partition and 16,000 at the top were the estimates, and the limits allow twice each; the first synthesis with ``LANES`` = 4 gave 31,891 partition cells (29,650 without buffers and ties, 3,545 flops) and the partition placed at 31,160 cells (run P2); the top placed at 18,141 cells, its 20 macros included (run T11)
   * - lanes
     - ``LANES`` = 4. Three lanes would come nearer the 25,000-cell estimate (about 24,000 cells, counted from the lanes' share of the first synthesis; not synthesized), but would give 24 MACs per cycle against the 32 that the throughput target needs, so the estimate is corrected instead: about 31,000 cells per partition
   * - Vt
     - LVT first, SLVT at most 28% of each level's cells
   * - partition ports
     - inputs get 60% of the period for the top's wire, outputs 50%

Release 1.1 ECO
---------------

Release 1.1 changes two APB registers and nothing else: ``ERRCOUNT`` saturates at
0xFFFF_FFFF, and ``ID`` bits 15:8 carry the layout revision (0x02). The change is carried into
release 1.0's routed top by a functional ECO, so the partition, the outline, the pins, the
placement and the clock tree of release 1.0 stay as they are. The ECO has not been built.

The ECO's scripts run at commit ``286f059``, where ``make signoff`` lays out release 1.0 and
the ECO on its top. There, release 1.0's RTL, flow scripts, constraints, models and stage
scripts are listed with their SHA-256 digests in ``eco/1.0.sha256`` (commit ``e58bc05``), and
``make frozen`` fails on a changed, added or missing file. The RTL and testbench changes of 1.1
are the patches ``eco/1.1/rtl.patch`` and ``eco/1.1/tests.patch``, which ``make eco-source``
applies to a copy in ``build/eco/1.1/src`` before it generates the cases again from the patched
model. Later commits change ``rtl/`` and the top's flow for release 1.0.1, which is laid out
anew, so the scripts, patches and ``signoff/tubeworm_mma_eco.toml`` stay in the tree outside
the build and CI.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Work
   * - resynthesis
     - ``eco/synth.sh``
     - the top's RTL copy with release 1.0's synthesis settings and the partition's final views
   * - netlist patch
     - ``eco/netlist_patch.py``
     - compares the fan-in cone of every endpoint (register and macro inputs, clock gate enables, output ports) of release 1.0's synthesized netlist with the new one, by structural hash and then by a Yosys proof for cones that differ only in structure; copies the changed cones into the database and reuses every start node whose cell still has its function and inputs
   * - placement and routing
     - ``eco/place_route.tcl``
     - seeds each new cell at the mean of the pins it joins, clears the filler cells around it (3 um at first, more until they hold twice its width), legalizes with every start cell locked, puts back under their own names the fillers that no new cell covers, and routes the nets of the new cells and the nets with M1 or M2 wires under them; fill and ``global_connect`` follow
   * - finish
     - the flow's finish and GDS targets
     - reports, the final database and a GDS with fixed dates
   * - sign-off
     - ``signoff/tubeworm_mma_eco.toml``
     - the top's limits and modes, with a ``[frozen]`` table against release 1.0's final database (placement, pins, outline, clock tree) and the goals ``cells_moved`` and ``cells_removed`` at 0

Start cells whose output loses every load are left in place, because removing them would
change release 1.0's placement. Their inputs stay connected, so they still toggle and draw a
little power. On release 1.0's top floorplan database and on a routed top the patch reconnects three
endpoints (``u_apb/apb_prdata[8]`` and ``[9]`` for the new ``ID`` value, and the enable of the
``ERRCOUNT`` clock gate) with 13 new cells. It leaves four start cells without load on the
floorplan database, and seven on the routed top, where three repair buffers were on those nets.
The sign-off check ``equiv`` passes on the patched netlist against the resynthesized RTL and
fails on 34 registers without the patch.

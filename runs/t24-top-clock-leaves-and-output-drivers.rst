T24: clock leaves split among their sinks, and output crossings driven from the fence
===================================================================================

Run T20 signed off with two checks open: six register clock pins at up to 80.8 ps of slew at
TT against 60, and 41 pass-through receivers at up to 567.9 ps against 320. Run T21 showed
that holding all 514 crossings to M6 and M7 cures the receivers, but the 257 output
crossings then climbed to M6 from one column of port buffers beside the stage 2 fence, where
the north-east partition's M6 straps begin, and detailed routing took 63 passes. T24 is the
top with three changes, built on the partition's clock-tree views while the partition itself
(run P15) was still being routed. Its timing figures rest on those views and are estimates.

Changes
-------

- Clock leaves (``flow/tubeworm_mma/clock_leaves.tcl``, from the top's post-tree hook).
  Every register clock net with a sink more than 25 um from its driver has its registers moved
  onto ``BUFx4`` leaf buffers, one for each group of sinks within 10 um of each other, placed at
  the middle of the group. The net above then drives buffers only, so that the router takes it
  on the clock layers, and the wire that sets a register's slew is short.
- Clock-pin slew at TT (``flow/tubeworm_mma/typical_clock.tcl``). After the tree and after
  the global route the netlist and its estimated parasitics are written out and timed in an
  OpenSTA session of its own with the typical libraries, and the pins over 60 ps are listed in
  ``reports/.../typical_clock_STAGE.rpt``.
- Output crossings (``flow/tubeworm_mma/placed.tcl``). Each output's port buffer now stands in
  the strip at the east edge at its pin, and a new ``BUFx6f`` (``tfb_driver_N``) beside its
  stage 2 flop, inside the stage 2 fence, drives the crossing. ``crossings.tcl`` then holds all
  514 crossings to M6 and M7, as in T21, but the outputs now climb from 257 places spread over
  the 36 by 9 um fence, as the inputs do over the stage 1 fence.

A first attempt on the placed partition's views
-----------------------------------------------

T24 was first built on the views of the placed partition, which is what CI uses. The tree
builder balanced the top's registers against the partition's clock pin with chains of up to
twenty ``BUFx24`` delay buffers (1.3 ns of insertion), the clock-tree repair found 5,340 hold
endpoints down to -443.5 ps, and legalization failed on 71 cells (``DPL-0036``). A scratch
session on the same placement showed the same -446.8 ps on the worst path before the leaf step
ran, so the cause is the views, not the step. The placed partition's views serve synthesis and
the constraint checks, never the top's clock tree. The run was restarted from synthesis on
views written from the partition's clock-tree database (``ABSTRACT_SOURCE=4_cts``).

Clock tree and global route
---------------------------

.. code-block:: text

    [INFO FLW-0956] cts_built, TT: clock pins 5323, over 60 ps 1, worst 75.9 ps at u_lsu/rsp_valid$_SDFF_PP0_/CLK
    [INFO FLW-0952] 180 leaf buffers on 88 of 556 register clock nets, widest net before 69.7 um
    [INFO FLW-0956] cts, TT: clock pins 5323, over 60 ps 1, worst 81.8 ps at g_bank[1].u_bank/u_read_gate/u_icg/CLK

The leaf step took the widest register clock net from 69.7 um to within 25 um. The slew after
the tree rests on the placement estimate, in which the flow gives clock wires M5's resistance,
so it reads low. On the global route the check first read 17.3 ps at worst. It ran after the
crossings' own global route, and the router then holds routes of the crossings alone, so every
other wire was missing from the estimate. The check now runs before that route. A scratch
session on T24's global-route database, routed again with the flow's settings, gave:

.. code-block:: text

    worst slack max 17.37
    worst slack min -15.99
    [INFO FLW-0956] grt_probe, TT: clock pins 5323, over 60 ps 1, worst 67.7 ps at g_bank[1].u_bank/u_read_gate/u_icg/CLK

Every register clock pin is under 60 ps at TT on the global route. The one pin over is a clock
gate's, so clock gates are now sinks of the leaf step too. The hold figure of that session is
before any repair; the flow's repair at global route left +0.9 ps against its 10 ps margin.

.. list-table::
   :header-rows: 1

   * - Item
     - T23
     - T24
   * - partition views
     - final (P14)
     - clock tree (P15)
   * - hold buffers after the tree
     - not recorded
     - 502
   * - global route overflow
     - 0
     - 0
   * - global route wire (um)
     - 543,679
     - 539,545
   * - hold buffers at global route
     - 27
     - 10, worst hold +0.9 ps
   * - hold repair at global route
     - not recorded
     - 32 min at 4 threads, from 1,109 endpoints
   * - register clock pins over 60 ps at TT, global route
     - not timed
     - 0

The hold repair at global route took 32 minutes, and the split leaves are one likely cause:
a register on a split leaf is clocked a buffer later than its neighbours on the net above.
The sign-off run on final views will show what is left.

Detailed route
--------------

T24's global-route database was routed at 4 threads beside the partition's run. The first
pass took 69 minutes and left 13,077 violations, about T22's 12,963 and T23's 12,803 with the
input crossings alone, where T21, with the output crossings starting beside the fence, had
29,607. The violations on M5 to M7 and their vias were a quarter of T21's:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 13077.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    214      0    212      0    372      0    228      0
    Short                0    859     48    401     21    287     33    432     18    463      7     79
    eolKeepOut           0   1977      0    478      0    558      0     51      0    452      0    159

The run was then stopped to free the cores, so the number of passes that the router needs
with all 514 crossings on M6 and M7 is not yet known. Run T25 takes the same flow on P15's
final views, with clock gates added to the leaf step.

Run T25
-------

T25 is the same flow from synthesis on the views of P15's final database, with clock gates
added to the leaf step, at 11 threads. Synthesis to the end of global route took 26 minutes.

.. code-block:: text

    [INFO FLW-0956] cts_built, TT: clock pins 5323, over 60 ps 1, worst 70.6 ps at u_lsu/rsp_valid$_SDFF_PP0_/CLK
    [INFO FLW-0952] 207 leaf buffers on 104 of 588 register clock nets, widest net before 66.7 um
    [INFO RSZ-0032] Inserted 1073 hold buffers.
    [INFO FLW-0956] cts, TT: clock pins 5323, over 60 ps 0, worst 42.8 ps at u_drain/u_out_gate/u_icg/CLK
    [INFO RSZ-0032] Inserted 309 hold buffers.
    [INFO FLW-0956] grt, TT: clock pins 5323, over 60 ps 0, worst 43.5 ps at u_drain/u_out_gate/u_icg/CLK

.. list-table::
   :header-rows: 1

   * - Item
     - T23
     - T25
   * - hold buffers after the tree
     - not recorded
     - 1,073
   * - global route overflow
     - 0
     - 0
   * - global route wire (um)
     - 543,679
     - 547,579
   * - setup after repair at global route
     - +0.97 ps
     - +2.2 ps
   * - hold buffers at global route
     - 27
     - 309, every endpoint within the 10 ps margin
   * - clock pins over 60 ps at TT, global route
     - not timed
     - 0 of 5,323, worst 43.5 ps

Every clock pin is now under 60 ps at TT on the global route, with 16 ps to spare, where T20's
sign-off run read 80.8 ps. The cost is hold: the split leaves put a buffer between registers
that shared a net, and the hold buffers at global route rose from T23's 27 to 309, with 1,073
more after the tree. The routed sign-off run will show whether a slew margin this large
allows a coarser split (a wider reach from the driver, or larger groups) with fewer hold
buffers. T25's detailed route was started at the end of the session. Its first pass took 27 minutes
at 11 threads and left 14,249 violations (T24: 13,077, T23: 12,803), 1,461 of them on M6, 285 on
V6 and 383 on M7. The session ended in its second pass.

Run T26: T25 routed to the end
------------------------------

T26 is T25's global-route database routed at 7 threads beside the partition's run P16. The
router converged in eight passes, where T20 took seven and T21 63:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 14,249
     - 2,321
     - 1,777
     - 153
     - 22
     - 2
     - 2
     - 0
   * - minutes
     - 46
     - 55
     - 33
     - 21
     - 8
     - 4
     - 
     - 10

Detailed route took 2 h 57 min in all. With the output crossings starting inside the stage 2
fence, every crossing held to M6 and M7 no longer costs the router extra passes.

The routed database was then taken to GDS without the repair stage and the post-route
step, with P16's GDS merged (P16's abstract is the same file as P15's), and signed off
against P16's views (``signoff run signoff/tubeworm_mma.toml -j 7``, 42 minutes). The run
ends ``SIGNOFF FAIL``. It shows what the repair stages are left to do:

.. code-block:: text

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 97 pins over; worst u_drain/g_slot[5].data_value[100]$_DFF_P_/SI 0.4129 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed
            fail hold/func/SS: -0.004973 ns (at least 0), u_part2/res_data[26] to u_drain/g_slot[11].data_value[90]$_DFF_P_/D; 13 of 12404 endpoints miss
    OPEN  clocks       21 of 22 items passed
            fail port_skew/func/SS/gclk: 0.0681 ns (at most 0.0625), u_lsu/tail_wdata[20]$_DFF_P_/CLK at 0.578, mean 0.5099; 15 of 654 port registers over
    FAIL  record       14 of 16 items passed

.. list-table::
   :header-rows: 1

   * - Item
     - T20 sign-off
     - T26 sign-off, before repair
   * - pass-through receivers over 320 ps at SS
     - 41, worst 567.9 ps
     - 0
   * - other pins over 320 ps at SS
     - 0
     - 97, worst 412.9 ps (none at TT or FF)
   * - clock-pin slew at TT
     - 80.8 ps, 6 pins over 60
     - 37.7 ps, 0 over
   * - gclk port skew at SS
     - met
     - 68.1 ps against 62.5, 15 of 654 registers
   * - setup, SS
     - +33.6 ps
     - +25.6 ps
   * - hold
     - +1.1 ps
     - -5.0 ps at SS, 13 endpoints
   * - DRC, LVS, static drop
     - pass
     - pass (drop 1.66%)
   * - standard-cell area
     - 3,715.9 um2
     - 3,869.0 um2
   * - wire length
     - 497,770 um
     - 481,872 um

Both checks that were open at T20 are met where they were measured: no pass-through receiver
is over the slew limit, and every clock pin is under 60 ps at TT. The 97 slow pins are
drain, broadcast and bank nets that the repair stage's buffering is there for. The hold
misses are partition outputs captured by drain registers on leaf buffers, whose clock
arrives 55 ps after the net above them at SS. The port skew is new and comes from the leaf step: 22 of the
LSU's write data registers, which are port registers, hung on leaf buffers. The leaf step now
leaves port registers on their nets (1,245 found on T25's placement, 657 of them on gclk),
which takes effect from the next top build. The ``record`` check compares with T20's recorded
area and wire length, which the new flow changes.

Hold buffers at the tree
------------------------

In T25's clock-tree database, 1,655 register and gate inputs are driven by hold buffers. 481
of them belong to registers clocked from the leaf step's buffers, and 485 to registers on the
tree builder's gated branches (the LSU, issue and drain queue clocks). The leaf step thus
costs about a third of the hold buffers. The count comes from a scratch OpenDB session on
``4_cts.odb``; no run has yet tried a coarser split.

The routed repair on T26
------------------------

The repair stage with the local route (``flow/eco.tcl``) was then started on T26 at 14
threads, on P16's views:

.. code-block:: text

    [INFO RSZ-0034] Found 165 slew violations.
    [INFO RSZ-0038] Inserted 94 buffers in 104 nets.
    [INFO RSZ-0032] Inserted 54 hold buffers.
    [INFO FLW-0971] 519 nets on 250 new, moved or resized cells
    [INFO FLW-0972] 1374 nets with M1 or M2 wires under those cells; 1893 nets routed again
    [INFO FLW-0998] non-default rule taken off 175 nets

The local route converged in seven passes and 38 minutes (10,133, 956, 561, 36, 8, 8, then 0
violations), where the full reroute of T20 had taken 1 h 36 min. Taking the tree's rule off
removed the cause that stopped P15's local route. The SLVT swaps then found no setup path to
mend (setup +25.3 ps, hold +1.3 ps on the extraction).

The post-route step then split one more clock net. It still judges clock pins by their slew
at SS against 58 ps, a stand-in from before the flow timed TT, and the clock gate
``u_drain/u_out_gate/u_icg`` read 74.7 ps at SS although the sign-off run had read every
clock pin under 60 ps at TT. The new buffer moved hold to -11.2 ps, and the step added 292
hold buffers and routed 2,232 nets again:

.. code-block:: text

    [INFO FLW-0981] u_drain/u_out_gate/u_icg/CLK: clock slew 74.7 ps
    [INFO FLW-0988] after the clock buffers: setup 25.3 ps, hold -11.2 ps
    [INFO RSZ-0032] Inserted 292 hold buffers.
    [INFO FLW-0993] 1646 nets with M1 or M2 wires under those cells; 2232 nets routed again, 186 of them clock nets

The local route converged again (7,500, 430, 280, 32, then 0 violations, 28 minutes). The
routed database was taken to GDS and the sign-off groups that the repairs act on were run
(``--only slack,electrical,clocks,routing``, so the run is no sign-off):

.. code-block:: text

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row tubeworm_mma:electrical: remove the row
    OPEN  slack        32 of 36 items passed
            fail hold/func/FF: -0.002244 ns (at least 0), u_drain/g_slot[5].data_value[4]$_DFF_P_/QN to u_drain/write_data[4]$_DFF_P_/D; 17 of 12404 endpoints miss
    PASS  routing      6 of 6 items passed
    OPEN  clocks       21 of 22 items passed
            fail port_skew/func/SS/gclk: 0.066248 ns (at most 0.0625), u_lsu/tail_wdata[65]$_DFF_P_/CLK at 0.5844, mean 0.5182; 15 of 654 port registers over

.. list-table::
   :header-rows: 1

   * - Item
     - before the repair stages
     - after them
   * - pins over 320 ps at SS
     - 97
     - 0
   * - setup, SS
     - +25.6 ps
     - +23.7 ps
   * - hold
     - -5.0 ps at SS, 13 endpoints
     - -2.2 ps at FF, 17 endpoints; -0.05 ps at TT, 1
   * - gclk port skew at SS
     - 68.1 ps
     - 66.2 ps
   * - clock-pin slew at TT
     - met
     - met
   * - router violations
     - 0
     - 0

Every slew and capacitance limit is now met at every corner, so the pending row for
``electrical`` is removed. The hold misses are between drain registers, and appeared after
the post-route step routed 2,232 nets again around its one clock buffer. Its hold repair
had timed the routing from before. Without that buffer hold stood at +1.3 ps in the flow's
timing, and with the clock pins timed at TT, as the step now does, the buffer is not added. The port skew needs the leaf step's new rule, which takes
effect at the next clock tree. DRC, LVS, the static drop, power and the bench were not rerun
on the repaired database. The repair stages ran by hand on P16's views, so T26 is a record of
this flow, not a ``make signoff`` result.

Partition detailed route
========================

Run P4 routed the global route of run P3 in detail, with eight threads, and took it to GDS and
to its views. The router's first pass left 12,713 violations, 9,200 of them on M2 and M3
(end-of-line keep-out, shorts and spacing), and the count then fell to zero in seven
iterations. The run took 2 h 25 min, about three times the time the first pass suggested,
because each of the first five iterations took 18 to 31 minutes.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 12713.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    eolKeepOut           0   4098      0    478      0    300      0     21
    Recheck             14   2150      0   1273      0    238      0     17
    Short                0    960     33    268     12    215      5     45
    ...
    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 15:08:53, elapsed time = 02:24:38

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations after it
     - 12,713
     - 2,211
     - 1,649
     - 89
     - 23
     - 20
     - 7
     - 0
   * - Minutes
     - 22
     - 31
     - 23
     - 18
     - 18
     - 6
     - 3
     - 13

Global route had put 48% of the M2 tracks and 43% of M3 in use, against 23% of M4 and 8% of
M5. Run P5, beside P4, tried to move the guides up by keeping half of M2 and 40% of M3 in
reserve. It ended global route with 141 of overflow (M2 36, M3 35, M4 39, M5 31) in the
collector's channel between the register-bank pairs, at x 18 to 25 um and y 67 to 79 um,
and failed there (``GRT-0116``). The setting was not kept. The last violations of P4 also
lay in the lanes and tiles, against the M4 rails of the grid, not in the channel.

The antenna check after routing found no violation, and fill added 37,031 filler and decap
cells.

Sign-off
--------

``signoff run signoff/mma_partition.toml`` on the final database passed every check that
judges the layout and the netlists except ``electrical``: 157 pins over the 320 ps slew limit
at SS, on eleven nets in lane 1 (the scan enable of the ``l3_sum`` register and the select
nets of the tile, up to 380 ps). The other checks failed only on rows of ``signoff/pending``
that were written before the layout existed, which have been removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +4.8 ps (``u_command/pair[0]`` to ``g_lane[2].u_lane/l1_shift[2]``)
   * - hold slack, func, FF
     - +0.5 ps (``scan_en`` to ``u_command/entry`` SE)
   * - port skew, func, SS
     - 27.4 ps (at most 62.5)
   * - clock latency, skew, slew
     - 263 ps, 42.6 ps, 36.1 ps at TT
   * - static IR drop
     - VDD 0.62%, VSS 0.58% (at most 1%)
   * - power, workload run, TT
     - 29.1 mW, of which 23.7 mW the register banks at 1.5 mW each
   * - placed cells, utilization
     - 32,919, 57.1% of the core
   * - DRC, LVS, antennas
     - clean
   * - equivalence, RTL match
     - 3,545 of 3,545 registers proved

Run P6 tried to repair the slew on the routed database: extraction, ``repair_design`` with a
20% margin (10 buffers in 10 nets), legalization, the wires of the 467 nets on moved or new
cells removed, incremental global route and ``detailed_route``. The router's first pass
reported 412,835 violations at 40% and was stopped. Run P7 kept guides on the 467 nets alone
and met the same count at 30%, so the guides were not the cause. Extraction was: it drops the
router's patches from the database in memory, and every wire that needed one then broke a
rule. Run P8 extracts in a session of its own (``flow/eco_extract.tcl``) and repairs in a
second one that reads the SPEF (``flow/eco.tcl``). Its passes left 2,737 and then 789
violations, and the third pass stopped on ``DRT-1231`` (no access point for
``g_lane[0].u_lane/l3_sum[23]$_DFF_P_/SI``, a pin on no touched net).

Run P9 let only the new and resized cells move in legalization (the others were locked
around it), so that 21 nets lost their wires instead of 467. Its first two passes still left
1,021 and 694 violations, 200 of them M1 and about 470 M2 spacing, the same in both passes.
The new buffers sit under wires of nets that had no guide, and the router cannot move those,
so P9 was stopped. Run P10 keeps every guide, removes the wires of every signal net and
routes the whole partition again along the guides, as run P4 did.

Run P10 did so. Repair put 10 buffers on the 11 nets over the limit and resized one cell, 21
nets were on new or resized cells, and the wires of all 33,019 signal nets were removed. The
router needed 11 passes and 3 hours with 8 threads (13,044 violations after the first, 2,333,
1,614, 88, 37, 32, 27, 27, 6, then 0). The sign-off run on its database passed every slew,
capacitance and fanout limit, but scan_en now missed hold at SE pins in func mode:

.. code-block:: text

    fail hold/func/TT: -0.001128 ns (at least 0), scan_en to u_result/res_data[16]$_DFF_P_/SE
    fail hold/func/FF: -0.002837 ns (at least 0), scan_en to u_command/first$_DFF_P_/SE

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - P4
     - P10
   * - setup, func, SS
     - +4.8 ps
     - +5.0 ps
   * - hold, func, FF
     - +0.5 ps
     - -2.8 ps (6 endpoints)
   * - pins over the slew limit
     - 157
     - 0

The new buffers sharpen the scan enable's edges, so its paths to the SE pins got faster. The
repair also used two ``HB1xp67`` cells, which the flow bars, because a session that only loads
a database does not apply the flow's dont-use list. Both sit on a scan chain: the chains shift
correctly in simulation (886, 886, 886 and 887 flops), but the floorplan check follows only
``BUFx`` cells and reports chain 3 open after 574 flops. ``flow/eco.tcl`` now applies the
dont-use list and repairs hold with the flow's 10 ps margin after the electrical repair. That
version has not run yet.


Run P11 ran that version on P4's routed database. The electrical repair again put 10 buffers
on 11 nets, and the hold repair found 58 endpoints under the 10 ps margin and added 48 hold
buffers, none of them barred cells. The router needed 6 passes and 2 hours 7 minutes with 8
threads (12,877, 2,198, 1,651, 115, 16, then 0 violations). Its sign-off run met hold at
every corner (+8.1 ps at FF), but the hold buffer on the trunk of the scan enable's tree now
made it miss setup, and one functional path missed by a fraction of a picosecond:

.. code-block:: text

    fail setup/func/SS: -0.001214 ns (at least 0), scan_en to g_lane[2].u_lane/u_tile/g_entry[8].value[4]$_DFF_P_/SE; 2 of 11113 endpoints miss, by 0.001422 ns in all

The repair's own timing had allowed for the hold buffers, but its parasitics were those of
the wires before the repair, and the new wires to the buffers were not among them. P11's
session also read the tail of an edited copy of ``flow/eco.tcl`` after its last command,
because OpenROAD reads a script line by line as it runs. It stopped with an error there,
after both databases had been written, so its results are those of the committed script.

Run P12 tried to route only the nets near the changed cells again (4,778 nets with a guide on
M1 to M3 within 1 um of one), on the same repair, with 4 threads. The router's first pass
still visits every window of the partition: after 40 minutes it was 70% through with 6,286
violations, more than P11 at the same point. It was stopped to keep memory for the top's
router, and that approach was not pursued.

Run P13 repairs the last setup misses without moving a cell. ``flow/eco_swap.tcl`` runs on
P11's database with its own extraction, takes the failing paths, and swaps the slowest cell
on each to its SLVT version where its output has at least 15 ps of hold slack. SLVT cells have
the same footprint and pins, so no wire changes. Three cells were swapped:

.. code-block:: text

    [INFO FLW-0981] before the swaps: setup -4.1 ps, hold 8.9 ps
    [INFO FLW-0984] place3101: BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_SL (88.1 ps)
    [INFO FLW-0984] u_collector/_0894_: OR4x2_ASAP7_75t_L to OR4x2_ASAP7_75t_SL (92.3 ps)
    [INFO FLW-0984] u_collector/_0917_: OA211x2_ASAP7_75t_L to OA211x2_ASAP7_75t_SL (74.4 ps)
    [INFO FLW-0983] 3 cells swapped to SLVT, after the swaps: setup 7.6 ps, hold 8.9 ps

The swaps ran as the last steps of the repair stage on P11's adopted database, followed by
the finish and the views. The stage record was then set to the digest of the scripts as they
are now, since the database is what they produce from P4's router result.

The sign-off run on P13's final database passed every check:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 175 s
    PASS  ir           2 of 2 items passed, 853 s
    figures: ... cell_area_um2=4361.2 ... power_mw=29.132 period_ns=1.25 setup_slack_ns=0.007603 hold_slack_ns=0.008074 ...
    SIGNOFF PASS mma_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - P10
     - P11
     - P13
   * - setup, SS
     - +5.0 ps
     - -1.2 ps (2 endpoints)
     - +7.6 ps
   * - hold, FF
     - -2.8 ps (6 endpoints)
     - +8.1 ps
     - +8.1 ps
   * - barred cells
     - 2 (``HB1xp67``)
     - 0
     - 0
   * - SLVT cells
     - 162
     - 163
     - 166

On the same database the floorplan check passes (its chain count traces all four chains,
886, 886, 886 and 887 flops), and so does the scan shift simulation. Antenna rules do not
exist in the kit and were not checked.

Run P15: routing only the nets at the repair
--------------------------------------------

P15 is P14's flow with one change in the repair stage. Instead of every signal net, only the
nets on new or resized cells and the nets whose M1 and M2 wires lie under those cells were
routed again, and a net whose pin the router found no access to lost its wire too, after
which routing started again. The partition was rebuilt from synthesis at 11 threads, beside
top runs at 4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, placement and the placed views
     - 10 min 30 s
   * - clock tree, global route, detailed route (12,713 to 0 violations in 8 passes, 2 h 03 min)
     - 2 h 22 min
   * - repair stage, up to the end of routing
     - 1 h 37 min

.. code-block:: text

    [INFO FLW-0971] 115 nets on 59 new, moved or resized cells
    [INFO FLW-0972] 421 nets with M1 or M2 wires under those cells; 536 nets routed again
    [ERROR DRT-1231] Pin g_lane\[0\].u_lane/l3_sum\[23\]$_DFF_P_/SI does not have access point
    [WARNING FLW-0997] routing attempt 1 stopped on a pin without access point; 1 more nets routed again

The first attempt left 3,101 and then 785 violations, where P14's full reroute had left
12,877 and 2,198, and stopped in its third pass on the same scan input pin that stopped run
P8. The second attempt started again from the repair's database and left 3,887, 1,563, 1,519,
812 and then 777 violations after every pass up to the 64th. Each of the first passes took
about 15 minutes, as long as a pass of the full reroute. The 777 were 200 spacing violations
on M1, 469 on M2, 24 on M3 and the rest on M4 and vias. 567 of them were against the VDD and
VSS rails, and 536 of those against clock nets (188 of the 343 signal nets named in the
report are clock nets, mostly the double-spaced root nets of the lanes' gated clocks). One of
them was examined in both databases. ``clknet_0_g_lane[1].u_lane/l1_clk`` carries the tree's
double-spacing rule (``CTS_NDR_64``), was among the nets routed again, and its new wire reaches
a sink pin through a ``VIA12`` 0.1 um higher than before. The violation is an M1 spacing to
the VSS rail at that pin. Of the 188 clock nets named in the report, 168 carry such a rule and 174
have wires that differ from the router's database, but the step chose only two of the nets
with a rule for routing (a rerun of its selection in a scratch folder). The router itself
ripped up the others where it met violations, and could not route them again beside the
rails with double spacing. Keeping the nets with a rule out of the step's own selection is
therefore not enough; they would have to be kept out of the router's rip-up as well. The repair stage went back to routing every signal net
again, and P15's database was used only for the views that run T25 started on.

Run P16: the full reroute again, on P15's routing
-------------------------------------------------

P16 is P15's database with the repair stage of P14 (every signal net routed again), run at
8 threads beside the top's detailed route (run T26). Its repair found the same cells as
P15's:

.. code-block:: text

    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0038] Inserted 10 buffers in 10 nets.
    [INFO RSZ-0046] Found 58 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 48 hold buffers.
    [INFO FLW-0971] 115 nets on new, moved or resized cells
    [INFO FLW-0972] wires of 32973 nets destroyed, 0 connected nets without a guide

The 11 slew violations were scan enable pins at up to 327 ps against the 320 ps limit, which
the stages before routing had repaired without margin on estimated wires. Detailed route
left 12,877, 2,198, 1,651, 115, 16 and then 0 violations, in 1 h 47 min (P14, the same flow:
the same counts). The repair script was replaced in the checkout while this run was in
detailed route. OpenROAD reads its script as it goes, so after the last command of the old
script (``write_db``, both databases written) it read on into the new file and stopped on a
broken command. The databases were complete, and the remaining steps of the stage (the
extraction and SLVT swaps of ``flow/eco_swap.tcl``, three cells), the finish, GDS and the
views, each corner in a session of its own, were run by hand with the same commands
as ``scripts/stage.py`` gives, in 20 minutes. The abstract is byte for byte P15's.

The sign-off run (``signoff run signoff/mma_partition.toml -j 8``, 13.5 minutes) ends
``SIGNOFF PASS``, and every figure matches P13's record (``record``: 15 of 15 items):

.. list-table::
   :header-rows: 1

   * - Figure
     - P16 sign-off
   * - setup slack, SS
     - +7.6 ps
   * - hold slack, FF
     - +8.1 ps
   * - cells
     - 32,977
   * - utilization
     - 57.2%
   * - static drop, VDD
     - 0.62%
   * - DRC
     - 0, besides the kit's 10,766 stock markers
   * - mutants
     - 96.7%

A routed repair that changes 59 cells still costs a full detailed route. The repair stage
now routes only the nets at the changed cells with the tree's spacing rule taken off, and
falls back to the full reroute after eight passes, and the stages before routing repair slew
and capacitance at 25% so that the routed repair at 20% should find nothing. Neither has yet
run on the partition.

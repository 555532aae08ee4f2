Runs
====

One row for each run of either level that reached a stage worth recording. WNS and TNS are
gclk setup at the slow corner with 5% derates and 3% uncertainty, from the stage's own
parasitic estimate; hold is the worst fast-corner hold slack where the stage reports it.
Runs that decided something have a record beside this table. Overflow is the global-route
overflow of a short sample run after placement. Cells exclude taps and fill, and the top's
count includes its 16 SRAMs and 4 partitions. Top area is the standard-cell area only.
Empty cells were not measured in that run. Figures of runs P4, P10, P11, P13, P16, P17, P19, P20, T19, T19r, T20, T26, T27, T28, T32 and T33 are those of their sign-off runs
(extracted parasitics, SS for setup and FF for hold), and their DRC column is the kit deck's count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - P1a
     - mma_partition
     - placement, unstitched
     - -142.8
     - -10,186
     - 
     - 
     - 
     - 31,319 (synthesis)
     - 
     - p2-l4-tile-read
   * - P1b
     - mma_partition
     - placement, second floorplan
     - -107.5
     - -9,419
     - 
     - 
     - 
     - 
     - 
     - 
   * - P1c
     - mma_partition
     - placement, third floorplan
     - -129.9
     - -11,040
     - 
     - 
     - 
     - 
     - 
     - 
   * - P1
     - mma_partition
     - placement with scan chains stitched
     - -152.3
     - -13,309
     - 
     - 
     - 
     - 
     - 
     - p2-l4-tile-read
   * - P1-cts
     - mma_partition
     - clock tree with repair, RTL before the L4 change
     - -0.27
     - -0.39
     - +8.98
     - 
     - 
     - 
     - 
     - 
   * - P2
     - mma_partition
     - placement with scan chains stitched, tile read in L3
     - -30.6
     - -182
     - 
     - 
     - 
     - 31,160
     - 4,935
     - p2-l4-tile-read
   * - T1
     - tubeworm_mma
     - placement on a 96 x 88 stub partition
     - +97.9
     - 0
     - 
     - 613
     - 
     - 18,809
     - 3,108
     - 
   * - T2
     - tubeworm_mma
     - placement, pass-through pins spread over 80 um
     - +91.3
     - 0
     - 
     - 164
     - 
     - 18,619
     - 3,099
     - 
   * - T3-T6
     - tubeworm_mma
     - failed in placement (GPL-0304, MPL-0034, DPL-0036)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - T7
     - tubeworm_mma
     - placement, 102.8 x 95 stub, fenced logic cones
     - +82.5
     - 0
     - 
     - 235
     - 
     - 18,428
     - 3,107
     - 
   * - T8
     - tubeworm_mma
     - placement, port buffers joined to fences
     - +82.3
     - -327 (fclk)
     - 
     - 55
     - 
     - 
     - 
     - 
   * - T9
     - tubeworm_mma
     - placement, one buffer per pass-through port
     - +82.9
     - 0
     - 
     - 67
     - 
     - 18,313
     - 3,118
     - 
   * - T10
     - tubeworm_mma
     - placement on interim views of the partition's clock-tree database
     - +89.3
     - 0
     - 
     - 61
     - 
     - 18,178
     - 3,110
     - 
   * - T11
     - tubeworm_mma
     - placement on views of the partition's placed database (run P2, current RTL)
     - +71.6
     - 0
     - 
     - 95
     - 
     - 18,141
     - 3,107
     - t-top-placement
   * - P3
     - mma_partition
     - placement, 6.48 um street between the bank pairs
     - -14.5
     - -99.8
     - -7.4
     - 
     - 
     - 32,738
     - 
     - p3-partition-global-route
   * - P3-cts
     - mma_partition
     - clock tree with timing repair
     - +0.8
     - 0
     - +9.2
     - 
     - 
     - 34,461
     - 
     - p3-partition-global-route
   * - P3-grt
     - mma_partition
     - global route with repair
     - +3.2
     - 0
     - +9.8
     - 0
     - 
     - 34,544
     - 
     - p3-partition-global-route
   * - T12
     - tubeworm_mma
     - global route, stopped (DRT-0073, pins off track)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - t-top-clock-and-route
   * - T13
     - tubeworm_mma
     - global route with repair, stopped (DPL-0036)
     - +1.1 (tree)
     - 
     - -107 (global route)
     - 0
     - 
     - 
     - 
     - t-top-clock-and-route
   * - T14
     - tubeworm_mma
     - global route with repair, buffers 40 um apart in the tree
     - +6.6 (tree)
     - 
     - -39.6 (global route)
     - 0
     - 
     - 
     - 
     - t-top-clock-and-route
   * - T15
     - tubeworm_mma
     - global route with repair on the routed partition's views, stopped (DPL-0036)
     - +3.9 (tree)
     - 
     - -159.3 (global route, after repair)
     - 
     - 
     - 
     - 
     - t-top-clock-and-route
   * - P4
     - mma_partition
     - detailed route, GDS, views, sign-off run
     - +4.8
     - 0
     - +0.5
     - 0
     - 0
     - 32,919
     - 4,354.9
     - p4-partition-detailed-route
   * - P5
     - mma_partition
     - global route with M2 and M3 reserves of 50% and 40%, failed (GRT-0116)
     - 
     - 
     - 
     - 141
     - 
     - 
     - 
     - p4-partition-detailed-route
   * - P6
     - mma_partition
     - slew repair on the routed database, stopped
     - 
     - 
     - 
     - 
     - 412,835 (first pass, 40%)
     - 
     - 
     - p4-partition-detailed-route
   * - P7
     - mma_partition
     - slew repair with guides on the touched nets alone, stopped
     - 
     - 
     - 
     - 
     - 412,283 (first pass, 30%)
     - 
     - 
     - p4-partition-detailed-route
   * - P8
     - mma_partition
     - slew repair, extraction in a session of its own; stopped in the third pass (DRT-1231)
     - 
     - 
     - 
     - 
     - 2,737 after the first pass, 789 after the second
     - 
     - 
     - p4-partition-detailed-route
   * - P9
     - mma_partition
     - slew repair with unchanged cells locked in legalization, stopped
     - 
     - 
     - 
     - 
     - 1,021 after the first pass, 694 after the second
     - 
     - 
     - p4-partition-detailed-route
   * - D0
     - tubeworm_mma
     - global route of T15's tree, flow settings
     - -127.4
     - 
     - -204.1 (before repair)
     - 0 (18 extra passes)
     - 
     - 
     - 
     - t16-top-clock-detours
   * - D1
     - tubeworm_mma
     - global route of T15's tree, clock nets on M6 and M7 alone; stopped after 50 minutes of overflow passes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - t16-top-clock-detours
   * - D2
     - tubeworm_mma
     - global route of T15's tree, 5% reserve on M6 and M7
     - -27.4
     - 
     - -46.0 (before repair)
     - 0 (11 extra passes)
     - 
     - 
     - 
     - t16-top-clock-detours
   * - D3
     - tubeworm_mma
     - as D2, with the flow's repair at global route
     - +2.4
     - 
     - -5.5
     - 0
     - 
     - 
     - 
     - t16-top-clock-detours
   * - T16
     - tubeworm_mma
     - detailed route, stopped at 60% of the first pass for T17 (D2's reserve, T15's tree)
     - +2.7 (global route)
     - 0
     - -8.3 (global route, after repair)
     - 0 (10 extra passes)
     - 4,623 at 60% of the first pass
     - 
     - 
     - t16-top-clock-detours
   * - T17
     - tubeworm_mma
     - detailed route (as T16, with a receiving buffer at each pass-through input), stopped in the second pass when the partition's views changed (P10)
     - +2.0 (global route)
     - 0
     - met with the 10 ps margin (global route, after repair)
     - 0
     - 10,844 after the first pass
     - 
     - 
     - t16-top-clock-detours
   * - P10
     - mma_partition
     - slew repair, every signal net routed again; sign-off run
     - +5.0
     - 0
     - -2.8
     - 0
     - 0
     - 32,929
     - 4,358.1
     - p4-partition-detailed-route
   * - P11
     - mma_partition
     - slew and hold repair on P4's routed database, every signal net routed again; sign-off run
     - -1.2
     - -1.4
     - +8.1
     - 0
     - 0
     - 32,977
     - 4,361.2
     - p4-partition-detailed-route
   * - P12
     - mma_partition
     - as P11, only nets near the changed cells routed again; stopped at 70% of the first pass (6,286 violations)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - p4-partition-detailed-route
   * - P13
     - mma_partition
     - P11 with three SLVT swaps on the routed database; sign-off run, SIGNOFF PASS
     - +7.6
     - 0
     - +8.1
     - 0
     - 0
     - 32,977
     - 4,361.2
     - p4-partition-detailed-route
   * - T18
     - tubeworm_mma
     - detailed route on P10's views, stopped in pass 7 at 10 violations (8 at the abutted memory rows)
     - +0.15 (global route)
     - 0
     - met with the 10 ps margin (global route, after repair)
     - 0
     - 10
     - 
     - 
     - t18-top-macro-pin-spacing
   * - T19
     - tubeworm_mma
     - routed with no violation after 7 passes (0.96 um between the stacked memory rows, on P13's views), finished and signed off before the repair stage: SIGNOFF FAIL, 24 checks passed
     - +24.9 (sign-off)
     - 0
     - -4.5 at SS, -0.2 at FF (sign-off)
     - 0
     - 0 (DRC deck, 139 windows)
     - 21,991
     - 3,714.4
     - t19-top-route, t19-top-ir-drop
   * - T19r
     - tubeworm_mma
     - T19 after the repair stage (104 resized, 73 buffers, 147 hold buffers, every signal net routed again with no violation), finished and signed off: SIGNOFF OPEN, 25 checks passed, open ir, slack, clocks, electrical
     - +10.9 (sign-off)
     - 0
     - -19.5 at FF, 3 endpoints (sign-off)
     - 0
     - 0 (DRC deck, 139 windows)
     - 22,211
     - 3,733.8
     - t19-top-route
   * - T20
     - tubeworm_mma
     - denser grid (M5 and M6 over the partitions at 2.7 um, M7 at 5.4 um, M8 and M9 at 5.2 um); routed with no violation after 7 passes in 1 h 47 min, repair stage (116 resized, 94 buffers, 94 hold buffers, every signal net routed again with no violation in 1 h 36 min), finished and signed off: SIGNOFF OPEN, 27 checks passed, open clocks and electrical
     - +33.6 (sign-off)
     - 0
     - +1.1 at FF (sign-off)
     - 0
     - 0 (DRC deck)
     - 22,049
     - 3,715.9
     - t19-top-ir-drop, t20-top-post-route
   * - T20p
     - tubeworm_mma
     - T20's post-route stage on a copy: 1 hold buffer, 435 crossings and 6 other nets to route again; the first routing attempt stopped on DRT-1231, the second ended its first pass with 16,619 violations on M5 to M7 and was stopped
     - 
     - 
     - 
     - 
     - 16,619 (router, first pass)
     - 
     - 
     - t20-top-post-route
   * - T21
     - tubeworm_mma
     - leaf cluster limit of 20 um, and all 514 crossings held to M6 and M7 after global route; routed with no violation after 63 passes in 3 h 08 min, the last ones at the output crossings beside the stage 2 fence; stopped at the start of the repair stage
     - +1.8 (global route)
     - 0 (global route)
     - 10 ps margin met, 28 hold buffers (global route)
     - 0
     - 0 (router)
     - 
     - 
     - t21-top-crossings-and-clock-leaves
   * - T22
     - tubeworm_mma
     - T21's clock-tree database with only the 257 input crossings held to M6 and M7; detailed route at 2,063 violations after its second pass when the machine was replaced and the results were lost
     - +1.8 (global route)
     - 0 (global route)
     - 10 ps margin met, 28 hold buffers (global route)
     - 0
     - 2,063 (second pass)
     - 
     - 
     - t21-top-crossings-and-clock-leaves
   * - P14
     - mma_partition
     - P13 rebuilt from the committed files on a new machine with 12 threads; detailed route 12,713 to 0 violations after 8 passes in 1 h 55 min, and the repair stage's reroute 12,877, 2,198, 1,651, 115, 16 and 0, the same counts as P11's; views written; sign-off run, SIGNOFF PASS, every recorded figure equal to P13's
     - +7.6
     - 0
     - +8.1
     - 0
     - 0
     - 
     - 4,361.2
     - p4-partition-detailed-route
   * - T23
     - tubeworm_mma
     - from synthesis on P14's views, with the input-only crossing step; global route with no overflow, 543,679 um, 27 hold buffers (one endpoint left at 9.3 ps of the 10 ps margin); detailed route at 12,803 violations after its first pass at the end of the session, and its results were lost when the machine was replaced again
     - +1.0 (global route)
     - 0 (global route)
     - +9.3, 27 hold buffers (global route)
     - 0
     - 12,803 (first pass)
     - 
     - 
     - t21-top-crossings-and-clock-leaves
   * - P15
     - mma_partition
     - P14's flow with the repair stage routing only the 536 nets at its 59 new or resized cells; detailed route 12,713 to 0 in 8 passes (2 h 03 min at 11 threads), then the repair stage's routing stuck at 777 violations from the fourth pass to the 64th; views written for run T25 only, no sign-off run
     - 
     - 
     - 
     - 0
     - 777 (router)
     - 
     - 
     - p4-partition-detailed-route
   * - P16
     - mma_partition
     - P15's routing with P14's repair stage (every signal net routed again: 12,877 to 0 in 6 passes, 1 h 47 min at 8 threads), swaps, GDS and views; sign-off run ends SIGNOFF PASS with every figure as P13's
     - +7.6
     - 0
     - +8.1
     - 0
     - 0
     - 32,977
     - 4,361.2
     - p4-partition-detailed-route
   * - T24
     - tubeworm_mma
     - on P15's clock-tree views: register clock leaves split onto BUFx4 among their sinks, clock-pin slew at TT after the tree and after global route, output crossings driven from inside the stage 2 fence and all 514 crossings on M6 and M7; global route with no overflow, 539,545 um, 10 hold buffers; register clock pins all under 60 ps at TT; detailed route 13,077 violations after its first pass (T21: 29,607), stopped there
     - +17.4 (global route, probe)
     - 
     - +0.9, 10 hold buffers (global route)
     - 0
     - 13,077 (first pass)
     - 
     - 
     - t24-top-clock-leaves-and-output-drivers
   * - T25
     - tubeworm_mma
     - T24's flow with clock gates in the leaf step, from synthesis on P15's final views at 11 threads (26 min to the end of global route); 207 leaf buffers on 104 clock nets, 1,073 hold buffers after the tree; global route with no overflow, 547,579 um, 309 hold buffers, every clock pin under 60 ps at TT (worst 43.5 ps); detailed route 14,249 violations after its first pass, in its second at the end of the session
     - +2.2 (global route)
     - 
     - 10 ps margin met, 309 hold buffers (global route)
     - 0
     - 14,249 (first pass)
     - 
     - 
     - t24-top-clock-leaves-and-output-drivers
   * - T26
     - tubeworm_mma
     - T25's global route routed at 7 threads (14,249 to 0 violations in 8 passes, 2 h 57 min), to GDS without the repair stages on P16's partition; sign-off run ends SIGNOFF FAIL: 97 pins over 320 ps at SS (no pass-through receiver), hold -5.0 ps at SS at 13 endpoints, gclk port skew 68.1 ps against 62.5, clock-pin slew at TT 37.7 ps; then the repair stage with the local route (250 changed cells, 1,893 nets, 0 violations in 7 passes, 38 min) and the post-route step (292 hold buffers, 2,232 nets, 0 violations); sign-off groups after them: every slew met, hold -2.2 ps at FF at 17 endpoints, port skew 66.2 ps
     - +25.6
     - 0
     - -5.0 (at SS)
     - 0
     - 0
     - 23,685
     - 3,869.0
     - t24-top-clock-leaves-and-output-drivers
   * - P17
     - mma_partition
     - ``make signoff`` from an empty build folder at 14 threads, commit ``34b33ea``: 2 h 9 min to the views; detailed route 12,438 to 0 in 8 passes (1 h 25 min); repair stage 7 changed cells and 94 nets routed locally in 4 passes; sign-off run ends SIGNOFF PASS
     - +7.1
     - 0
     - +0.8
     - 0
     - 0
     - 32,957
     - 4,359.3
     - p17-t27-make-signoff
   * - T27
     - tubeworm_mma
     - the same ``make signoff`` run on P17's views: clock tree with 202 leaf buffers and 1,245 port registers left on their nets, 1,038 hold buffers; global route with no overflow, 551,737 um, 99 hold buffers; detailed route 15,367 to 0 in 9 passes (2 h 6 min at 14 threads); repair stage 146 changed cells and 1,380 nets routed locally in 6 passes (38 min); post-route step, finish and sign-off run: SIGNOFF FAIL with every timing check met, gclk port skew 66.7 ps at SS against 62.5, two stale pending rows, and the partition's report emptied by its own run beside
     - +18.2
     - 0
     - +3.0
     - 0
     - 0
     - 24,043
     - 3,889.1
     - p17-t27-make-signoff
   * - T28
     - tubeworm_mma
     - T27's repair-stage database through the post-route step of commit ``e58bc05``, which buffers the clocks of the 16 gclk port registers more than 50 ps ahead of their mean; sign-off run ends SIGNOFF PASS, port skew 39.6 ps, and every own check passes
     - +18.0
     - 0
     - +0.06
     - 0
     - 0
     - 24,046
     - 3,889.4
     - p17-t27-make-signoff
   * - P18
     - mma_partition
     - ``make signoff`` of commit ``e58bc05`` from an empty build folder at 14 threads on another machine: every figure of P17 again (detailed route 12,438 to 0 in the same 8 passes, 44 min); sign-off run ends SIGNOFF PASS, and ``--release`` passes 27 checks
     - +7.1
     - 0
     - +0.8
     - 0
     - 0
     - 32,957
     - 4,359.3
     - r10-rebuild
   * - T29
     - tubeworm_mma
     - the same run on P18's views: clock tree with 191 leaf buffers and 1,078 hold buffers; global route with no overflow, 552,937 um; detailed route 15,729 to 0 in 6 passes (54 min); repair stage 181 changed cells, whose local route and the full reroute after it both stopped at 7,633 violations around the spine centre; stopped before the post-route step
     - 
     - 
     - 
     - 0
     - 7,633 (router)
     - 
     - 
     - r10-rebuild
   * - P19
     - mma_partition
     - release 1.0.1 (the partition's inputs are release 1.0's), ``make`` stages of commit ``e58bc05`` at 14 threads, build folder then used by ``make signoff`` of commit ``4d5fe2e``: every figure of P17 again (detailed route 12,438 to 0 in the same 8 passes, 1 h 30 min beside a CI run); sign-off run ends SIGNOFF PASS, 26 passed
     - +7.1
     - 0
     - +0.8
     - 0
     - 0
     - 32,957
     - 4,359.3
     - r12-release-1.0.1
   * - T31
     - tubeworm_mma
     - new layout on P19's views: placement within the 50 um bound (largest move 36.8 um); clock tree with 306 leaf buffers and 928 hold buffers; global route with no overflow, 550,590 um; detailed route 13,974 to 0 in 6 passes (1 h 30 min); repair stage with 186 changed cells, whose local route stopped on a pin without access point (DRT-1231) and, started again in the same session, began with the stopped route's 4,459 markers and ended with as many; the full reroute in that session ended with the session; post-route step, finish and sign-off not reached
     - 
     - 
     - 
     - 0
     - 4,459 (router, repair stage, stale markers)
     - 
     - 
     - r12-release-1.0.1
   * - P20
     - mma_partition
     - P19's routed database through the repair stage, finish and views of commit ``1a7d9e6`` (the stage's new scripts): views, netlist and GDS byte for byte P19's; in the ``make signoff`` run of the same commit, sign-off run ends SIGNOFF PASS, 26 passed
     - +7.1
     - 0
     - +0.8
     - 0
     - 0
     - 32,957
     - 4,359.3
     - r12-release-1.0.1
   * - T32
     - tubeworm_mma
     - T31's routed database through the repair stage, post-route step and finish of commit ``ea6b2ad``: repair stage stopped once on DRT-1231 and ran again in a new session, 1,327 nets routed 8,199, 837, 624, 45, 14, 3, 3 and 0; post-route step 45 nets routed 263, 12, 21 and 0 after the same stop; ``make signoff`` of commit ``1a7d9e6`` ends SIGNOFF PASS, 28 passed, and every own check passes (30 passed, 0 failed)
     - +15.8
     - 0
     - +4.0
     - 0
     - 0
     - 23,598
     - 3,859.4
     - r12-release-1.0.1
   * - T33b
     - tubeworm_mma
     - floorplan and placement of commit ``be862db`` (fences in name order) on release 1.0.1's synthesized top and P20's views, at 14 threads; every database of both stages equal byte for byte to T33's
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - r13-top-repeat
   * - T33
     - tubeworm_mma
     - ``make signoff`` of commit ``2a53970`` at 14 threads from the floorplan on P20's views: clock tree with 294 leaf buffers and 1,091 hold buffers; global route with no overflow, 557,020 um; detailed route 14,055 to 0 in 7 passes (1 h 53 min); repair stage 192 changed cells, one stop on DRT-1231, 1,529 nets routed to 0; post-route step 111 nets in one session; sign-off run ends SIGNOFF FAIL, 27 passed, hold -5.8 ps at FF at one SRAM write enable
     - +21.4
     - 0
     - -5.8
     - 0
     - 0
     - 24,256
     - 3,909.2
     - r13-top-repeat

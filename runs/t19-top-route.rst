T19: the top routes clean, and its first sign-off runs
======================================================

Run T19 resumed at detailed route from its global-route database, with 12 threads. The 0.96 um
gap between the stacked memory rows removed the violations on which run T18 had stalled, and
the router finished with none in 2 h 11 min:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time
   * - 0
     - 10,605
     - 25 min
   * - 1
     - 1,762
     - 36 min
   * - 2
     - 1,311
     - 19 min
   * - 3
     - 177
     - 15 min
   * - 4
     - 50
     - 10 min
   * - 5 (guide tiles)
     - 6
     - 23 min
   * - 7 (stubborn tiles)
     - 0
     - 4 min

Wire length was 487,196 um, with nothing on M1, M8 or M9. The two drain clock nets that shorted
in the spine in T18 routed clean.

Sign-off of the router's database
---------------------------------

The database that the router wrote was finished (fill, final report and GDS) in a copy of the
work folder, and ``signoff run`` ran on it with the project's configuration, its database and
GDS paths pointed at the copy (``-j 4``, 67 minutes). Verdict: ``SIGNOFF FAIL``, 24 checks
passed. DRC (139 of 693 windows), LVS, routing, equivalence, the RTL match, crossings,
gate-level simulation, mutants and power (194.58 mW) passed. The misses:

.. code-block:: text

    FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
    FAIL  electrical   fail slew/func/SS: 131 pins over; worst tfb_receiver_210/A 0.4767 ns (at most 0.32), tfb_receiver_222/A 0.4327 ns (at most 0.32)
    FAIL  slack        fail hold/func/SS: -0.004473 ns (at least 0), u_part0/res_data[23] to u_drain/g_slot[0].data_value[23]$_DFF_P_/D; 7 of 12404 endpoints miss
                       fail hold/func/FF: -0.000199 ns (at least 0), u_part2/res_data[26] to u_drain/g_slot[7].data_value[90]$_DFF_P_/D; 1 of 12404 endpoints miss
    FAIL  clocks       fail slew/func/TT: 60.487 ps (at most 60), u_drain/g_slot[1].data_value[80]$_DFF_P_/CLK; 2 of 5260 pins over
    FAIL  ir           fail drop/VDD: 4.4486 % (at most 2), 31.1 mV at u_part1 (270.46, 157.536)
                       fail drop/VSS: 5.1631 % (at most 2), 36.1 mV at u_part2 (52.98, 50.521)

Setup had 24.9 ps to spare. The two APB address bits are ignored by the specification, and the
configuration now lists them with that reason, which passes the structure check on the same
netlist. The drop has a record of its own. The slew misses are at the pass-through receivers
and the quadrant OR gates of the broadcast, whose routed wires are longer than the global
route's estimate. The repair stage is there for them and for the hold misses.

Repair on the routed database
-----------------------------

``flow/eco.tcl`` read the extracted parasitics and found 151 slew violations (with its 20%
margin) and 168 hold endpoints under the 10 ps margin. It resized 104 cells, added 73 buffers
and 147 hold buffers, which touched 644 nets, and routed every signal net again along its
guide.
The reroute took 2 h 7 min with 12 threads (11,094 violations after the first pass, none after
the eighth). The threshold-voltage swaps found nothing to do: the flow's view after them was
setup +15.2 ps and hold -19.5 ps.

Sign-off after the repair (T19r)
--------------------------------

``signoff run signoff/tubeworm_mma.toml -j 10 --record`` took 26 minutes and ends
``SIGNOFF OPEN``, 25 checks passed:

.. code-block:: text

    OPEN  electrical   fail slew/func/SS: 14 pins over; worst tfb_receiver_210/A 0.4756 ns (at most 0.32), tfb_receiver_213/A 0.4204 ns (at most 0.32)
    OPEN  slack        fail hold/func/FF: -0.019523 ns (at least 0), u_drain/write_data[22]$_DFF_P_/QN to g_bank[4].u_bank/u_low/u_macro/wd_in[22]; 3 of 12404 endpoints miss, by 0.04544 ns in all
    OPEN  clocks       fail slew/func/TT: 61.134 ps (at most 60), u_drain/g_slot[1].data_value[80]$_DFF_P_/CLK; 3 of 5260 pins over
    OPEN  ir           fail drop/VDD: 4.4486 % (at most 2), 31.1 mV at u_part1 (270.46, 157.536)
                       fail drop/VSS: 5.1633 % (at most 2), 36.1 mV at u_part2 (52.98, 50.521)
    PASS  drc          3 of 3 items passed, 1545 s
    SIGNOFF OPEN tubeworm_mma (not signed off): 25 passed; open: ir, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the repair (T19)
     - After the repair (T19r)
   * - setup at SS
     - +24.9 ps
     - +10.9 ps
   * - hold, worst
     - -4.5 ps (SS, drain result registers)
     - -19.5 ps (FF, SRAM write data)
   * - pins over the slew limit at SS
     - 131
     - 14
   * - clock-pin slew at TT
     - 60.5 ps (2 pins)
     - 61.1 ps (3 pins)
   * - cell area
     - 3,714.4 um2
     - 3,733.8 um2
   * - power
     - 194.58 mW
     - 194.61 mW

The project's own checks on T19r all ran. The floorplan check, its fault test, the scan shift
simulation (22 of 22 chains, 2,396 cycles), the pass-through check (two fclk stages on all 257
bits), its fault test and the withdrawn-macro search pass. ``scripts/check_ir_sum.py`` fails
(5.06% and 5.75%). ``scripts/check_flat_timing.py`` fails on one figure: hold -18.9 ps at FF in
func mode, at the same SRAM pin. Its setup at SS is +6.4 ps, inside ``u_part0``, and in shift
mode it found no path out of the partitions, which was not looked into.

Its first run on real results showed two faults of its own: slacks were scaled as if they came
in seconds (they come in the libraries' picoseconds), and the first path of a search was taken
as the worst, although the paths come one per path group. The report check also looked for a
word that OpenSTA does not print, so no complete report could pass. All three are mended, and
the results above come from the mended script.

The final netlists hold 2,385 hold buffers at the top (all BUFx2 in RVT, named ``hold*``) and
932 in the partition (run P13). The plan expected the early SRAM clock to keep the top's count
low. Which paths these buffers sit on was not analysed.

Causes of the open items
------------------------

- Hold. The three SRAMs' clocks arrive after their launching registers instead of 55 ps before
  them. ``flow/macro_clocks.tcl`` chose each SRAM's tap by arrival time alone, and the taps of
  these SRAMs lie far from them: the wire into the clock buffer of ``g_bank[4]``'s lower macro
  has 110 ps of slew at FF. No SRAM pin missed hold before the repair stage routed every net
  again. The tap choice needs a bound on distance, and the repair's reroute should keep the
  clock wires that it does not change.
- Slew. Each failing receiver is driven by a BUFx6f at the west edge over about 180 um of
  wire, 103 um of it across P0, where no repeater can be placed. The repair on the routed
  database left these nets as they were.
- Clock-pin slew. A leaf net of the drain's result registers, 12 loads on a BUFx24, reads 61.1 ps
  at TT. The flow times only SS and FF, so it does not see this limit.
- Static drop. See the record of T19's drop. The grid is denser from run T20 on.

A top layout that repeats, and shift-mode hand-off constraints
==============================================================

Three changes to the flow of release 1.0.1 and one new layout of the top. The pass-through
fences now take their members in name order, so that the top's floorplan and placement
repeat. The top's post-route step starts with the pins that stopped the repair stage's
router. The hand-off shift constraints pick their reference registers as sign-off does, and
the read-back compares their port slack. None of them touches the RTL, the constraints or the
partition's stages.

Fence member order
------------------

``flow/tubeworm_mma/fences.tcl`` collected the members of the fences ``tfb_stage1`` and
``tfb_stage2`` with ``lsort -unique`` on OpenROAD's object handles, whose text holds heap
addresses, and detailed placement legalizes a region's cells in that order (runs record
``r10-rebuild``). The members are now sorted by instance name.

The top's floorplan and placement stages of commit ``be862db`` ran twice from the same
synthesized netlist at 14 threads, in two clean clones whose build folders were copies of the
release 1.0.1 build (run T33b, then the first stages of run T33). Every database that the
stages write was the same in both, byte for byte:

.. list-table::
   :header-rows: 1

   * - Database
     - T33b
     - T33
     - Release 1.0 (``r10-rebuild``), two runs
   * - ``2_1_floorplan.odb``
     - ``2874fcd1ffe9``
     - ``2874fcd1ffe9``
     - equal
   * - ``2_2_floorplan_macro.odb``
     - ``a613f6034ece``
     - ``a613f6034ece``
     - differ
   * - ``2_4_floorplan_pdn.odb``
     - ``1dca647ec237``
     - ``1dca647ec237``
     - 
   * - ``3_3_place_gp.odb``
     - ``b0cd9d87b344``
     - ``b0cd9d87b344``
     - 
   * - ``3_place.odb``
     - ``b257a6aec647``
     - ``b257a6aec647``
     - 

The figures are the first 12 digits of each file's SHA-1. The later stages were not run
twice, so whether the clock tree, routing and repair repeat as the partition's do is not
shown here.

Post-route step
---------------

In run T32 the repair stage's router and then the post-route step's router stopped on the
same pin without access point, ``u_drain/g_slot\[11\].data_value\[18\]$_DFF_P_/SE``, and each
step lost a session of about 12 minutes to learn it. ``scripts/stage.py`` now copies the repair
stage's list of such pins into the post-route step's list before the step's first session,
so that the step routes those pins' nets from the start.

In run T33 the repair stage's router stopped once, on another scan enable pin of the drain
(``u_drain/g_slot\[0\].addr_value\[8\]$_DFF_P_/SE``), and its second session routed. The
post-route step then started with that pin's net among its 111 nets and routed them in one
session:

.. list-table::
   :header-rows: 1

   * - Post-route step
     - T32
     - T33
   * - sessions
     - two, the first stopped on DRT-1231 at the repair stage's pin
     - one
   * - nets routed again
     - 45
     - 111 (14 changed cells, 11 clock nets)
   * - violations by pass
     - 263, 12, 21, 0
     - 807, 27, 12, 5, 5, 0
   * - time
     - 38 min
     - 27 min

Hand-off shift constraints
--------------------------

The read-back of release 1.0.1 compared port slack in functional mode only, because under the
shift constraints it timed no output port. The cause is OpenSTA's handling of the ASAP7 clock
gate. Its rising clock arc has no condition, and its falling arcs have the conditions
``ENA + !ENA*SE`` and ``!ENA*!SE``. With ``scan_en`` held at 1, the first condition holds, the
arc without a condition is disabled in its favour, and only the falling edge passes:

.. code-block:: text

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 14.35:15.65
      v -> v 14.34:15.64
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 14.34:15.64

No register behind a clock gate launches in such a session. The hand-off session, which
resolves the reference registers of the port delays, therefore picked them among the ungated
registers alone, while sign-off picks them among every register. In the read-back the case
analysis now moves from ``scan_en`` to the SE pins of the scan flops, which selects the same
data paths, and the hand-off session reads the shift constraints the same way while it picks
the reference registers, then puts the case analysis back on the port before it writes them.

.. list-table::
   :header-rows: 1

   * - Level, shift mode
     - Reference register (gclk) before
     - Now
     - Sign-off
     - Widest port difference before
     - Now
   * - ``mma_partition``
     - ``u_command/pair[0]$_DFF_P_``
     - ``g_lane[2].u_lane/u_tile/g_entry[13].value[3]$_DFF_P_``
     - ``g_lane[3].u_lane/l2_magnitude[28]$_DFF_P_``
     - 6.8 ps (36 ports)
     - 0.8 ps
   * - ``tubeworm_mma``
     - ``u_completion/line_mma[2]``
     - ``u_drain/g_slot[7].data_value[55]$_DFF_P_``
     - ``u_broadcast/bc_data[105]$_DFF_P_``
     - 12.2 ps (``scan_out[6]``, over the 10 ps bound)
     - 2.9 ps (``scan_out[16]``)

The figures are the views of runs P20 and T32 written again by ``scripts/handoff.sh`` on commit
``dc13ea9``, against their sign-off runs at TT. The "before" column is the same read-back on
the shift constraints written by the earlier session. Functional mode is unchanged (0.8 and
2.9 ps). ``tests/faults/handoff.sh`` gains a shift case with the reference pins taken out,
which fails at 218.1 ps.

Run T33
-------

T33 is the ``make signoff`` of commit ``2a53970`` at 14 threads, in a clean clone whose build
folder was a copy of release 1.0.1's (runs P20 and T32). The partition's stages and the top's
synthesis were found current, the partition was signed off again beside the top's layout, and
the top was laid out from its floorplan, which the fence change made new.

.. list-table::
   :header-rows: 1

   * - Stage
     - T32 (T31's layout)
     - T33
   * - placement
     - largest legalization move 36.8 um
     - largest legalization move 36.8 um, 515 s
   * - clock tree
     - 306 leaf buffers, 928 hold buffers
     - 294 leaf buffers on 116 of 584 register clock nets, 1,091 hold buffers, 701 s
   * - global route
     - 550,590 um, no overflow
     - 557,020 um, no overflow, 72 repair and 170 hold buffers, 15 min
   * - detailed route
     - 13,974 to 0 in 6 passes
     - 14,055, 2,734, 1,949, 78, 26, 26 and 0 in 1 h 53 min
   * - repair stage
     - 186 changed cells, 1,327 nets, 8,199 to 0
     - 192 changed cells (74 slew misses, 40 buffers, 19 resized, 133 hold buffers at 179 endpoints), one stop on DRT-1231, 1,529 nets routed 9,364, 855, 617, 45, 16, 7, 3, 3 and 0 in 42 min; 59 min in all
   * - post-route step
     - 45 nets, 38 min
     - 1 clock buffer, 14 changed cells, 111 nets, 27 min
   * - sign-off
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF FAIL``, 27 passed, failed ``slack``

.. code-block:: text

    FAIL  slack        34 of 36 items passed, 118 s
    SIGNOFF FAIL tubeworm_mma (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - T32
     - T33
   * - setup at SS
     - +15.8 ps
     - +21.4 ps
   * - hold at SS
     - +4.0 ps
     - +5.4 ps
   * - hold at FF
     - +4.1 ps
     - -5.8 ps at one endpoint
   * - gclk port skew at SS
     - 28.1 ps
     - 53.4 ps
   * - cells, cell area
     - 23,598, 3,859.4 um2
     - 24,256, 3,909.2 um2
   * - wire length
     - 484,246 um
     - 489,042 um
   * - power
     - 194.1 mW
     - 194.3 mW
   * - DRC, LVS, IR drop
     - clean, clean, 1.66%
     - clean, clean, 1.66%

The one failing endpoint is ``g_bank[6].u_bank/u_high/u_macro/we_in``, the write enable of an
SRAM, in functional and shift mode alike. The macro has a typical view only, so sign-off
derates its checks by 10% at FF, and the post-route step's own timing after its hold repair
read +4.1 ps. Sign-off's path at FF shows the cause: the launching register,
``u_lsu/head_valid``, is clocked at 296.6 ps, and the macro at 371.6 ps, through
``macro_clock_buffer_12`` on the clock net that feeds the LSU response clock gate. The macro is
clocked 75 ps after the register that drives its write enable, against the plan's early macro
clock, and the 13.4 ps of logic between them does not cover that and the 55 ps hold time.

.. code-block:: text

    0.2966 ^ u_lsu/head_valid$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
    0.4308 ^ g_bank[6].u_bank/u_high/u_macro/we_in (fakeram_256x64)
    0.3678 ^ macro_clock_buffer_12/Y (BUFx8_ASAP7_75t_L)
    0.3716 ^ g_bank[6].u_bank/u_high/u_macro/clk (fakeram_256x64)
    0.0550    0.4366   library hold time
             -0.0058   slack (VIOLATED)

Why the macro clock step took that net for this macro, and why the hold repairs after it left
the pin short, has not been traced. The miss is listed in ``signoff/pending``. The run's record figures were not
copied into ``runs/signoff.csv``, which keeps release 1.0.1's.

The run's own checks ended ``28 passed, 2 failed``: the top's sign-off run and flat timing,
which reads the same path at -5.2 ps at FF in both modes (setup +4.9 ps at SS). The floorplan,
scan shift, pass-through, reset, latency, GDS repeat and withdrawn-macro checks passed.

Not run: the later stages twice, and release 1.0.2's hand-off and ``--release`` run.

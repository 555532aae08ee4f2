Release 1.0.1: four mends and a new layout
==========================================

Release 1.0 had four faults that a new layout had to carry: read data left on the APB bus by
a pclk reset, hand-off constraints whose port budgets counted from the clock port, a sign-off
script that failed its pass-through check from an empty build folder, and a legalization bound
on the top that bounded nothing. The mends are small, and the design was laid out once with
all of them, as a new run of both levels from a clean checkout at 14 threads (runs P19 and T31).

APB read data at a pclk reset
-----------------------------

The read data register of ``tw_apb`` loads whenever its gate is open, and the gate is open
while the synchronized pclk reset is 1. When the gclk side's acknowledge reached the pclk side
in the cycle ending at the first edge at which that reset acts, the select term
``answered & ~cut & ~apb_pwrite`` still held, and the register loaded ``hs_rdata`` instead of 0.
``apb_prdata`` then showed ``STATUS``, ``OPCOUNT`` or ``ERRCOUNT`` for one cycle after
``prst_n`` rose, with no read ending. The term now also needs ``~p_rst``.

The testbench run ``preset`` places a three-cycle ``prst_n`` pulse against reads of the three
gclk registers, at 24 gclk phases, with the master dropping the transfer or holding it. The
bench's ``apb_prdata`` monitor checks every pclk edge.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``preset``
     - other bench runs
   * - release 1.0 (copy without the mend)
     - fails; 144 of 288 pulses leave the register's value on the bus (every pulse whose reset acts at the acknowledge edge, all phases, all three registers, both master behaviours)
     - 11 of 11 pass
   * - release 1.0.1
     - passes
     - 11 of 11 pass; ``signoff run --only lock,design,bench``: 17 of 17 items

In this testbench gclk and pclk are locked at 8:1, so the phase sweep moves the acknowledge
inside a pclk cycle but never across an edge, and each phase gives the same edge order.

Hand-off constraints
--------------------

``flow/handoff.tcl`` read the mode constraints before it set propagated clocks, and without
``clock_tree_built``. ``at_mean_arrival`` then returned ``-clock CLOCK`` alone, so every port
delay in the hand-off SDC of both levels and both modes counted from the clock port. The
session now sets ``clock_tree_built`` before it reads the constraints, as the flow does after
the tree. The read-back of the hand-off counted clocks and paths only; it now also times every
output port in functional mode with the hand-off files at TT and compares the slack with the
sign-off run's typical corner.

.. code-block:: text

    handoff: mma_partition, func: 36 output ports against sign-off, widest difference 0.0008 ns (res_data[0] 0.4813 ns against 0.482105 ns)

With the reference pins taken out of that SDC, as release 1.0's hand-off session wrote it,
the read-back fails (``tests/faults/handoff.sh``):

.. code-block:: text

    handoff: mma_partition, func: 36 output ports against sign-off, widest difference 0.2181 ns (res_data[0] 0.2640 ns against 0.482105 ns)
    handoff: port slack differs from the sign-off run by more than 0.010 ns

Shift mode is not compared. With ``scan_en`` held at 1, the read-back session cuts the scan
flops' clock-to-output arcs and times no output port, while the sign-off run times them; with
the case analysis removed, ``scan_out[3]`` reads 4,575.9 ps against 4,569.1 ps in sign-off. The
SDC written from release 1.0's hand-off session itself was not read back; the fault case
stands in for it. The top's hand-off has not been built.

Sign-off script from an empty build folder
------------------------------------------

``scripts/signoff.sh`` formed its LEF list when it started. From an empty build folder the
platform copy did not exist yet, bash kept the pattern as text, and the pass-through check
could not open it. The list is now formed at its step. T31 runs in a checkout whose build
folder held only the partition, so its platform copy is made by its first layout stage.

Legalization bound of the top
-----------------------------

``-max_displacement {1500 300}`` is read in microns, which is wider than the outline. The
setting is now ``{50 50}``, and the floorplan check fails any bound over 50 um
(``tests/faults/check_top_floorplan.sh`` shows it failing on the old setting). T31's detailed
placement met it:

.. code-block:: text

    [INFO DPL-0005] Max displacement: +/- 925 sites horizontally, +/- 185 rows vertically.
    max displacement           36.8 u

Runs
----

The partition's stages have the same inputs on commit ``e58bc05`` and on release 1.0.1, so P19
was built in a checkout of ``e58bc05`` and its build folder copied into the release 1.0.1
checkout, whose stage record kept every stage. Its synthesis was run again there, because the
new platform copy was newer than its netlist, and gave the same netlist apart from the
source paths in its attributes.

.. list-table::
   :header-rows: 1

   * - Figure
     - P17 (release 1.0)
     - P19
   * - detailed route
     - 12,438 to 0 in 8 passes, 44 min
     - 12,438 to 0 in the same 8 passes, 1 h 30 min beside a CI run and two simulations
   * - setup at SS
     - +7.1 ps
     - +7.1 ps
   * - hold at FF
     - +0.8 ps
     - +0.8 ps
   * - power
     - 29.11 mW
     - 29.11 mW
   * - verdict
     - SIGNOFF PASS, 26 passed
     - SIGNOFF PASS, 26 passed

T31 is the top of release 1.0.1 on P19's views, in the ``make signoff`` of commit ``4d5fe2e``
at 14 threads. The top's stages have new inputs (the RTL mend and the bound), so every stage
ran from synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 92 s
     -
   * - placement
     - 544 s
     - largest legalization move 36.8 um against the 50 um bound
   * - clock tree
     - 692 s
     - 306 leaf buffers on 117 of 581 register clock nets, 928 hold buffers; worst setup +1.6 ps and hold +9.5 ps on placement parasitics
   * - global and detailed route
     - 1 h 44 min
     - no overflow, 550,590 um, 57 repair buffers and 129 hold buffers; detailed route 13,974, 2,679, 1,883, 150, 1 and 0 violations in 1 h 30 min
   * - repair stage
     - about 50 min to the full reroute
     - 186 new, moved or resized cells (41 slew buffers, hold repair at 184 endpoints), 354 nets on them and 972 nets with M1 or M2 wires under them, 1,326 in all, routed again; the first local route stopped on a pin without an access point and was started again with one more net, and the second stopped at 4,459 violations after nine passes (12,658, 5,296, 5,083, 4,504, 4,494, 4,464 and 4,459 three times), so every signal net was routed again

Against T27 to T29 the first detailed-route pass starts lower (13,974 against 15,367 and
15,729) and the route closes in six passes. The repair stage failed as T29's did. Its local route stopped at 4,459
violations (2,127 shorts, 1,479 end-of-line keep-outs, 372 spacing; M2 1,474, M3 1,286, M4 795,
M6 402), and 3,730 of them lie within x 100 to 220 um and y 60 to 140 um, around the spine
centre where about 1,500 nets meet. T29's stopped at 7,633, 5,807 of them near the spine
centre, and T27's closed in six passes. The flow's full reroute of every signal net followed and was under way
when this was written. The repair stage's scripts are release 1.0's, unchanged in 1.0.1, and T29,
built from release 1.0's own files, failed the same way. Its cause was not analysed further here. A route of the repair's nets held to the spine centre
with more passes, or repair cells kept out of the centre's channels, are the directions that
the violation map points to.

What was not run
----------------

The end of the top's repair stage (its full reroute), its post-route step, finish, sign-off run and every own check on the top (flat timing,
IR sum, floorplan, scan shift, pass-through, GDS repeat) had not run when this was written,
so release 1.0.1 is not signed off. The pass-through step from an empty build folder, which
shows the script's mend, is among them. The top's hand-off was not built. The partition's
``signoff run --release`` was started on its hand-off files from the project root
and ended ``SIGNOFF PASS mma_partition: 28 passed``, the checks ``lock`` and ``record`` included. The run ``preset`` has run on the RTL only: the partition's sign-off bench runs the workload
alone, and the top's sign-off, which runs every bench run on its netlists, had not run.

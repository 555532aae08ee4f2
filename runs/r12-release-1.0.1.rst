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
15,729) and the route closes in six passes. The repair stage then failed as T29's did: its
local route stopped at 4,459 violations, 3,730 of them within x 100 to 220 um and y 60 to
140 um, around the spine centre.

Repair stage
------------

The repair stage's log shows the cause. The first local route stopped in its first pass on a
scan enable pin whose net was not among the nets to route:

.. code-block:: text

    Completing 50% with 4459 violations.
    Completing 60% with 4459 violations.
    [ERROR DRT-1231] Pin u_drain/g_slot\[11\].data_value\[18\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0997] routing attempt 1 stopped on a pin without access point; 1 more nets routed again
    ...
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 4459 violations.

The stage destroyed that net's wire and called the router again in the same OpenROAD session.
On a second call the router updates the copy of the design that it keeps from the first,
rather than reading the database anew (``TritonRoute::initDesign`` in OpenROAD's source), and
the second route began with the 4,459 markers of the stopped one. It ended with exactly that
count three passes running, and the full reroute after it, in the same session, also began
from them. In a new session (run T32 below) the same route had 837 violations after its second
pass, which is T31's 5,296 less those 4,459. T29's log was not kept, but its record gives
the same pattern: two stops on DRT-1231, then the local route and the full reroute ending at
the same 7,633. T27 met no DRT-1231 and closed in six passes.

The step now writes such pins to a file and stops, and ``scripts/stage.py`` runs it again in a
new session, whose route takes those pins' nets as well. A local route that leaves violations
writes its database with every signal wire removed, and ``flow/eco_reroute.tcl`` routes it in
a session of its own. The top's post-route step uses the same routing procedure.

Run T32 is T31's routed database (``5_3_fillcell.odb``, kept in its build folder) through the
repair stage, post-route step and finish of commit ``ea6b2ad`` at 14 threads. The repair
repeated T31's exactly (77 slew misses, 41 buffers, 22 resized cells, 123 hold buffers at 184
endpoints, 186 changed cells).

.. list-table::
   :header-rows: 1

   * - Step
     - T31
     - T32
   * - repair stage, first session
     - stopped on DRT-1231, started again in the same session
     - stopped on DRT-1231 at the same pin after 13 min
   * - repair stage, local route
     - 1,327 nets; 12,658, 5,296, 5,083, 4,504, 4,494, 4,464, 4,459, 4,459, 4,459
     - 1,327 nets in a new session; 8,199, 837, 624, 45, 14, 3, 3 and 0 in 34 min
   * - full reroute
     - same session, stopped at 10,100 in its first pass when the run ended
     - not needed
   * - repair stage in all
     - 
     - 55 min
   * - post-route step
     - not reached
     - 1 clock buffer, 7 changed cells; stopped once on DRT-1231 at the same pin, then 45 nets routed 263, 12, 21 and 0 in a new session; 38 min
   * - finish
     - not reached
     - 4 min

The same pin stopped the router in both steps. Its flop sits at (130.5, 105.3) um in the
spine centre, and its scan enable net has 60 pins. Each step learns the pin anew, which cost
13 and 12 minutes, because each keeps its own file.

Sign-off
--------

The ``make signoff`` run of commit ``1a7d9e6`` at 14 threads resumed in T31's build folder,
whose stage record kept every stage of both levels. The partition's repair stage had new
inputs, so it ran again in a copy of that folder first (run P20). Its views, netlist and GDS
came out byte for byte those of P19 and its SPEF differed only in its date line, so the copy
took the place of P19's folder and the top's stages kept their record. In the run itself
every layout stage was found current. ``scripts/stage.py`` also gained the synthesis clock
period among the results that it dates: in a new checkout it was older than the constraints,
and ORFS then redid every stage from synthesis within one stage's make call.

.. code-block:: text

    SIGNOFF PASS mma_partition: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tubeworm_mma: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    30 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - T28 (release 1.0)
     - T32
   * - setup at SS, gclk
     - +18.0 ps
     - +15.8 ps (``mi_count[1]`` to ``u_issue/head[51]``)
   * - setup at SS, fclk and pclk
     - +156.7 ps and +5.38 ns
     - +149.0 ps and +5.35 ns
   * - hold
     - +0.06 ps at FF
     - +4.0 ps at SS and +4.1 ps at FF (``res_data`` of a partition into ``u_drain``)
   * - gclk port-register skew at SS
     - 39.6 ps
     - 28.1 ps
   * - flat timing, setup and hold
     - +8.8 ps and +0.1 ps
     - +5.4 ps and +4.6 ps
   * - power at TT
     - 194.3 mW
     - 194.1 mW
   * - cell area
     - 3,889.4 um2
     - 3,859.4 um2
   * - wire length
     - 488,983 um
     - 484,246 um
   * - IR drop, top and sum
     - 1.35% and 1.66%; 1.97% and 2.24%
     - the same
   * - clock-pin slew at TT
     - 39.2 ps
     - 43.0 ps

``make handoff`` then built and read back the views of both levels (``doc/handoff.rst``), and
``signoff run --release`` from the project root, on the same results, applied the release bars
with the lock and the record compared:

.. code-block:: text

    SIGNOFF PASS mma_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tubeworm_mma: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run repeated P17 and P19 in every figure. The own checks all passed: flat
timing, the IR sum, both floorplan checks and the top's fault case, scan shift through all 4
and 22 chains, the pass-through stages (two on all 257 bits) and its fault case, the
four-state reset run, the broadcast-latency probe, the GDS repeat of both levels and its
fault case, and the withdrawn-macro search.

What was not run
----------------

The pass-through step from an empty build folder, which would show the script's mend, has not
run: this sign-off run resumed in a build folder that already held the platform copy. The
top's sign-off ran every bench run on the RTL and, in its gate-level check, on the synthesized
and final netlists from four starting states, ``preset`` included. The partition's sign-off
bench runs the workload alone. The post-route step keeps a
blocked-pin file of its own, so it met the repair stage's blocked pin again and lost 12 minutes
to a stopped first session; sharing the file was not tried.

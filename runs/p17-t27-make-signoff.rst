P17, T27 and T28: the first ``make signoff`` run from an empty build folder
==========================================================================

``make signoff`` was started on commit ``34b33ea`` in a clean clone, with ``build/`` a link to
an empty folder and ``NUM_CORES=14``. The layout runs stage by stage, each stage writing the
stage record when it ends, so that a run that stops resumes at its first unfinished stage.
The partition's sign-off run (``-j 2``) goes beside the top's layout. Both sign-off runs are
given ``--record``. Run P17 is the partition of this run and run T27 its top. The run was
resumed twice from the stage record: once on the same commit, which took T27 to its sign-off
run, and once on commit ``e58bc05``, which changed the top's post-route step and the order of
the sign-off runs. That last part is run T28. Every stage before the post-route step has the
same inputs on both commits, so the stage record kept them, and the results are those that
``e58bc05`` builds from an empty folder.

Result: ``SIGNOFF PASS mma_partition: 26 passed`` and ``SIGNOFF PASS tubeworm_mma: 28
passed``, with every own check passing on the same results (``27 passed, 0 failed`` from
``make signoff``).

Partition (P17)
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - synthesis
     - 2 min 32 s
     - 31,887 cells
   * - floorplan and placement
     - 8 min 13 s
     - global placement 4 min 1 s
   * - clock tree
     - 6 min 28 s
     - 842 hold buffers, then setup +1.6 ps and hold +10.0 ps in the flow's estimate
   * - route
     - 1 h 32 min 25 s
     - global route 7 min 6 s; detailed route 1 h 24 min 42 s, 8 passes
   * - repair stage
     - 14 min 30 s
     - 7 changed cells, 94 nets routed again in 4 passes
   * - finish and views
     - 4 min 58 s
     - GDS, then the abstract and the SS, TT and FF views, one session each

Detailed route went 12,438, 2,060, 1,474, 123, 10, 4, 4 and 0 violations. The repair stage
found three slew misses and three hold endpoints on the extracted route:

.. code-block:: text

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    [INFO FLW-0971] 13 nets on 7 new, moved or resized cells
    [INFO FLW-0972] 81 nets with M1 or M2 wires under those cells; 94 nets routed again

Its local route went 776, 19, 5 and 0. P16's repair stage had routed every signal net again
(1 h 47 min at 8 threads). The partition took 2 h 9 min from an empty folder to its views.

The sign-off run ends ``SIGNOFF PASS mma_partition: 26 passed`` in 44 min at two threads
beside the top's layout. The lock check reads N/A there, because a clone outside the project
folder has no locked files beside it; ``signoff lock`` in the project passes. Worst paths:

.. code-block:: text

    func SS setup, gclk: slack 0.0071
      Startpoint: u_command/entry$_DFF_P_
    func FF hold, gclk: slack 0.0008
      Startpoint: scan_en (input port clocked by gclk)
      Endpoint: u_command/read_group[1]$_DFF_P_

The final netlist holds 810 hold buffers (``BUFx2``), out of 32,957 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - P13
     - P17
   * - setup at SS (ps)
     - +7.6
     - +7.1
   * - hold at FF (ps)
     - +8.1
     - +0.8
   * - cells
     - 32,977
     - 32,957
   * - cell area (um2)
     - 4,361.2
     - 4,359.3
   * - wire length (um)
     - 180,974
     - 178,831
   * - IR drop
     - 0.62%
     - 0.62%
   * - DRC
     - 0
     - 0

The hold figure is 7.3 ps below P13's. The worst hold path now starts at the ``scan_en``
port, whose input delay is the partition's budget, so the flat timing check at the top judges
it on the top's real wiring.

Top (T27)
---------

The top began at 08:32 on P17's final views, beside the partition's sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - synthesis
     - 1 min 26 s
     -
   * - floorplan and placement
     - 8 min 2 s
     - global placement 3 min 20 s
   * - clock tree
     - 10 min 46 s
     - 202 leaf buffers on 104 of 585 register clock nets; 1,245 port registers left on their nets; 1,038 hold buffers
   * - route
     - 2 h 23 min 4 s
     - global route 16 min 12 s (no overflow, 551,737 um, 99 hold buffers); detailed route 2 h 6 min 22 s, 9 passes
   * - repair stage
     - 37 min 51 s
     - 88 slew misses and 99 hold endpoints on the extracted route; 146 changed cells, 1,380 nets routed again locally in 6 passes
   * - post-route step
     - 25 min 52 s
     - one clock buffer for ``u_lsu/rsp_valid`` (156.1 ps at TT on the routed extraction), 5 hold buffers, 38 nets routed again in 6 passes
   * - finish
     - 3 min 28 s
     - GDS with the partition merged in
   * - sign-off run
     - 21 min 4 s
     - 14 threads

Detailed route went 15,367, 2,579, 1,771, 142, 41, 17, 4, 4 and 0 violations, against T26's
eight passes in 2 h 57 min at 7 threads. The repair stage's local route went 8,154, 817, 471,
39, 2 and 0 (T26: 1,893 nets in 7 passes, 38 min).

One register clock pin misses the 60 ps limit at TT through the tree and the global route:

.. code-block:: text

    [INFO FLW-0956] cts_built, TT: clock pins 5323, over 60 ps 2, worst 170.4 ps at u_lsu/rsp_valid$_SDFF_PP0_/CLK
    [INFO FLW-0952] 202 leaf buffers on 104 of 585 register clock nets, widest net before 62.5 um
    [INFO FLW-0953] 1245 port registers, 0 of them left on split nets
    [INFO FLW-0956] grt, TT: clock pins 5323, over 60 ps 1, worst 151.5 ps at u_lsu/rsp_valid$_SDFF_PP0_/CLK

``u_lsu/rsp_valid`` drives the ``lsu_rsp_valid`` output, so it is a port register, and the
leaf step now leaves port registers on their nets. The tree builder hung it on a net of the
tree's second level (``clknet_2_1_0_gclk_regs``), whose other twelve loads are leaf buffers,
about 75 um from the driver. In runs T24 to T26 the leaf step moved it onto a leaf buffer of
its own. The post-route step buffers every clock pin that the routed extraction still puts
over 60 ps at TT, so this pin is its expected work, and it did that work:

.. code-block:: text

    [INFO FLW-0991] before: setup 17.7 ps, hold -16.1 ps
    [INFO FLW-0981] u_lsu/rsp_valid$_SDFF_PP0_/CLK: clock slew 156.1 ps at TT
    [INFO FLW-0982] clkbuf_split9307 at 193.158 151.065 on clknet_2_1_0_gclk_regs drives 1 clock pins
    [INFO FLW-0989] after hold repair: setup 17.7 ps, hold 4.3 ps
    [INFO FLW-0993] 27 nets with M1 or M2 wires under those cells; 38 nets routed again, 7 of them clock nets

The hold figures are the flow's own, against its margin. The local route went 261, 23, 13, 3,
3 and 0. At the sign-off run this register read 25 ps ahead of the mean of the gclk port
registers, well inside the limit, so the leaf step needs no change for it.

The sign-off run ended ``SIGNOFF FAIL tubeworm_mma (not signed off): 25 passed; failed:
slack, levels, record; open: clocks``:

.. code-block:: text

    FAIL  slack        36 of 37 items passed
            pending/*: nothing fails under the pending row tubeworm_mma:slack: remove the row
    OPEN  clocks       21 of 22 items passed
            port_skew/func/SS/gclk: 0.066719 ns (at most 0.0625), u_completion/mc_error$_SDFF_PP0_/CLK
            at 0.4828, mean 0.5495; 11 of 654 port registers over
    FAIL  levels       0 of 1 items passed
            mma_partition: no run of its own has judged this GDS
    FAIL  record       0 of 1 items passed
            pending/*: nothing fails under the pending row tubeworm_mma:record: remove the row

Every timing check passed: setup +18.2 ps at SS, hold +3.0 ps at FF, clock-pin slew at TT
39.2 ps at worst, and every slew and capacitance limit met at every corner. The two rows that
T26 had left were therefore removed.

The ``levels`` failure came from the order of the runs. In this resumed run the top's layout
took 30 minutes, so its sign-off run started while the partition's was still going, and the
partition's report had been emptied at that run's start. ``make signoff`` now waits for the
partition's sign-off run before it starts the top's.

The port skew has its cause at the south edge. The early registers are the issue queue's
pointers and ``mi_ready``, and the completion registers (``mc_valid``, ``mc_tag``,
``mc_error``), on three leaf nets at y = 17 to 33 um, close to the gclk port at x = 161 um on
the south edge, so their clock path is short. Sixteen registers were more than 50 ps ahead of
the mean (timed in OpenSTA on the sign-off database), and the next one (``u_lsu/req_ready``) was
39 ps ahead, which T28 keeps as its worst. The TT
and FF spreads were 56.3 and 49.8 ps, inside the limit.

The post-route step now times the gclk port registers at SS and gives each one that is more
than 50 ps ahead of their mean a clock buffer shared with its cluster
(``flow/tubeworm_mma/post_route/repair.tcl``). Only that step and the ones after it ran again.

Top (T28), from the changed post-route step
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - post-route step
     - 29 min 47 s
     - 5 clock buffers, 4 hold buffers, 64 nets routed again in 6 passes (310, 36, 20, 3, 3 and 0)
   * - finish
     - 3 min 39 s
     -
   * - sign-off run
     - 22 min 25 s
     - 14 threads, after the partition's run had ended
   * - own checks
     - 13 min 30 s
     - flat timing, IR sum, floorplans, scan shift, pass-through, reset, latency, withdrawn macro

.. code-block:: text

    [INFO FLW-0963] 655 gclk port registers at SS: mean 551.0 ps, earliest 82.3 ps before it, latest 25.3 ps after it
    [INFO FLW-0964] u_completion/mc_error$_SDFF_PP0_/CLK: clock 68.1 ps ahead of the mean
    [INFO FLW-0982] clkbuf_split9308 at 158.849 31.262 on clknet_leaf_31_gclk_regs drives 7 clock pins
    [INFO FLW-0982] clkbuf_split9309 at 170.019 19.890 on clknet_leaf_28_gclk_regs drives 6 clock pins
    [INFO FLW-0982] clkbuf_split9310 at 166.482 16.605 on clknet_leaf_32_gclk_regs drives 4 clock pins
    [INFO FLW-0982] clkbuf_split9311 at 193.158 151.065 on clknet_split9306 drives 1 clock pins
    [INFO FLW-0965] 4 clock buffers for early port registers on 4 nets; after them: mean 551.7 ps, earliest 59.0 ps before it, latest 24.6 ps after it
    [INFO FLW-0989] after hold repair: setup 17.7 ps, hold 4.3 ps

The step counts 655 port registers where sign-off counts 654. The extra one is the first
stage of the ``grst_n`` synchronizer, which it reaches from the reset port, and which got a
buffer with the issue registers. ``u_lsu/rsp_valid`` also got a second buffer after its slew
buffer, because the flow's timing gives the new net no parasitics until it is routed and so
put the register 82.3 ps ahead. Both extra buffers only delay registers that were inside the
limit. The same lack of parasitics makes the step's own after-figure (59.0 ps) an estimate.

Sign-off:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
            port_skew/func/SS/gclk: 0.039569 ns (at most 0.0625), u_lsu/req_ready$_SDFF_PP0_/CLK at 0.5101, mean 0.5496
    PASS  levels       1 of 1 items passed
            mma_partition: build/signoff/mma_partition/report.json says PASS
    SIGNOFF PASS tubeworm_mma: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Worst paths of the top in the functional mode:

.. code-block:: text

    SS setup, gclk: slack 0.0180
      Startpoint: mi_count[1] (input port clocked by gclk)
      Endpoint: u_issue/head[52]$_DFF_P_
    SS setup, fclk: slack 0.1567
      Startpoint: tfb_in_valid (input port clocked by fclk)
      Endpoint: u_pass_through/u_stage_gate/u_icg
    SS setup, pclk: slack 5.3817
      Startpoint: apb_psel (input port clocked by pclk)
      Endpoint: u_apb/u_read_gate/u_icg
    FF hold, gclk: slack 0.0001
      Startpoint: u_completion/count[0]$_SDFF_PP0_
      Endpoint: u_completion/mc_error$_SDFF_PP0_/SI

The worst hold path now ends at the scan input of ``mc_error``, one of the registers whose
clock the post-route step delayed. The step's hold repair judged it against its 4 ps margin
with no parasitics on the new clock net, and sign-off reads 0.06 ps. It is met, but it is the
thinnest margin of the design.

The top's final netlist holds 2,641 instances named ``hold*`` (2,640 ``BUFx2_ASAP7_75t_R`` and
one SLVT buffer), and the partition's 810. The resizer's messages on the top add up to 1,213
(1,038 at the clock tree, 99 at global route, 72 at the repair stage and 4 at the post-route
step), so its count is not one of instances.

The partition's sign-off run was repeated in this resumed run on the rewritten views and again
ended ``SIGNOFF PASS mma_partition: 26 passed`` with the same figures.

Own checks on the final results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both modes
     - setup +8.8 ps at SS, hold +0.1 ps at FF
   * - IR sum per rail
     - VDD 1.35% + 0.62% = 1.97%, VSS 1.66% + 0.58% = 2.24%, against 3%
   * - floorplan and scan, both levels
     - pass; SLVT 0.4% of the partition's cells and 0.8% of the top's
   * - scan shift through every chain
     - 4 of 4 partition chains and 22 of 22 top chains
   * - pass-through stages
     - two flops on each of the 257 bits
   * - four-state reset, broadcast latency, withdrawn macro
     - pass; every fragment took 4 cycles

Figures beside the last full sign-off run of the top:

.. list-table::
   :header-rows: 1

   * - Figure
     - T20
     - T28
   * - setup at SS (ps)
     - +33.6
     - +18.0
   * - hold at FF (ps)
     - +1.1
     - +0.06
   * - clock-pin slew at TT (ps)
     - 80.8
     - 39.2
   * - pass-through receiver slew at SS
     - 41 inputs over 320 ps
     - every pin under 320 ps
   * - cell area (um2)
     - 3,715.9
     - 3,889.4
   * - wire length (um)
     - 497,765
     - 488,983
   * - IR drop VDD, VSS
     - 1.35%, 1.66%
     - 1.35%, 1.66%
   * - DRC
     - 0
     - 0
   * - verdict
     - ``SIGNOFF OPEN``
     - ``SIGNOFF PASS``

``runs/signoff.csv`` was rewritten by both ``--record`` runs, and the partition's rows did not
change. The post-route step's local route still takes 25 minutes for 64 nets, because its
first two passes search the whole die.

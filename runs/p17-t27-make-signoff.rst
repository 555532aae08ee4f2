P17 and T27: the first ``make signoff`` run from an empty build folder
======================================================================

``make signoff`` was started on commit ``34b33ea`` in a clean clone, with ``build/`` a link to
an empty folder and ``NUM_CORES=14``. The layout now runs stage by stage, each stage writing
the stage record when it ends, so that a run that stops resumes at its first unfinished stage.
The partition's sign-off run (``-j 2``) goes beside the top's layout. Both sign-off runs are
given ``--record``. Run P17 is the partition of this run and run T27 its top.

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

Top (T27), as far as the first session reached
----------------------------------------------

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
     - started 11:53
     - one clock buffer for ``u_lsu/rsp_valid`` (156.1 ps at TT on the routed extraction), 5 hold buffers, 38 nets routed again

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

The hold figures are the flow's own, against its margin. If the sign-off run finds port skew or
hold open at this register, the leaf step should keep only port registers on leaf nets, and
put a port register that hangs on a net driving clock buffers onto a leaf buffer.

The session stopped during the post-route step. The stage record holds every stage up to the
repair stage, so the next session resumes ``make signoff`` at the top's post-route step.

Not yet run for T27: the post-route step to its end, finish, the top's sign-off run, and every
own check (flat timing, IR sum, floorplan, scan shift, pass-through, reset, broadcast latency,
withdrawn macro).

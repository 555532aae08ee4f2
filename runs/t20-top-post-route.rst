T20: hold and the pass-through after the repair stage
=====================================================

Run T19r ended with two kinds of miss that the repair stage could not mend. Three SRAM
write-data pins missed hold at FF by up to 19.5 ps, and fourteen pass-through receivers saw
up to 475.6 ps of slew against 320. Run T20, with the denser grid, showed the second kind
more often.

Hold at the SRAM pins
---------------------

Before the repair stage the same pins had -0.2 ps at FF (T19's sign-off run). The repair stage
repairs hold to a 10 ps margin on the router's parasitics and then routes every signal net
again, clock nets included. The SRAM clock of ``g_bank[4].u_bank/u_low`` arrives through a
BUFx8 on a 25 fF net, and its new wires moved that clock and the data path apart by about
19 ps:

.. code-block:: text

    u_drain/write_data[22]$_DFF_P_/CLK       0.2993 (FF)
    g_bank[4].u_bank/u_low/u_macro/wd_in[22]  0.3974 data arrival
    g_bank[4].u_bank/u_low/u_macro/clk        0.3681, library hold time 0.0550
    slack                                    -0.0195 (VIOLATED)

Pass-through crossings
----------------------

Each input crossing runs from the port's buffer at the west edge to a receiving buffer at its
stage 1 flop, and each output crossing from a buffer beside the stage 2 fence to its port,
all left alone by repair. The plan puts them on M6 over the north partitions. The routed
wires of T19r show otherwise: 203 of the 257 input crossings had more than 20 um on M2 to M5.
The worst, into ``tfb_receiver_210``, went 31 um down the west strip on M3 and 116 um east on
M2 along the spine's west arm before turning north on M7. Another ran 130 um on M2 along the
die's north edge, above the core. About 100 um of M2 or M4 gave 420 to 475 ps at the
receiver, while crossings that stayed on M6 for about 105 um were within the limit.

T20's denser M6 over the partitions made this worse. ``signoff run --only
slack,clocks,electrical`` on its router database (a configuration pointing at
``5_3_fillcell.odb``) gave:

.. code-block:: text

    fail slew/func/TT: 33 pins over; worst tfb_receiver_219/A 0.546 ns (at most 0.32)
    fail output_setup/func/SS: -0.030618 ns (at least 0), u_pass_through/out_data[14]$_DFF_P_/QN to tfb_out_data[14]
    fail hold/func/FF: -0.000409 ns (at least 0), tfb_in_data[205] to u_pass_through/stage_data[205]$_DFF_P_/D
    fail slew/func/TT: 83.441 ps (at most 60), u_drain/g_slot[7].data_value[63]$_DFF_P_/CLK; 5 of 5260 pins over

Global routes of the input crossings on T20's clock-tree database, in scratch sessions
outside the repository, counted the crossings with more than 40 um of M2 to M5 guides:

.. list-table::
   :header-rows: 1

   * - Global route
     - Crossings over 40 um
     - M2 to M5 guides (um)
   * - as the flow runs it
     - 194
     - 27,433
   * - with ``-resistance_aware`` (no timing loaded, so no net counted as critical)
     - 194
     - 27,425
   * - then the 257 crossings again, alone, on M6 and M7 (``set_nets_to_route``)
     - 38
     - 4,852

Of nine nets sampled across the design, eight kept their guides through the second global
route, and the ninth was itself a crossing (``net3459``, into ``tfb_receiver_165``). Most of its remaining M2 to M5 guides are the via stacks at both ends.

Fix
---

``flow/tubeworm_mma/post_route/repair.tcl`` runs after the repair stage, on its extracted
result. It repairs hold to a 4 ps margin, legalizes only new and resized cells, routes
again the nets at those cells and the nets whose M1 or M2 wires lie under them, and gives
every crossing with more than 20 um on M2 to M5 a global route on M6 and M7 alone before
routing it again. The clock wires elsewhere stay as the repair stage left them. A dry run
on T19r's database, stopped before detailed routing, inserted 2 hold buffers (estimated
worst hold +5.2 ps) and chose 405 of the 514 crossings, 471 nets in all.

Result on T20
-------------

The repair stage alone did better on T20 than on T19r. The flow read +17.8 ps of setup and
+1.1 ps of hold after it, and the sign-off run met setup, hold and every port budget (see the
runs table). The crossings were left as they were, and 41 receiver inputs stayed over 320 ps
at SS, worst 567.9 ps at ``tfb_receiver_219/A``.

The post-route stage then ran on T20's result. Its hold repair inserted one buffer (at
``u_pass_through/stage_data[167]``), and it chose 435 of the 514 crossings, 441 nets in all.
Detailed routing stopped six minutes in:

.. code-block:: text

    [ERROR DRT-1231] Pin u_drain/g_slot\[1\].data_value\[56\]$_DFF_P_/D does not have access point

The pin sits in the channel of bank 3, and its net (driven by the repair stage's hold buffer
``hold6926``) had not been touched. With the other wires in place the router found no access
point for it. The script now reads such pins from its log, routes their nets again too and
starts the routing once more. On a copy of T20 the second attempt got past that pin, but its
first pass ended with 16,619 violations, nearly all on M5 to M7 and their cuts:

.. code-block:: text

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0      1      4      0    538     67   2206    122   1727     79    363
    eolKeepOut           0      3      6      0     18      0    765      0   3276      0    918
    Metal Spacing      114    315      3      0      6      0     98      0    752      0    289

Four hundred long crossings put onto M6 and M7 after everything else is routed meet the
existing upper-layer wires and the grid's straps all along their way. The run was stopped
there to give the cores to the sign-off run, so the stage has not completed on T20, and its
effect on the receivers' slew is not measured.

The crossings therefore go onto M6 and M7 at global route from run T21 on
(``flow/tubeworm_mma/crossings.tcl``), before any other net is routed in detail, which the
scratch global routes above support. The post-route stage keeps its crossing step only for
crossings that still leave M6 and M7, and its hold step.

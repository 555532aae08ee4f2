Verification
============

The design is verified against the interface specification by a self-checking top-level
testbench (``tb/``) and a bit-exact reference model (``model/tubeworm_model.py``). The model is
written from the specification with exact integer arithmetic. ``model/make_cases.py`` runs it
and writes each run's stimulus and expected results into ``tests/cases/`` with fixed seeds, and
the testbench reads them with ``$readmemh``. The testbench sees only the ports of
``tubeworm_mma``. The partition is tested where it stands, as the four instances under the top.

Testbench runs
--------------

Every run also checks the rules that hold in every cycle: completion order, tags and error
flags, LSU response order and data, ``lsu_rsp_rdata`` and ``apb_prdata`` zero outside their
responses, the ready outputs, and the pass-through timing.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - back-to-back ``MMA`` on alternating tiles, each followed by a ``STORED``, at ``k_blocks`` 1 and 2, with LSU, APB and pass-through traffic; prints ``FIGURE macs_per_cycle`` and fails below 32; then special values in every lane and operand position, cancellation of 1 to 24 bits, register-bank rows across the pair boundary, and gclk resets at several points of a running ``MMA`` and ``STORED``
   * - ``loada_mma``
     - ``LOADA`` and ``MMA`` back to back on the same rows at ``k_blocks`` 1 and 2, rows preloaded with other values
   * - ``drain_phases``
     - ``STORED`` under a running ``MMA`` at all eight destination bank phases, with and without an LSU stream through the same banks
   * - ``ordering``
     - every pair of operations that meet on words, rows or tiles, and the LSU cases whose order the specification fixes
   * - ``greset``
     - ``grst_n`` alone with operations queued, running and LSU requests buffered; a 4-cycle pulse after a ``CTRL`` write; an operation offered as ``mi_ready`` first rises
   * - ``apb``
     - every register and reset value, unmapped offsets, ``CTRL`` effects, accesses during and in the first cycle after each reset, ``prst_n`` alone during traffic
   * - ``preset``
     - reads of ``STATUS``, ``OPCOUNT`` and ``ERRCOUNT`` cut by a ``prst_n`` pulse of three pclk cycles at 24 gclk phases against pclk, with the transfer dropped as ``prst_n`` falls or held until ``apb_pready``. The reset acts first one edge before or at the edge that takes the gclk acknowledge for a dropped transfer, and at or one edge after it for a held one. ``apb_prdata`` must stay 0 outside the last cycle of a read, and the next read must return the register's value
   * - ``passthrough``
     - two fclk cycles from input to output, data held while invalid, ``frst_n`` alone in mid-traffic and a transfer in the first cycle after it
   * - ``errors``
     - every rejection rule at its boundary, mixed with good operations; ``STATUS`` read under traffic
   * - ``numerics``
     - targeted rounding, flush, overflow, infinity, NaN and signed-zero cases, bit for bit
   * - ``lsu``
     - reads and writes to every bank, back-to-back and same-word sequences, traffic under matrix operations
   * - ``random``
     - constrained-random operations, rejections and LSU traffic

In ``preset`` the gclk phase moves the acknowledge within a pclk cycle but never across a pclk
edge, because gclk and pclk are locked at 8:1 in the testbench and the gclk end answers well
within one pclk cycle. Every phase therefore gives the same edge order, and an uncut read takes
four wait cycles at each of them.

Coverage
--------

``signoff run --only coverage`` over all runs reached 98.4% of lines and 97.9% of branches in
the partition's modules and 100% of both in the top's, against a bar of 90%.

Mutants
-------

The figures below are from ``signoff run --only mutants`` on each level with the default draw.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``mma_partition``
     - 28 of 30 caught (bar 26)
     - 17 of 20 caught (bar 14)
   * - ``tubeworm_mma``
     - 26 of 30 caught (bar 26)
     - 18 of 20 caught (bar 14)

Each survivor below was given a test where a port can show it. Those that remain change nothing
that the specification fixes at a port.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason it is not shown at a port
   * - partition reset held inactive (both levels)
     - the partition's pipeline empties within the 32-cycle internal reset, and whatever it still writes lands in a tile or row that the specification calls undefined after a dropped operation
   * - far-alignment sticky bit stuck at 0 in the pair sum
     - when the pair sum lies far below the tile entry the sticky bit cannot change the rounded sum; the proof of this ran out of time, so it stays a survivor
   * - row fetch always enabled
     - a repeated fetch reads the row already held, and every fetch of an ``MMA`` precedes a later ``LOADA``'s first write
   * - tile entry 5 of lane 1 write enable stuck at 1
     - the entry reloads the value it holds
   * - ``l4_valid`` not reset
     - it clears one cycle after ``l3_valid``, and its one extra write goes to a dropped operation's tile
   * - both register-bank halves read on every fetch
     - the extra read is not selected; power only
   * - APB read data register loaded every cycle (pclk and gclk sides)
     - the value is taken later within the same access; the specification fixes no such moment
   * - ``queued`` dropped from the ``STATUS`` busy bit
     - an operation is queued with nothing in flight for about one cycle, which no timed read can target
   * - drain hold held to the end of an ``MMA``
     - a ``STORED`` behind an ``MMA`` on its tile starts later; the specification gives a minimum delay and no maximum, and the workload still measures 32.00

Own checks
----------

The checks below cover what ``signoff`` does not measure. Each one is shown failing on a
deliberately bad input by the script of the same name under ``tests/faults/``. ``make check``
runs the scan shift simulation and the floorplan check of the placed partition, the reset
simulation, the broadcast-latency probe and the withdrawn-macro search on every landing, and
``make signoff`` runs all of them on the final databases.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Bad input that it fails
   * - ``scripts/check_scan_shift.py``
     - traces every chain from ``scan_in`` to ``scan_out`` through the netlist, then shifts a
       random stream through all chains in Verilator (cells modelled from Liberty, ``scan_en``
       at 1, every clock at 10 ns) and compares each ``scan_out`` with its input delayed by the
       chain's length and inverted by its parity; also checks the chain's clock, its partition
       and that it does not end on a synchronizer's first stage
     - a chain joined to another, a flop's scan enable held low, and a small netlist with
       mixed clocks, a wrong partition and a synchronizer at the end
   * - ``scripts/check_reset_x.sh``
     - converts the RTL with Yosys, keeping every register unknown, and runs it in Icarus from
       power-up through all three resets, then one operation, one LSU request and one APB read;
       44 control signals (the ports' valid and ready outputs, and the partitions' command
       valids) must be 0 or 1 at every clock edge after reset
     - ``mc_valid`` without its reset
   * - ``scripts/check_broadcast_latency.sh``
     - a probe testbench outside the sign-off bench measures the cycles from the B-address
       register to each partition's operand input register, for every bank
     - an extra register stage in the broadcast
   * - ``scripts/check_floorplan.py``
     - holds a placed or routed database to its flow settings: utilization, aspect ratio,
       macro orientations and channels, pin edges and layers, routing layers, scan chains and
       the SLVT share; at the top also the outline ratio, the partitions' places and the spine
       arms
     - a register bank, an SRAM or a partition turned, a pin on the wrong edge or layer, a
       partition moved into the arm, SLVT cells over 28%
   * - ``scripts/check_pass_through.py``
     - walks the top's final netlist back from every ``tfb_out`` bit and counts the fclk flops
       on every path from ``tfb_in`` of the same bit; exactly two are allowed
     - one bit with a stage bypassed and one with a third flop
   * - ``scripts/check_flat_timing.py``
     - times the whole block in OpenSTA from both levels' final netlists and each partition
       copy's own extracted parasitics, in both modes at SS and FF, and reports the worst
       slack, the paths across each partition's edge and the clock latency and skew over
       every register. The constraints are those that the top's sign-off run resolved
       (``effective.sdc``), so that the port budgets count from the same register as there;
       resolved in the flat session, the mean arrival took in the partitions' registers and
       the macros and two port paths missed hold by up to 6 ps on run T20. OpenSTA passes no clock through an ICG whose SE is held at 1, so in
       shift mode the value 1 goes on the scan flops' SE pins instead of ``scan_en``; with it on
       the port, every register behind a clock gate was untimed and no path left a partition.
       A partition edge without a path fails the check. The scan flops' unconditional D checks
       stay timed in shift mode, which adds paths and removes none
     - the constraints with 400 ps more setup uncertainty on gclk
   * - ``scripts/check_ir_sum.py``
     - adds the static IR drop of the top and the partition per rail, from their sign-off
       runs, against 3%
     - a sum of 3.1% and a missing rail
   * - ``scripts/check_withdrawn.py``
     - searches the RTL, the platform copy and every netlist, DEF, LEF and GDS of both levels
       for the withdrawn 256x128 macro
     - a netlist that instantiates it

Release 1.1
-----------

Release 1.1 saturates ``ERRCOUNT`` at 0xFFFF_FFFF and reads 0x5457_0204 from ``ID``. It is an
ECO that has not been built, and its runs below were made at commit ``286f059``, the last at
which CI ran them. Its testbench and case generator are those of release 1.0 with ``eco/1.1/tests.patch`` applied,
and ``scripts/eco_source.py 1.1`` builds them with the patched RTL in ``build/eco/1.1/src``.
The cases are generated again from the patched model, and each run names the folder of its
case files with ``+cases=``. Only ``apb.hex``, ``errors.hex`` and ``workload.hex`` differ from
release 1.0's.

The testbench's ``ERRCOUNT`` model saturates, and every ``ID`` read expects revision 0x02. The
new checks are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks added in release 1.1
   * - ``apb``
     - a write of 0xFFFF_FFFF holds through an error, a carry into bit 31, a load of
       0xFFFF_FFFD counted across the limit by rejected operations of all four opcodes while
       ``OPCOUNT`` goes on counting, a load while saturated counting on from the written
       value, a second saturation, and counting from 0 after a gclk reset taken at the limit
   * - ``errors``
     - a load of 0xFFFF_FFFD counted across the limit by rejected and good operations, two
       saturated reads, saturation again from 0xFFFF_FFFE, a load of 0x100 counted to 0x101,
       and two ``ID`` reads
   * - ``workload``
     - ``ID`` under traffic at its new value

The results below are from ``signoff run signoff/tubeworm_mma_eco.toml`` with the groups
named. Release 1.0 RTL was judged by a scratch configuration with the same limits, on a copy
that has the testbench patch and not the RTL patch.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 RTL
     - Release 1.0 RTL with the release 1.1 testbench
   * - bench
     - 11 of 11 runs pass
     - ``workload``, ``apb`` and ``errors`` fail on ``ID`` (0x5457_0104), and ``apb`` and
       ``errors`` also on ``ERRCOUNT`` reads past the limit, which wrap to 0. The other eight
       runs pass
   * - coverage
     - 100% of lines (584) and of branches (190)
     - not run
   * - mutants, all modules
     - 28 of 30 caught (bar 26); 26 of 30 before the tests for the further draws
     - not run
   * - mutants, control logic
     - 18 of 20 caught (bar 14)
     - not run

The default draw placed no mutant in the new logic, and its survivors are among those of
release 1.0 listed above. Draws 2 and 4 each placed one mutant in the enable of the
``ERRCOUNT`` clock gate (``mc_error`` and ``g_rst`` stuck at 0), and both were caught. Nine mutants of the new logic were therefore made by hand and run
with the testbench: ``errcount_full`` stuck at 0 and at 1, its inversion in the clock gate's
enable dropped, bit 0 and bit 31 inverted at the input of ``&errcount``, the error term of the
enable stuck at 0, the enable stuck at 1, and ``ID_VALUE`` bits 8 and 9 inverted. Every one
fails at least ``apb`` and ``errors``. Gate-level simulation and the layout checks of release
1.1 have not yet been run with this testbench.

Further mutant draws
~~~~~~~~~~~~~~~~~~~~

The mutant check was also run with seeds 2 to 5. Every draw passed its bars, and together they
left 20 survivors. Each survivor was judged against the ports and registers of the interface
specification and given one of three classes: (a) a port or register shows the change and a
test can catch it, (b) no port shows it, (c) undecided. Three are of class (a), and the checks
below now catch them. The other 17 are of class (b), and none is undecided. Three of class (b)
only delay an operation, which the specification allows because it gives minimum delays and no
maximum.

.. list-table::
   :header-rows: 1

   * - Run
     - Check added for the further draws
   * - ``errors``
     - an ``MMA``, three rejected operations and a ``STORED`` of the ``MMA``'s tile, with the
       ``MMA`` at eight successive places in the operation count; the ``STORED``'s 32 words are
       read back, last word first, as soon as it completes
   * - ``workload``
     - an ``MMA`` followed by 11 rejected operations, with a gclk reset 64 and then 70 cycles
       after the last issue, while the rejections complete; ``mc_tag`` and ``mc_error`` must
       stay 0 whenever ``mc_valid`` is 0
   * - ``errors``
     - 40 ``STATUS`` reads, each with one rejected operation offered 0 to 39 gclk cycles after
       the read starts; a read that counts a queued operation must show busy, and at least one
       read must see the operation queued

The delays of 64 and 70 cycles lie inside the window of 62 to 72 cycles in which the gclk reset
meets the rejected completions. They must be checked again if the latency of an ``MMA``
changes.

.. list-table::
   :header-rows: 1

   * - Seed
     - Mutant
     - Change
     - Class
     - Test that catches it, or reason for none
   * - 2
     - 10
     - ``tw_issue.sv`` line 116, ``write_ptr[0]`` stuck at 0 in the clock gate enable of queue
       entry 2
     - b
     - The write pointer counts 0, 1, 2 and never holds 3, the only value that the change
       decodes differently.
   * - 2
     - 17
     - ``tw_completion.sv`` line 71, bit 2 of the index at the ``MMA`` tap stuck at 1 in the
       done term of one entry from 4 to 7
     - a
     - ``errors``, ``STORED`` read back as it completes. The ``MMA`` four entries earlier
       completes the ``STORED`` before its words are written.
   * - 2
     - 23
     - ``mma_partition.sv`` line 37, reset of partition 2 held inactive
     - b
     - As in release 1.0. The pipeline empties within the internal reset, and its last writes
       land in a tile or row of a dropped operation.
   * - 2
     - 90
     - ``mma_register_banks.sv`` line 23, read enable of rows 0 to 63 of partition 0 stuck at 1
     - b
     - The collector takes the read data only in the cycle after a fetch, and the extra reads
       are never selected.
   * - 2
     - 94
     - ``tw_sequencer.sv`` line 413, ``drain_dispatch`` stuck at 1 in the update of
       ``slot_issued``
     - b
     - Delay only. With both drain slots full, the older one loses its issued flag, and an
       ``MMA`` on its tile may then wait until that ``STORED`` has written its last word. Its
       reads are never repeated, because the 12 drain credits keep the second ``STORED`` from
       finishing its reads before the first has written every word.
   * - 2
     - 109
     - ``mma_lane.sv`` line 23, ``l4_valid`` loaded with 1 in place of ``l3_valid`` outside
       reset
     - b
     - The tile entry written last is written again in every cycle with the value it holds.
       After a gclk reset the extra write goes to a tile of a dropped operation.
   * - 3
     - 12
     - ``tw_completion.sv`` line 65, ``line_mma[5]`` stuck at 0 in ``load_written``
     - b
     - An ``MMA`` completes four cycles early. Its tile is seen only through a ``STORED``,
       which the tile interlock holds back, and a gclk reset taken at the completion reaches
       the lanes after the last accumulator write.
   * - 3
     - 26
     - ``mma_register_banks.sv`` line 23, ``fetch_row[6]`` stuck at 0 in the read enable of
       rows 0 to 63 of partition 1
     - b
     - Rows 0 to 63 are also read on fetches of rows 64 to 127, and that read is not selected.
   * - 3
     - 100
     - ``tw_completion.sv`` line 94, ``mc_error`` without its reset
     - a
     - ``workload``, gclk reset while rejections complete. ``mc_error`` stays 1 for one cycle
       with ``mc_valid`` at 0.
   * - 3
     - 101
     - ``tw_drain.sv`` line 88, last flag of drain slot 9 stuck at 0
     - b
     - The 32 words of every ``STORED`` take the 12 drain slots in turn, counted from slot 0 at
       the gclk reset, so the last word always falls in slot 7, 3 or 11.
   * - 3
     - 110
     - ``tw_drain.sv`` line 116, the term of one slot in ``head_last`` stuck at 0
     - b
     - The same reason. The slot is not 3, 7 or 11, because every third ``STORED`` would then
       never complete.
   * - 4
     - 90
     - ``tw_sequencer.sv`` line 283, ``cur_remaining == 7`` inverted in ``release_timer``
     - b
     - Delay only. The first drain read of a tile waits until six cycles after the last step
       of the ``MMA`` on it, and the workload still measures 32.00 MACs per cycle.
   * - 4
     - 95
     - ``tw_sequencer.sv`` line 245, ``cur_remaining >= 8`` stuck at 1 in ``cur_holding``
     - b
     - Delay only. The same hold lasts to the end of the ``MMA``, one or two cycles longer.
   * - 4
     - 100, 108
     - ``mma_tile.sv`` line 23, ``write`` stuck at 1 in the enable of tile entry 0 (partition 0
       lane 2, partition 1 lane 0)
     - b
     - As in release 1.0. The entry reloads the value it holds, and after a gclk reset it takes
       one write of a dropped operation.
   * - 5
     - 16
     - ``tw_cmd_pipe.sv`` line 52, valid stages of the command pipe of partition 1 without
       reset
     - b
     - The stages empty within three cycles, and the one command that still reaches the
       partition belongs to a dropped operation.
   * - 5
     - 28
     - ``tw_regfile_64x64.sv`` line 11, write clock of one register bank inverted
     - b
     - A row is written half a cycle earlier with the same data. The ordering rules keep
       every fetch of a row in another cycle than a write of it.
   * - 5
     - 29
     - ``tubeworm_mma.sv`` line 115, ``queued != 0`` stuck at 0 in the ``STATUS`` busy bit
     - a
     - ``errors``, ``STATUS`` with an operation offered. The read that sees the operation
       queued gives 0x310.
   * - 5
     - 97
     - ``mma_tile.sv`` line 23, ``write`` stuck at 1 in the enable of tile entry 12 (partition
       3 lane 0)
     - b
     - As for seed 4, mutant 100.
   * - 5
     - 104
     - ``tw_drain.sv`` line 98, ``arrive`` stuck at 1 in the data gate enable of drain slot 10
     - b
     - The slot loads early only while it waits for its own data, which then overwrites it.
       Its earlier data has moved on by then, because the 12 credits never let the fill
       pointer come round to a slot that is still full.

Run again with these checks, the draws of seeds 2, 3 and 5 each catch 28 of 30 mutants over all
modules (bar 26) and 17, 18 and 18 of 20 in control logic (bar 14). Each catches its survivor of
class (a), and no mutant caught before has survived. Seed 4 has no survivor of class (a) and
was not run again.

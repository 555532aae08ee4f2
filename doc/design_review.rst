Design review
=============

The implementation plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was worked through as a concrete case and fixed in
the plan or the interface specification. Findings R1 to R10 come from the first review and S1 to
S5 from a second reading of the plan. The last column names the test or run that covers each
finding, and the status of that test is kept in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``LOADA`` of four words into row R followed at once by an ``MMA`` reading row R. Word 3 lands in partition 3 after the ``MMA``'s first row fetch, so D rows 2 and 3 use the old A.
     - serious
     - The first B-address of an ``MMA`` comes at least three cycles after the last B-address of a preceding ``LOADA``, so that its row fetch, sent two cycles ahead, reads the written rows.
     - bench run ``loada_mma`` (rows preloaded with other values, ``k_blocks`` 1 and 2)
   * - R2
     - ``STORED`` under a running ``MMA`` with D in the same bank phase as B. The broadcast wins the bank every cycle and the drain has no buffer, so words are overwritten.
     - serious
     - The drain ranks above the LSU and writes through a FIFO; result reads are issued against FIFO credits; ``STORED`` completes on its last write.
     - bench run ``drain_phases`` (all eight phases, with and without an LSU stream)
   * - R3
     - ``MMA`` reading words 0x000 to 0x0FF, then ``STORED`` to 0x080. The drain writes before the broadcast reads, so the ``MMA`` multiplies FP32 results as BF16.
     - serious
     - A ``STORED`` waits until the broadcast has sent the last B-address inside its destination.
     - bench run ``ordering``
   * - R4
     - A register with a synchronous reset behind a clock gate enabled only by its function keeps stale queue pointers and tile-busy bits through a ``grst_n`` pulse.
     - serious
     - A gated register that has a reset gets the reset ORed into its gate enable.
     - bench run ``greset``; gate-level runs from random starts; the four-state reset simulation
   * - R5
     - An APB write to a gclk register during ``grst_n`` alone is accepted and replayed after the reset; a ``prst_n`` pulse pushes reset values into gclk mid-``MMA``.
     - serious
     - Each domain sees the other's reset through a synchronizer; gclk-side accesses during a gclk reset end with PSLVERR and no effect; both handshake ends are held in reset while either domain is; ``CTRL`` is copied again after each reset.
     - bench run ``apb``
   * - R6
     - ``MMA`` t0, ``MMA`` t1, ``STORED`` t0, ``MMA`` t0 at ``k_blocks`` 1. With the tile released only when the ``STORED`` ends, the block loses about 10 cycles in 74 (27.7 MACs per cycle).
     - serious
     - The tile is released by column group, counted against the drain's reads.
     - bench run ``workload`` (``FIGURE macs_per_cycle`` at least 32)
   * - R7
     - Partitions of 92 x 92 um with a 12 to 14 um spine exceed a 195 um outline, and a 14 um arm breaks the 12 um channel limit.
     - serious
     - Arms are exactly 12 um; partitions are about 96 x 88 um; the outline is derived from the stack at the first synthesis.
     - floorplan check of channel widths, outline ratio and partition placement
   * - R8
     - The cell allowance was read as a 1.5 times margin on the estimate, while the locked figure is twice the estimate and the size check adds 1.5 times that.
     - minor
     - The wording is exact and ``LANES`` is chosen against the 25,000-cell estimate.
     - first synthesis, ``logic_cells`` per level against the estimate and the limit
   * - R9
     - Four register-bank macros (28 um tall, pins on one edge) do not fit upright on one partition edge, and a second column's pins would face the first column's back.
     - minor
     - Two face-to-face pairs (MY and R0 around an 8 um channel) at the outer edge.
     - partition floorplan check (orientations, keep-outs) and global-route overflow
   * - R10
     - With ``LANES`` = 3 a fragment still carries four columns, so B and D column numbering disagree.
     - minor
     - A fragment carries ``LANES`` used columns and a pad; column ``LANES`` x g + j in both B and D.
     - reference model; a bench run if ``LANES`` = 3 is chosen
   * - S1
     - A ``STORED`` of tile 0 to words 0 to 31, then an ``MMA`` on tile 1 or a ``LOADA`` whose source starts at word 0. No interlock applies and the broadcast has first claim, so the later operation reads words that the drain has not written yet.
     - serious
     - An ``MMA`` or ``LOADA`` whose source overlaps the destination of an earlier ``STORED`` starts once that ``STORED`` has written its last word.
     - bench run ``ordering``
   * - S2
     - A ``grst_n`` pulse of 4 gclk cycles falls between two pclk edges, so the APB block neither resets its handshake end nor copies ``CTRL`` again, and the gclk side runs with reset values.
     - serious
     - The internal gclk reset is stretched to 32 gclk cycles (four pclk periods) after the synchronized ``grst_n`` rises.
     - bench run ``greset`` (short pulse after a ``CTRL`` write, read back through ``STATUS``)
   * - S3
     - After a ``prst_n`` pulse alone the APB register returns to its reset value while the gclk copy keeps the old one, because ``CTRL`` was copied again only after a gclk reset.
     - serious
     - ``CTRL`` is copied to gclk after either domain leaves reset.
     - bench run ``apb`` (``prst_n`` alone, ``STATUS`` read back)
   * - S4
     - Alternating tiles with a ``STORED`` after each ``MMA`` at ``k_blocks`` 1. With the drain starting after the ``MMA``'s last accumulator write, the next ``MMA`` on that tile waits two cycles for the last group (31.0 MACs per cycle), and with four credits and a five-cycle credit loop the drain runs at 25.6.
     - serious
     - The drain reads group g five cycles after the ``MMA``'s last step of group g, so it starts 24 cycles earlier; the FIFO holds 12 words, which covers the eight-cycle credit loop and bank conflicts.
     - bench run ``workload`` (``FIGURE macs_per_cycle`` at least 32)
   * - S5
     - The top's IR check is given no current for the partitions, whose cells and register-bank macros draw most of the power, so both levels can pass while the real drop at a partition exceeds 3%.
     - serious
     - The top's drop analysis takes each partition's power from its own sign-off run, its macros included, as a load at its M5 pins, and the project's IR sum fails if that figure is missing.
     - top IR check of run T28 and the IR sum of runs P17 and T28

Release 1.0 findings
--------------------

Findings E1 to E6 come from a review of release 1.0 after its sign-off. None of them is a
functional fault. Each is listed with its state and the run or test that answers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Finding
     - Severity
     - State
     - Answered by
   * - E1
     - Neither level holds spare cells, so a change after tape-out has no metal-only route and needs new base layers.
     - minor
     - Open. Spare cells change the placement of both levels and belong to a new layout, not to the ECO of release 1.1.
     - none yet
   * - E2
     - The top holds 2,641 hold buffers in 24,046 cells (11%), 1,038 of them inserted right after the clock tree, and its hold margin at FF is 0.06 ps on a register whose clock the post-route step delays.
     - minor
     - Recorded, no fix. The launch and capture pairs of the hold buffers and the clock arrival difference on each are tabled by ``scripts/hold_buffer_pairs.tcl``.
     - runs record ``r10-hold-buffer-pairs`` (clock-tree, global-route and routed databases of run T29)
   * - E3
     - A full rebuild takes about seven hours at 14 threads. Detailed routing starts at 12,000 to 15,000 violations on each level and takes 1 h 24 min (partition) and 2 h 6 min (top).
     - minor
     - Listed. A change after sign-off is carried by an ECO on the routed top, which routes only the changed nets. On a trial top database its router still took 41 minutes for 131 nets, because each pass covers the whole die, so holding the router to the changed region is open.
     - runs record ``r11-eco-trial``
   * - E4
     - The GDS bytes change on every finish call, so a hand-off cannot show by checksum that a level is unchanged.
     - minor
     - Fixed. ``scripts/gds_stable.py`` zeroes the library and structure dates after every stream, as KLayout writes them with timestamps off.
     - ``scripts/check_gds_repeat.sh`` on each level (two streams from one database, equal bytes)
   * - E5
     - 84% of the workload power is the macros' (from their Liberty views). The logic draws about 31 mW, and the partition's clock network 1.85 of its 5.4 mW.
     - minor
     - Listed for a later power job. The macro figures rest on typical-only views and are estimates.
     - sign-off power of runs P17 and T28
   * - E6
     - A rebuild of commit ``8b59bf2`` on another machine at 14 threads repeated the partition's figures exactly, but the top's detailed route went 15,362, 2,912, 2,033, 207, 57, 47, 12, 7, 7 and 0 violations in 3 h 8 min against run T27's 15,367, 2,579, 1,771, 142, 41, 17, 4, 4 and 0 in 2 h 6 min, and its sign-off passed with setup +0.2 ps at SS against T28's +18.0 ps.
     - minor
     - Fixed in release 1.0.2. The pass-through fences took their members in the order of ``lsort`` on OpenROAD object handles, whose text holds heap addresses, and detailed placement legalizes a region in that order, so 18 pass-through cells landed on other sites from one run to the next. The members are now sorted by instance name, and two runs of the top's floorplan and placement wrote the same databases byte for byte (runs T33b and T33). The later stages have not been run twice. The README's release 1.0 table gives the range of the runs. A rebuild can also fail: in run T29 the repair stage ended at 7,633 routing violations around the spine centre, after a full reroute, so a release 1.0 database has to be taken from a rebuild that passes sign-off. That failure's cause was found on run T31 and mended in release 1.0.1: after the router stopped on a pin without access point (DRT-1231), the stage called it again in the same OpenROAD session, which began with the stopped route's markers and never cleared them. The step now runs again in a new session (run T32).
     - runs records ``r10-rebuild`` (two floorplan runs and placements of one top), ``r12-release-1.0.1`` and ``r13-top-repeat``

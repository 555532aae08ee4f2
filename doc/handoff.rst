Hand-off note
=============

Tubeworm-MMA is handed to chip integration as two hardened levels: ``mma_partition``, placed
four times, and the top ``tubeworm_mma``, whose GDS has the partition merged in. ``make
handoff`` builds both levels and writes their views into ``build/handoff/LEVEL/``, and the
``views.txt`` beside them gives each file's view, corner or mode, commit and run.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``LEVEL.gds``
     - layout; the top's holds the partition and the SRAM abstracts' layers
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing at SS, TT and FF, each written in an OpenROAD session of its own from constraints without ``set_driving_cell``
   * - ``LEVEL.v``
     - final netlist
   * - ``LEVEL.spef``
     - parasitics; the platform has one extraction rule set, so there is one extraction corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, resolved on the final layout with propagated clocks; port delays count from the register nearest the mean clock arrival (``-reference_pin``)

Every view is read back once before the target ends: the Liberty, netlist, SPEF and SDC
files in OpenSTA (each mode's constraints must give clocks and timed paths) and the GDS in
KLayout. The top cell and, in the top, the partition must hold shapes, and the top must place
the partition four times and the ``fakeram_256x64`` sixteen times, and the partition its four
``fakeregfile_64x64``. The memory cells stay empty, because the kit gives them no layout. In
each mode the worst setup slack of every output port, timed with the hand-off netlist, SPEF
and SDC at TT, must be within 10 ps of the level's sign-off run at its typical corner, so the
level must be signed off first. A view that is missing, empty or unreadable fails the
target.

Note that OpenSTA disables the rising clock arc of an ASAP7 clock gate whose SE pin is held at
1, because the gate's conditional arc for that state has a falling edge only. Under the shift
constraints as written, with the case analysis on ``scan_en``, no register behind a clock gate
launches and no output port is timed. To time shift mode in OpenSTA, hold the SE pins of the
scan flops (``SDFH*``) at 1 in place of ``scan_en``, which selects the same data paths. The
read-back does this, and so does the session that writes the shift constraints while it picks
the reference registers, so that they are chosen among every register, as in sign-off. For release 1.0 the target was run in the clean clone that had built runs P17 and T28, on
commit ``e58bc05``, and took 15 minutes with the levels already built. Its SDC files count the
port delays from the clock ports, and its read-back did not yet compare slacks. Every view was
read back:

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist with each mode's constraints
     - GDS
   * - ``mma_partition``
     - 32,961 instances, 1 clock
     - 102.816 x 95.040 um, 144 cells
   * - ``tubeworm_mma``
     - 24,066 instances, 3 clocks
     - 323.632 x 208.080 um, 192 cells

The instance counts include the macros. The release runs of ``signoff`` were made on the
hand-off files. ORFS writes the GDS again whenever its finish target is called, and KLayout
stamps the library and each structure with the time of writing, so release 1.0's hand-off GDS
differs in bytes from the one that its sign-off run judged, while the netlists are identical.
From release 1.0.1 on, the finish targets zero those dates (``scripts/gds_stable.py``), so a GDS
written again from one database has the same bytes, and each hand-off folder carries a
``SHA256SUMS`` list. ``scripts/check_gds_repeat.sh`` streams a level twice and compares the
bytes.

Release 1.0.1's hand-off was built by ``make handoff`` in the build folder of the sign-off
run of runs P20 and T32, on commit ``1a7d9e6``, and took 19 minutes with the levels already
built. Its shift constraints were then written again by ``scripts/handoff.sh`` on commit
``dc13ea9``, in the same folder and on the same views, with the reference registers picked
among every register (6 minutes). Every view was read back:

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist with each mode's constraints
     - GDS
     - Output ports against sign-off at TT, functional
     - Output ports against sign-off at TT, shift
   * - ``mma_partition``
     - 32,961 instances, 1 clock
     - 102.816 x 95.040 um, 144 cells
     - 36, widest difference 0.8 ps (``res_data[0]``)
     - 36, widest difference 0.8 ps (``res_data[27]``)
   * - ``tubeworm_mma``
     - 23,618 instances, 3 clocks
     - 323.632 x 208.080 um, 201 cells
     - 454, widest difference 2.9 ps (``lsu_rsp_rdata[102]``)
     - 454, widest difference 2.9 ps (``scan_out[16]``)

The shift constraints written before ``dc13ea9`` counted the top's gclk scan ports from a
register 12.2 ps from sign-off's (``scan_out[6]``), which the read-back fails, and the
partition's from one 6.8 ps away.

Release 1.1
-----------

Release 1.1 is an ECO on release 1.0's top that has not been built. At commit ``286f059``,
``make handoff-eco`` writes its hand-off into ``build/handoff/1.1/LEVEL/``, with release 1.0's
partition and the ECO's top.

Macro placement
---------------

The sixteen ``fakeram_256x64`` stand in the middle column, two per logical bank, and the four
partitions at the corners. Inside the partition, the four ``fakeregfile_64x64`` form two
face-to-face pairs on its outer side. The table comes from the final databases of runs T28
(top) and P17 (partition). The flow places every macro at a fixed location by script, so any
run with the same partition size gives the same table.

.. include:: handoff_macros.rst

.. image:: images/tubeworm_mma_routed.png
   :width: 480

The picture is the signed-off top of run T32 (release 1.0.1), drawn from its final database by
``flow/tubeworm_mma/image.tcl`` and ``image.py``.

.. image:: images/mma_partition_routed.png
   :alt: routed partition, with the four register banks in two face-to-face pairs on the west side

The partition's picture is drawn the same way from the final database of run P17.

Broadcast latency
-----------------

The latency is counted in gclk cycles from the B-address register in the sequencer to the
operand input register of a partition. ``make check-latency`` runs a probe testbench on the
RTL, with the SRAMs' behavioural models, that sends ``LOADA`` and ``MMA`` traffic through every
bank with LSU requests at the broadcast's banks, and records the latency of each fragment.
Run on the RTL of release 1.0.1 (commit ``4d63b0a``), it gave 4 cycles for every fragment,
against the limit of 4:

.. list-table::
   :header-rows: 1

   * - Bank
     - Partition 0
     - Partition 1
     - Partition 2
     - Partition 3
   * - 0 to 7
     - 4
     - 4
     - 4
     - 4

It measured 104 B-addresses, 12 or 13 fragments for each pair of bank and partition, with
12 cycles in which an LSU request met a bank that the broadcast held.

What the figures rest on
------------------------

The macro locations are exact. The latency is a cycle count of the RTL and holds for any
netlist that meets timing. Timing views of both levels rest on the SRAMs' and register files'
typical-only views, derated by 10% at SS and FF, so every figure that depends on them is an
estimate. The closure state of each level is given in the README.

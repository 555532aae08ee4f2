Interface specification
=======================

Tubeworm-MMA is the BF16 matrix path of one GPU shader core. The warp scheduler issues
decoded matrix operations on the ``mi_`` link, and the block reports one completion for each on
the ``mc_`` port, in issue order. B fragments are read from a 32 KB shared memory and broadcast to
four partitions. Partition m holds row m of the A operand in its register banks and accumulates
row m of the result D in FP32. The LSU reads and writes the shared memory through its own port,
registers are reached over APB, and a 256-bit pass-through bus of a neighbouring unit crosses
the block on its own clock.

This document gives what is seen at the ports and registers of ``tubeworm_mma``. The
parameter ``LANES`` is 4 in this design. Where a rule depends on it, the general form is given.
The RTL that implements it is that of release 1.0.1 (commit ``4d63b0a``), with an outline of
323.632 x 208.08 um (1.555:1).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``gclk``
     - in
     - main clock, 1.25 ns (800 MHz)
   * - ``grst_n``
     - in
     - gclk domain reset, active low
   * - ``fclk``
     - in
     - pass-through clock, 1.0 ns
   * - ``frst_n``
     - in
     - fclk domain reset, active low
   * - ``pclk``
     - in
     - APB clock, 10 ns
   * - ``prst_n``
     - in
     - pclk domain reset, active low

The three clocks are mutually asynchronous. Each reset is sampled by a two-stage synchronizer
clocked by its own domain, so the domain's clock must run for the reset to act, and a reset
must be held low for at least three cycles of its own clock. All flops reset synchronously.

Matrix issue and completion
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``mi_valid``
     - in
     - 1
     - an operation is offered
   * - ``mi_ready``
     - out
     - 1
     - registered; the operation is accepted at a rising edge where both are 1
   * - ``mi_opcode``
     - in
     - 2
     - 0 ``LOADA``, 1 ``MMA``, 2 ``STORED``, 3 undefined
   * - ``mi_tag``
     - in
     - 8
     - returned with the completion
   * - ``mi_tile``
     - in
     - 1
     - accumulator tile (``MMA``, ``STORED``)
   * - ``mi_accumulate``
     - in
     - 1
     - ``MMA`` only: 1 adds to the tile, 0 overwrites it
   * - ``mi_addr``
     - in
     - 11
     - shared memory word address: B source (``LOADA``, ``MMA``) or D destination (``STORED``)
   * - ``mi_row``
     - in
     - 7
     - first register bank row (``LOADA``, ``MMA``)
   * - ``mi_count``
     - in
     - 10
     - ``LOADA``: number of words; ``MMA``: ``k_blocks``
   * - ``mc_valid``
     - out
     - 1
     - one cycle for each completion
   * - ``mc_tag``
     - out
     - 8
     - the tag of the completed operation
   * - ``mc_error``
     - out
     - 1
     - the operation was rejected and changed nothing

The issue queue holds four operations. At most 12 operations are accepted and not yet
completed, four queued and eight started. ``mi_ready`` is 1 while the queue has a free entry,
the gclk domain is out of reset, the control values have arrived from the APB block since the
last gclk reset, and ``CTRL.ISSUE_EN`` is 1. An offer may be withdrawn or changed before it is
accepted. Fields that an operation does not use are ignored. ``mc_tag`` and ``mc_error`` are 0
while ``mc_valid`` is 0.

Operations
----------

The shared memory holds 2048 words of 128 bits. Each partition's register bank holds 128 rows
of 128 bits. A row or word holds eight BF16 values, element i in bits ``16i+15:16i``.

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect
     - Rejected when
   * - ``LOADA``
     - word ``addr + j`` is written to row ``row + j/4`` of partition ``j mod 4``, for j = 0 to ``count`` - 1
     - ``count`` = 0, ``addr + count`` > 2048, or ``row + (count-1)/4`` > 127
   * - ``MMA``
     - D(tile) = A x B, or D(tile) += A x B, with K = 8 x ``count``
     - ``count`` = 0, ``addr + 32 x count`` > 2048, or ``row + count`` > 128
   * - ``STORED``
     - column n of D(tile) is written to word ``addr + n``, for n = 0 to N - 1
     - ``addr + N`` > 2048
   * - opcode 3
     - none
     - always

N = 8 x ``LANES`` = 32. A rejected operation completes with ``mc_error`` set, in its place in
the completion order, and changes nothing. Divisions are integer divisions.

``MMA`` operands. Partition m is row m of A and D (M = 4). K is split into ``k_blocks`` blocks
of eight, and block b of partition m's A row is register bank row ``row + b``, so A[m][8b + i]
is element i of that row. For each block b, each pair p (0 to 3) and each column group g (0 to
7), the B fragment is the word at ``addr + 32b + 8p + g``. With k = 8b + 2p, its bits
``32j+15:32j`` hold B[k][n] and bits ``32j+31:32j+16`` hold B[k+1][n] for column
n = ``LANES`` x g + j, j = 0 to ``LANES`` - 1. With ``LANES`` = 3, bits 127:96 of each fragment
are ignored.

``MMA`` arithmetic. For each entry, pairs are taken in the order of k:

    s = round( A[m][k] x B[k][n] + A[m][k+1] x B[k+1][n] )

    D[m][n] = round( D[m][n] + s )

Both products are exact and their sum is rounded once. The first pair of an ``MMA`` with
``mi_accumulate`` = 0 sets D[m][n] = s. Every rounding is to a 24-bit significand with an
unbounded exponent range, to nearest with ties to even. BF16 inputs with a zero exponent field
are taken as zeros of their sign. A rounded result whose magnitude is below 2^-126 is replaced
by a zero of its sign. For example, an exact sum of 2^-126 - 2^-150 needs no rounding at 24 bits,
lies below 2^-126 and is flushed, although the FP32 subnormal grid would round it up to 2^-126. A rounded result beyond the FP32
range is an infinity of its sign. An invalid operation (0 x infinity, or infinities of opposite
sign added) or any NaN input gives the quiet NaN 0x7FC00000. An exact sum of zero is +0, unless
both addends are -0. Infinities otherwise follow IEEE 754.

``STORED`` layout. Word ``addr + n`` holds D[m][n] in bits ``32m+31:32m``. The tile keeps its
values. Tiles, register banks and the shared memory are not cleared by any reset, and their
contents are undefined until written.

Completion. ``LOADA`` completes when its last row is written, ``MMA`` when its last accumulator
write has been made, ``STORED`` when its last word is written to the shared memory, and a
rejected operation after every earlier operation has completed. Completions are in issue
order, at most one per cycle.

Ordering
--------

Operations act on the shared memory, the register banks and the tiles in issue order, as if
each were carried out whole before the next began. The sequencer keeps this with the
interlocks below. None of them changes a result; each can only delay an operation.

.. list-table::
   :header-rows: 1

   * - Later operation
     - Earlier operation
     - Rule
   * - ``MMA``
     - ``LOADA``
     - the first B-address of the ``MMA`` is sent at least three cycles after the last B-address of the ``LOADA``, so that its first row fetch reads the written rows
   * - ``STORED``
     - ``LOADA`` or ``MMA`` whose unread source overlaps the destination
     - the ``STORED`` starts once the broadcast has sent the last B-address inside its destination
   * - ``MMA`` or ``LOADA``
     - ``STORED`` whose destination overlaps the source
     - the later operation starts once the ``STORED`` has written its last word
   * - ``STORED``
     - ``MMA`` on the same tile
     - column group g is read at least five cycles after the ``MMA``'s last B-address of group g
   * - ``MMA``
     - ``STORED`` on the same tile
     - the B-address of group g of the first pair is sent only once the drain has read group g
   * - any
     - any
     - completions follow issue order

An ``MMA`` on one tile can therefore run while a ``STORED`` drains the other. A ``LOADA`` that
writes rows an earlier ``MMA`` reads does not disturb it, because every row fetch of the
``MMA`` is made before the ``LOADA``'s first write.

With the broadcast free of waits, an ``MMA`` takes 32 x ``k_blocks`` consecutive cycles, one
B fragment per cycle. Back-to-back ``MMA`` operations on alternating tiles, each followed by a
``STORED`` of its tile to a region that no ``MMA`` reads, then complete 32 x ``k_blocks``
cycles apart. That is 32 multiply-accumulates per cycle, or 2 per lane, counted as the MACs
of every ``MMA`` after the first over the cycles between the first and the last ``MMA``
completion.

Shared memory arbitration
-------------------------

Word a lies in bank ``a mod 8``, row ``a / 8``. Each bank makes one access per cycle. The
broadcast (``LOADA`` and ``MMA`` reads) has first claim, the drain (``STORED`` writes) second
and the LSU third. A loser waits for a later cycle and nothing is lost.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - broadcast, drain and LSU on one bank in one cycle
     - the broadcast reads; the drain and the LSU wait
   * - drain write and LSU write to one word
     - the order is free
   * - LSU write and an operation reading the word
     - the operation sees the new value if it was accepted on ``mi_`` no earlier than the cycle in which the write's response was given; otherwise the order is free
   * - LSU read and a ``STORED`` writing the word
     - the read sees the new value if it was accepted after the ``STORED``'s completion; otherwise the order is free
   * - two LSU requests to one word
     - in request order

LSU port
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``lsu_req_valid``
     - in
     - 1
     - a request is offered
   * - ``lsu_req_ready``
     - out
     - 1
     - registered; the request is accepted at a rising edge where both are 1
   * - ``lsu_req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``lsu_req_addr``
     - in
     - 11
     - word address
   * - ``lsu_req_wdata``
     - in
     - 128
     - write data, the whole word
   * - ``lsu_rsp_valid``
     - out
     - 1
     - one cycle for each response
   * - ``lsu_rsp_rdata``
     - out
     - 128
     - read data; zero in a write's response and while ``lsu_rsp_valid`` is 0

The port buffers two requests, and at most four requests are accepted and not yet answered,
counting the one whose response is on the port. Every request gets exactly one response, in
request order, no earlier than three cycles after its acceptance. No bound is promised on how
long a request waits for its bank behind the broadcast and the drain. A write's response is
given once the word is written. ``lsu_req_ready`` is 0 while the buffer is full, while the gclk
domain is in reset, until the control values have arrived after a gclk reset, and while
``CTRL.LSU_EN`` is 0. A request may be withdrawn or changed before it is accepted.

APB registers
-------------

The port is APB without ``pprot`` and ``pstrb``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[7:0]``, ``apb_pwdata[31:0]`` in, and ``apb_prdata[31:0]``, ``apb_pready``,
``apb_pslverr`` out. Address bits 1:0 are ignored. ``apb_prdata`` is 0 outside the last cycle
of a read.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - pclk
     - 0x5457_0104
     - bits 7:0 hold ``LANES``, bits 15:8 the revision (0x01), bits 31:16 read 0x5457
   * - 0x04
     - ``CTRL``
     - RW
     - pclk, copied to gclk
     - 0x0000_0003
     - bit 0 ``ISSUE_EN``, bit 1 ``LSU_EN``; other bits read 0
   * - 0x08
     - ``STATUS``
     - RO
     - gclk
     - 0x0000_0000 before the first copy
     - bit 0 busy (an operation is queued or not yet completed), bits 6:4 queued operations, bit 8 ``ISSUE_EN`` and bit 9 ``LSU_EN`` as the gclk copy holds them; other bits read 0
   * - 0x0C
     - ``OPCOUNT``
     - RO
     - gclk
     - 0
     - completions since the last gclk reset, modulo 2^32
   * - 0x10
     - ``ERRCOUNT``
     - RW
     - gclk
     - 0
     - completions with ``mc_error`` since the last gclk reset, modulo 2^32; a write loads the written value, from which counting goes on. An error that completes while a write takes effect is counted before or after the write, and the order is free.

Other offsets read 0 and complete with ``apb_pslverr``; a write to them has no effect. A write
to ``ID``, ``STATUS`` or ``OPCOUNT`` completes without ``apb_pslverr`` and has no effect.

Release 1.1, a change to these two registers prepared as an ECO and not built, reads
0x5457_0204 in ``ID`` and holds ``ERRCOUNT`` at 0xFFFF_FFFF instead of wrapping.

Access to ``ID`` and ``CTRL`` completes in the access phase's first cycle. A ``CTRL`` write
changes the pclk register at once and is then copied to gclk, which takes effect in gclk at
most 1 pclk and 4 gclk cycles after the access ends, or at most 6 pclk and 4 gclk cycles after
it when another handshake is under way. A write during a gclk reset takes effect with the copy
after the reset. Access to ``STATUS``, ``OPCOUNT`` and ``ERRCOUNT`` crosses to gclk by a
handshake and holds ``apb_pready`` at 0 for 4 to 14 pclk cycles. While the pclk side sees the
gclk domain in reset, such an access completes in its first cycle with ``apb_pslverr`` and has
no effect. An access whose handshake is cut by a gclk reset also ends with ``apb_pslverr``,
and a write then may or may not have taken effect.

Resets of one domain
--------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``grst_n`` alone
     - Queued and running operations are dropped without completion, buffered LSU requests without response. ``mi_ready`` and ``lsu_req_ready`` fall, ``mc_valid`` and ``lsu_rsp_valid`` are 0, counters clear. The internal reset lasts at least 32 gclk cycles after the synchronized ``grst_n`` rises, so the pclk side sees it while pclk runs. Memory words that a dropped operation or request was writing are undefined; all others keep their contents. After the reset the APB block copies ``CTRL`` to gclk again, and only then can ``mi_ready`` and ``lsu_req_ready`` rise. With pclk running and out of reset, ``CTRL`` is copied, and the readies can rise, at most 39 gclk and 3 pclk cycles after ``grst_n`` rises.
   * - ``prst_n`` alone
     - The APB registers take their reset values and the handshake ends on both sides are held in reset. Matrix and LSU traffic go on with the gclk copy of ``CTRL`` unchanged until pclk leaves reset. Then ``CTRL`` (now its reset value) is copied to gclk again. A transfer under way when ``prst_n`` falls may still end, with ``apb_pready`` and its read data, at any of the first three pclk edges after the fall. Transfers are taken from the third pclk edge after ``prst_n`` rises.
   * - ``frst_n`` alone
     - Both pass-through stages clear their valid bits but not their data registers. A transfer in stage 1 when the reset takes effect is dropped, and its data can still reach ``tfb_out_data``. ``tfb_in_valid`` is ignored and ``tfb_out_valid`` is 0 while fclk is in reset. ``tfb_in_valid`` is taken from the third fclk edge after ``frst_n`` rises.

The copy of ``CTRL`` to gclk is made after either domain leaves reset, once both handshake ends
are out of reset, and after every ``CTRL`` write.

Pass-through
------------

``tfb_in_valid`` and ``tfb_in_data[255:0]`` enter on the west edge. ``tfb_out_valid`` and
``tfb_out_data[255:0]`` leave on the east edge exactly two fclk cycles later, through two fclk
registers. The data registers load only with valid, so ``tfb_out_data`` holds the last valid
data while ``tfb_out_valid`` is 0.

Scan
----

``scan_en`` selects shift in every flop. ``scan_in[21:0]`` and ``scan_out[21:0]`` are the 22
chains: bits 4p to 4p+3 are the four chains of partition p, bits 16 to 19 the top's gclk chains,
bit 20 its fclk chain and bit 21 its pclk chain. In the ``shift`` mode ``scan_en`` is 1 and each
clock runs at 10 ns. Chains are made of SDFH flops, whose only output is inverted, so a chain
inverts each bit at every flop. In functional mode ``scan_en`` must be 0.

Latency
-------

A B fragment takes four gclk cycles from the B-address register at the top to a partition's
operand input register, whatever the bank. The broadcast is never stalled by another
requester, so this holds without exception.

Partition detailed route
========================

Run P4 routed the global route of run P3 in detail, with eight threads, and took it to GDS and
to its views. The router's first pass left 12,713 violations, 9,200 of them on M2 and M3
(end-of-line keep-out, shorts and spacing), and the count then fell to zero in seven
iterations. The run took 2 h 25 min, about three times the time the first pass suggested,
because each of the first five iterations took 18 to 31 minutes.

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 12713.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    eolKeepOut           0   4098      0    478      0    300      0     21
    Recheck             14   2150      0   1273      0    238      0     17
    Short                0    960     33    268     12    215      5     45
    ...
    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 15:08:53, elapsed time = 02:24:38

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations after it
     - 12,713
     - 2,211
     - 1,649
     - 89
     - 23
     - 20
     - 7
     - 0
   * - Minutes
     - 22
     - 31
     - 23
     - 18
     - 18
     - 6
     - 3
     - 13

Global route had put 48% of the M2 tracks and 43% of M3 in use, against 23% of M4 and 8% of
M5. Run P5, beside P4, tried to move the guides up by keeping half of M2 and 40% of M3 in
reserve. It ended global route with 141 of overflow (M2 36, M3 35, M4 39, M5 31) in the
collector's channel between the register-bank pairs, at x 18 to 25 um and y 67 to 79 um,
and failed there (``GRT-0116``). The setting was not kept. The last violations of P4 also
lay in the lanes and tiles, against the M4 rails of the grid, not in the channel.

The antenna check after routing found no violation. Fill added 37,031 filler and decap
cells (57% utilization with them counted as free). The figures of the routed and extracted
partition are those of its sign-off run.

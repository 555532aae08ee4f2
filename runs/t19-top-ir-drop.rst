T19: the top's static drop is twice its share
=============================================

The first sign-off run of the routed top (run T19, on the router's database before the repair
stage) measured a static drop of 4.45% on VDD and 5.16% on VSS, against the top's 2.0% share
of the 3% limit. The plan had estimated 1.6 to 1.9%.

.. code-block:: text

    FAIL  ir           0 of 2 items passed, 1404 s
            fail drop/VDD: 4.4486 % (at most 2), 31.1 mV at u_part1 (270.46, 157.536)
            fail drop/VSS: 5.1631 % (at most 2), 36.1 mV at u_part2 (52.98, 50.521)

Cause
-----

The worst point of each rail lies at the centre of a partition. The analysis draws each
partition's 29.13 mW from one node on each of its twenty M5 supply pins, in the partition's
middle row, about 2.1 mA a pin (the segment currents in ``ir/VDD.current.csv`` add up to that
at every pin). A pin is 0.12 um wide, or 3.9 ohm/um, and the top's M6 straps crossed it only
every 10.8 um, so the pin alone dropped about 15 mV between the injection node and the next
via. The partition's own analysis feeds these pins over their whole length and does not see
this part.

The rest is spread over the upper layers. Scaling the resistance of one layer at a time by
0.1 lowered the VDD drop (with the M6 change below already in) from 3.39% to 2.98% (M6),
2.81% (M7), 3.17% (M8) and 2.48% (M9). Scaling the V5 to V8 cuts instead gave only 3.14%.
Once the partitions were no longer worst, the worst cells sat at the north edge beside P1,
where the rails end 5.6 um from the last core M5 strap, because the strap in between falls
inside the partition's halo.

Fix
---

Each variant below rebuilt the grid with pdngen on T19's routed database and ran OpenROAD's
``analyze_power_grid`` with the same instance powers and the same bump lattice (one feed
point on every M9 strap of the bump's net under its 16 um pad). These are scratch analyses
outside the repository, not sign-off runs.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (%)
     - VSS (%)
   * - T19 as built
     - 4.45
     - 5.16
   * - M6 at 5.4 um over the partitions
     - 3.39
     -
   * - M6 at 2.7 um over the partitions
     - 2.63
     -
   * - M6 at 2.7 um over the partitions, M7 at 5.4 um, M8 and M9 2.0 um wide at 6.0 um
     - 1.76
     - 2.22
   * - the same, with core M5 at 2.7 um
     - 1.34
     - 1.63
   * - the same, without the M6 straps over the partitions
     - 3.42
     - 3.82
   * - the same, with M7 at 10.8 um
     - 1.75
     - 1.91
   * - M6 at 2.7 um over the partitions, core M5 at 2.7 um, M7 at 5.4 um, M8 and M9 1.6 um wide at 5.2 um
     - 1.35
     - 1.66

``flow/tubeworm_mma/pdn.tcl`` now builds the last grid. M8 and M9 keep the 1.6 um width that
has passed the DRC deck, at a pitch that gives nearly the same metal as 2.0 um straps. The
cost is routing tracks: about 14% of M5 in the core, 20% of M7 and 31% of M6 over the
partitions, where the pass-through needs about 17 um of M6 tracks in the north band. Run T20
is the first to be built with this grid. Its global route will show whether the tracks
suffice, and its sign-off run gives the drop.

Result
------

Run T20 was built with this grid from the floorplan on. Global route ended with no overflow
(M6 26.3% used, M7 6.2%), and detailed routing reached no violation after seven passes in
1 h 47 min with 13 threads, 497,598 um, against T19's 2 h 11 min. The drop of the router's
database, taken with ``signoff run --only ir`` in a configuration that points at it, is the
same as the scratch analysis gave:

.. code-block:: text

    PASS  ir           2 of 2 items passed, 397 s
    drop/VDD pass 1.3523 % (at most 2), 9.47 mV at u_part0 (53.172, 157.536)
    drop/VSS pass 1.6619 % (at most 2), 11.6 mV at u_part2 (52.98, 50.521)

With the partition's 0.62% and 0.58% (run P13) the sums are 1.97% and 2.24%, within 3%.
T20's sign-off run after the repair stage gave the same drop. The pass-through fared worse
than in T19r: 41 receiver inputs were over 320 ps of slew at SS, against 14, which
``runs/t20-top-post-route.rst`` takes up.

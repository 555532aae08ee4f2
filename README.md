# Tubeworm-MMA

Tubeworm-MMA is the BF16 matrix path of one GPU shader core. Decoded matrix operations
(`LOADA`, `MMA`, `STORED`) arrive over a valid/ready link. B fragments are read from a 32 KB
shared memory and broadcast to four identical partitions, each of which multiplies them by its
own row of A in four lanes of two-term BF16 dot products with FP32 accumulation. The block
sustains 32 multiply-accumulates per cycle at 800 MHz. It is built in ASAP7 with the new memory
release: sixteen `fakeram_256x64` macros form the shared memory, and each partition holds four
`fakeregfile_64x64` register banks. The partition `mma_partition` is hardened once and placed
four times under the top `tubeworm_mma`.

![Routed top level: four partitions at the corners, sixteen SRAMs in face-to-face pairs in the middle column, the spine across the centre and the pass-through fences in the north band](doc/images/tubeworm_mma_routed.png)

The design on `main` is release 1.0.2, which is not signed off. Its top (run T33) ends
`SIGNOFF FAIL` on one check, `slack`: hold at FF is -5.8 ps at one endpoint, the write enable
of an SRAM of bank 6, and every other check passes. The own flat timing check reads the same
path at -5.2 ps (see Release 1.0.2 below and `signoff/pending`). Release 1.0.1 (commit `8e3eb13`) is the signed-off release, and the table
and picture below are its figures.

Release 1.0.1 is signed off. One `make signoff` run of commit `1a7d9e6`
at 14 threads ends `SIGNOFF PASS` on `mma_partition` (run P20, 26 passed) and on
`tubeworm_mma` (run T32, 28 passed), and every own check passes on the same results. The run
resumed from the stage record of the build of runs P19 and T31. The top's routed database is
T31's, and its repair stage, post-route step and finish ran on commit `ea6b2ad`, whose repair
stage no longer calls the router a second time in one session (see Release 1.0.1 below). The
partition's repair stage ran again with those scripts and gave P19's views, netlist and GDS
byte for byte. The table gives release 1.0.1's figures. Release 1.0, its predecessor, was
signed off with runs P17 and T28.

| Target | Measured | Run |
|---|---|---|
| gclk 800 MHz, setup at SS with 5% OCV and 3% uncertainty | partition +7.1 ps; top +15.8 ps; flat across both levels +5.4 ps | P20 and T32 sign-off, flat timing |
| fclk 1.0 GHz, pclk 100 MHz | top +149.0 ps on fclk and +5.35 ns on pclk | T32 sign-off |
| hold 10 ps at FF | partition +0.8 ps; top +4.1 ps at FF (+4.0 ps at SS); flat +4.6 ps | P20 and T32 sign-off, flat timing |
| port budgets (560, 500, 500 and 4,000 ps) | both levels' budgets met | P20 and T32 sign-off |
| port-register skew | gclk 28.1 ps at SS against 62.5 at the top, 25.9 ps in the partition | P20 and T32 sign-off |
| modes `func` and `shift` | both levels: both modes met at SS, TT and FF | P20 and T32 sign-off |
| throughput 32 MACs per cycle | 32.00 (`bench_macs_per_cycle`) | sign-off bench, `workload` run |
| broadcast latency at most 4 gclk cycles | 4 cycles for every bank and partition (104 fragments) | probe testbench, `make check-latency` |
| pass-through: exactly two fclk stages | two on all 257 bits of the top's final netlist | `scripts/check_pass_through.py`, T32 |
| partitions 54% utilization, 1:1 to 1.4:1, M1 to M5 | 57.1% of the core after routing, 1.08:1, nothing above M5 | P20 sign-off |
| top routes to M7, M8 and M9 power | grid to M9; routed on M2 to M7 with no violation, 484,250 um | T32 sign-off |
| channels between partitions at most 12 um | spine arms 11.976 um | floorplan check, T32 |
| outline about 1.6:1 | 323.632 x 208.08 um, 1.555:1, fixed at RTL freeze | floorplan check, T32 |
| SLVT at most 28% | partition 0.4% (143 of 32,957 cells); top 0.7% (173 of 23,598) | floorplan checks, P20 and T32 |
| static IR drop within 3% per rail | partition VDD 0.62%, VSS 0.58% against its 1% share; top 1.35% and 1.66% against its 2%; sums 1.97% and 2.24% | P20 and T32 sign-off, IR sum |
| cells: 25,000 per partition, 16,000 top (estimates) | 32,957 per partition routed (29,646 logic cells at synthesis); 23,598 top standard cells routed (16,866 at synthesis) besides its 20 macros | P20 and T32 sign-off |
| no withdrawn 256x128 macro | no hit in the RTL, the platform copy, or any netlist, DEF or GDS of either level | `make check-withdrawn`, T32 |
| DRC and LVS | both levels clean (no class beyond the stock block's markers) | P20 and T32 sign-off |
| slew, capacitance and fanout | both levels met at every corner; clock-pin slew at TT 43.0 ps at the top against 60 | P20 and T32 sign-off |

The picture is drawn by `flow/tubeworm_mma/image.tcl` and `image.py` (KLayout) from the final
database of run T32.

Release 1.0.1 signed off with `signoff/pending` empty, which now lists release 1.0.2's hold miss. The thinnest margin is the partition's hold at FF, 0.8 ps, and at
the top the hold into the drain registers from the partitions' `res_data`, 4.0 ps. Every
timing, power and IR figure that involves the SRAMs or register files rests on their
typical-only views, derated by 10%, and is an estimate.

Release 1.0's runs were built a second time: a `make signoff` of commit `8b59bf2` (the same frozen layout files as
`e58bc05`) from a clean checkout on another machine of the same kind at 14 threads. It ended
`SIGNOFF PASS` on both levels. The partition repeated run P17 exactly (setup +7.1 ps, hold
+0.8 ps, 29.11 mW, the same detailed-route passes). The top did not: its detailed route went
15,362, 2,912, 2,033, 207, 57, 47, 12, 7, 7 and 0 violations in 3 h 8 min, against T27's 15,367,
2,579, 1,771, 142, 41, 17, 4, 4 and 0 in 2 h 6 min, and its cell area was 3,982.2 um2 against
3,889.4. The cause is in the top's floorplan: the pass-through fences take their
members in an order that follows heap addresses, and detailed placement legalizes them in
that order, so the top's layout differs a little from one run to the next on any machine
(runs record `r10-rebuild`). A third build on this machine (runs P18 and T29) repeated the
partition exactly again, but its top did not close: the repair stage ended at 7,633 routing
violations around the spine centre, so a rebuild of release 1.0 can fail as well as differ.
That failure was a fault of the repair stage, which release 1.0.1 mends (see below).
The figures that repeat exactly are the partition's and every function figure (bench,
coverage, mutants, broadcast latency, throughput). The top's timing, area and wire figures
repeat only within the range above, and each release is judged by its own sign-off run. From
release 1.0.2 on, the fences take their members in name order, and two runs of the top's
floorplan and placement wrote the same databases byte for byte (runs T33b and T33); the later
stages have not been run twice.

## Release 1.0

Release 1.0 is the design of commit `e58bc05`. Its sign-off is the `make signoff` run of runs
P17 and T28 (setup +7.1 and +18.0 ps, hold +0.8 and +0.06 ps, both levels `SIGNOFF PASS`),
recorded in `runs/p17-t27-make-signoff.rst`, and `signoff/pending` lists nothing for either
level. `make handoff` builds the hand-off views of both levels from it, as `doc/handoff.rst`
describes. The integration notes in `doc/integration.rst` give release 1.0.1's figures where
they were measured again, and name the run of each.

`signoff run --release` applies the release bars on the hand-off files of both levels:
`SIGNOFF PASS mma_partition: 27 passed` and `SIGNOFF PASS tubeworm_mma: 29 passed`, with the
check `record` comparing each level with `runs/signoff.csv` (runs P17 and T28, on commit
`cb4e653`).

Every timing, power and IR figure that involves the SRAMs or register files rests on their
typical-only views, derated by 10%, and is an estimate. The thinnest margin is the top's hold
at FF, 0.06 ps.

Release 1.0 has four faults, which release 1.0.1 mends. A pclk reset that cuts a read of
`STATUS`, `OPCOUNT` or `ERRCOUNT` can leave the register's value on `apb_prdata` for one cycle
in which no read ends. Its hand-off SDC counts every port budget from the clock port instead of
the register nearest the mean clock arrival, so a gclk output timed with it keeps about 100 ps
of the margin that sign-off gave. `make signoff` from an empty build folder fails its
pass-through check, because the LEF list was formed before the platform copy existed. The
top's legalization bound, `-max_displacement {1500 300}` in microns, is wider than the outline
and bounds nothing, against the 50 um that its comment states.

## Release 1.0.1

Release 1.0.1 is release 1.0 with those four faults mended, and with a fault of the repair
stage mended as described below. The APB read data is 0 while the pclk side is in reset (`rtl/top/tw_apb.sv`), the hand-off session
marks the tree as built before it reads the constraints (`flow/handoff.tcl`), the LEF list of
the pass-through check is formed at its step (`scripts/signoff.sh`), and the top's bound is
`{50 50}` um, which the floorplan check holds. Ports, registers, `ID` (0x5457_0104), the
partition's files and the outline are those of release 1.0. Three of the mends have a check
that fails on release 1.0 and passes on 1.0.1. The fourth would be shown by the pass-through
step of a `make signoff` from an empty build folder, and that has not run: the sign-off run
of release 1.0.1 resumed in a build folder that already held the platform copy.

The top's first layout (run T31) also showed a fault of the repair stage, which release 1.0
shares. When the router stopped on a pin without access point (DRT-1231), the stage called it
again in the same OpenROAD session, and that route began with the stopped one's 4,459
markers and ended with exactly as many. T29's failure has the same pattern. The step now
records the pin and runs again in a new session (`scripts/stage.py`), and the full reroute
has a session of its own (`flow/eco_reroute.tcl`). On T31's routed database the local route
then closed in eight passes (8,199, 837, 624, 45, 14, 3, 3 and 0), which is run T32. The
runs record `r12-release-1.0.1` gives the logs.

| Item | Result | Run or check |
|---|---|---|
| testbench run `preset`: reads cut by a three-cycle `prst_n` pulse at 24 gclk phases | passes on the RTL; on release 1.0's RTL 144 of 288 pulses leave the register's value on `apb_prdata` | `signoff run --only lock,design,bench`; `r12-release-1.0.1` |
| hand-off read-back against the sign-off run's output port slack at TT | partition: 36 ports, widest difference 0.8 ps; 218 ps (`res_data[0]`) on the SDC written as release 1.0's was, which fails | `scripts/handoff.sh`, `tests/faults/handoff.sh`, P19 |
| legalization bound of the top | -max_displacement 925 sites and 185 rows (50 um); largest move 36.8 um; the floorplan check fails the old setting | T31 placement, `tests/faults/check_top_floorplan.sh` |
| partition layout and sign-off | every figure of P17 (detailed route 12,438 to 0 in the same 8 passes, setup +7.1 ps, hold +0.8 ps, 29.11 mW); `SIGNOFF PASS mma_partition: 26 passed`, and with `--release` on its hand-off files `28 passed` | P19 |
| top layout | new layout on P19's views: placement within the 50 um bound (largest move 36.8 um); clock tree with 306 leaf buffers and 928 hold buffers; global route with no overflow, 550,590 um; detailed route 13,974 to 0 in 6 passes (1 h 30 min); the repair stage stopped at 4,459 violations that were the stale markers of a stopped route | T31 |
| top repair stage, post-route step, finish and sign-off | on T31's routed database: 186 changed cells, 1,327 nets routed 8,199 to 0 in a new session after one stop on DRT-1231 (55 min); post-route step with 7 changed cells, 45 nets routed in a new session after the same stop (38 min); `SIGNOFF PASS tubeworm_mma: 28 passed`, setup +15.8 ps, hold +4.0 ps, 194.1 mW | T32 |
| partition repair stage on the new scripts | views, netlist and GDS byte for byte those of P19 (the SPEF differs in its date line only); `SIGNOFF PASS mma_partition: 26 passed` | P20 |
| pass-through check from an empty build folder | not run; the pass-through step passed in a build folder that already held the platform copy | T32 |
| release bars | `signoff run --release` from the project root on the results of P20 and T32, with `lock` and `record` (against `runs/signoff.csv`): `SIGNOFF PASS mma_partition: 28 passed` and `SIGNOFF PASS tubeworm_mma: 30 passed` | P20, T32 |
| hand-off of both levels | `make handoff` on the results of P20 and T32; every view read back, output ports within 0.8 ps (partition, 36 ports) and 2.9 ps (top, 454 ports) of the sign-off runs at TT | P20, T32 |

## Release 1.0.2

Release 1.0.2 is release 1.0.1 with three flow changes. The RTL, the constraints and the
partition are release 1.0.1's. The top's pass-through fences take their members in instance
name order instead of the order of object handles, which followed heap addresses, so the top's
floorplan and placement now repeat (design review E6). The top's post-route step starts with
the pins that stopped the repair stage's router, instead of stopping on them again. The
hand-off session picks the reference registers of the shift constraints with every clock gate
passing the clock, as sign-off does, and the hand-off read-back compares shift-mode port slack
too. The runs record `r13-top-repeat` gives the logs.

| Item | Result | Run or check |
|---|---|---|
| top floorplan and placement twice from one netlist | every database of both stages equal byte for byte (release 1.0: different from the macro placement on) | T33b, T33 |
| top layout on P20's views | clock tree with 294 leaf buffers and 1,091 hold buffers; global route with no overflow, 557,020 um; detailed route 14,055 to 0 in 7 passes (1 h 53 min); repair stage 192 changed cells, one stop on DRT-1231, 1,529 nets routed 9,364 to 0 (42 min); post-route step 111 nets routed in one session, 807 to 0 (27 min) | T33 |
| top sign-off | `SIGNOFF FAIL tubeworm_mma: 27 passed; failed: slack`. Hold -5.8 ps at FF at `g_bank[6].u_bank/u_high/u_macro/we_in`, the only endpoint below 0; setup +21.4 ps at SS, hold +5.4 ps at SS, port skew 53.4 ps against 62.5, 194.3 mW, 3,909.2 um2, 489,042 um, DRC and LVS clean | T33 |
| partition sign-off | P20's layout signed off again in the same run: `SIGNOFF PASS` | P20 |
| own checks of the same run | 28 passed, 2 failed: the top's sign-off run and flat timing, which reads the same path at -5.2 ps at FF (setup +4.9 ps at SS); every other check passes | T33 |
| hand-off shift constraints | on the views of P20 and T32, output ports within 0.8 ps (partition, 36) and 2.9 ps (top, 454) of sign-off in shift mode, against 6.8 and 12.2 ps before; the shift case without reference pins fails | `scripts/handoff.sh` on commit `dc13ea9`, `tests/faults/handoff.sh` |

The hold miss is at an SRAM pin, whose check sign-off derates by 10% at FF because the macro
has a typical view only. The post-route step's own timing after its hold repair read +4.1 ps.
The hand-off in `build/handoff` is release 1.0.1's (runs P20 and T32); release 1.0.2 has no
hand-off yet.

## Release 1.1

Release 1.1 changes two APB registers, as the APB register section of `doc/interface.rst`
states: `ERRCOUNT` saturates at 0xFFFF_FFFF instead of wrapping (a write still loads it), and
`ID` bits 15:8 carry the layout revision, so `ID` reads 0x5457_0204 (0x5457_0104 in release
1.0). Ports, port timing, clocks, modes, the partition and the outline do not change. The
change is carried into release 1.0's routed top by a functional ECO that adds cells in free
sites and routes only their nets, as the plan's section on the release 1.1 ECO describes, and
the partition is release 1.0's, views and GDS included. `signoff/tubeworm_mma_eco.toml` judges
the result with the top's limits and a `[frozen]` table against release 1.0's final database.

Release 1.1 is not built. Its ECO has not been run on a release 1.0 database, because the
database of run T28 was in a build folder that no longer exists and the rebuild T29 did not
close. Its scripts, patches and configuration stay in `eco/`, `scripts/` and `signoff/`, outside
the build and CI, and run at commit `286f059`, where `make signoff` lays out release 1.0 and the
ECO on its top. What has run:

| Item | Result | Record |
|---|---|---|
| testbench of 1.1 on the 1.1 RTL | bench 16 of 16, coverage 100% of lines and branches, mutants 28 of 30 and 18 of 20 | `r11-bench` |
| new checks on the 1.0 RTL | `workload`, `apb` and `errors` fail, on `ID` and on `ERRCOUNT` past the limit only | `r11-bench` |
| netlist patch, 1.0 floorplan database | 3 endpoints reconnected with 13 cells; `equiv` passes with the patch and fails on 34 registers without it | `r11-eco-trial` |
| layout step, rebuilt partition's routed database | four trial buffers placed and routed, `frozen` passes with 0 cells moved or removed | `r11-eco-trial` |
| ECO on T29's routed top before its repair stage | 13 cells placed, 24 fillers removed; `equiv` and `frozen` pass (13 added, 0 moved, removed or resized, 278 nets rerouted); the local route of 131 nets stopped at 142 violations, 98 of them in the spine's west arm, after 41 minutes, and routing 696 nets there did worse | `r11-eco-trial` |

## Building each release

| Release | Commands | Result |
|---|---|---|
| 1.0 | `git checkout e58bc05`, `make signoff`, then `make handoff` | release 1.0's layout of both levels, its sign-off runs and own checks, and its hand-off in `build/handoff`. The partition repeats exactly, and the top is a new sample that must pass its own sign-off |
| 1.0.1 | `git checkout 8e3eb13`, `make signoff`, then `make handoff` | the same for release 1.0.1. The partition's stages up to routing have release 1.0's inputs, and its repair stage, run again on the new scripts, gives the same views, netlist and GDS |
| 1.0.2 | `make signoff`, then `make handoff` on `main` | the same for release 1.0.2. The partition is release 1.0.1's, and the top's floorplan and placement repeat byte for byte |
| 1.1 | `git checkout 286f059`, `make signoff`, then `make handoff-eco` | release 1.0's layout, the ECO of 1.1 on its top, the sign-off runs and own checks, and the hand-off in `build/handoff/1.1` |

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | ports, operations, numerics, ordering, registers, resets: the specification that the testbench checks |
| `doc/plan.rst` | structure, partition interface and timing, floorplan, clocks, scan, power, budgets |
| `doc/integration.rst` | outline, pins, port budgets, power feed and software rules for chip integration |
| `doc/handoff.rst` | hand-off views, macro placement and the measured broadcast latency |
| `doc/verification.rst` | testbench runs, coverage, mutant results, the survivors that no port shows, and the own checks |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `runs/` | table of runs and records of the runs that decided something |

## RTL freeze

The RTL of release 1.0 is frozen at commit `b800cc8`. Release 1.0.1 changes one term of
`rtl/top/tw_apb.sv` at commit `4d63b0a`, for the read data that a pclk reset left on the bus,
which the testbench run `preset` shows failing. The RTL of release 1.1 is release 1.0's `rtl/`
with `eco/1.1/rtl.patch` applied, from commit `8bd789d`, for the two register changes of that
release. The outline derived
from the floorplan stack is fixed with it: 323.632 um wide and 208.08 um high, a ratio of
1.555:1. From here on an RTL change needs a reason from a report, a review or a failing test.

## Building and testing

The tools are those of this machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with `read_slang`, Verilator, Icarus Verilog, OpenSTA, KLayout, Python 3 and the installed
sign-off command `signoff`, which the project needs and does not contain. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

The test command, which CI runs on every landing:

    make check

It runs the model's self-test, checks that the generated cases are current, runs `signoff run
--only lock,design,bench,coverage,mutants` on both levels, takes the partition through
placement with its floorplan check, writes its views, synthesizes the top, runs `signoff run
--early` on both levels, the scan shift simulation of the placed partition, the
broadcast-latency probe, the four-state reset simulation and the withdrawn-macro search, and
ends with a line 'N passed, M failed'. A run from a clean checkout with an empty HOME took
about 15 minutes (15 passed, 0 failed) on commit `1a7d9e6`, beside the partition's repair
stage and sign-off run.

| Target | Result |
|---|---|
| `make platform` | run-time copy of the ASAP7 platform in `build/platform/asap7`, without the withdrawn 256x128 macro |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | sign-off bench on both levels |
| `make partition-place`, `make top-place` | each level through global placement |
| `make partition-views` | the partition to GDS, with the electrical and hold repair on the routed database (`flow/eco.tcl`, which routes the nets at the changed cells, runs again in a new session when the router stops on a pin without access point, and falls back to routing every net in a session of its own, `flow/eco_reroute.tcl`) and the SLVT swaps after it (`flow/eco_swap.tcl`), its abstract and its Liberty at SS, TT and FF, each written in an OpenROAD session of its own |
| `make top-final`, `make top-views` | the top to GDS on the partition's final views, with the same repair stage and then a post-route step that buffers clock leaf ends over 60 ps at TT, repairs hold and reroutes only the nets at its new cells and the pass-through crossings that miss their slew limit (`flow/tubeworm_mma/post_route/repair.tcl`), and the top's own views |
| `make handoff` | both levels to GDS and their hand-off views in `build/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), with a list of the files and the commit that made them; every view is read back once |
| `make check` | everything CI runs |
| `make signoff` | both levels from the committed files to GDS stage by stage, `signoff run --record` on the partition beside the top's layout and then on the top, and every own check on the results (`scripts/signoff.sh`); hours, outside CI, and a run that stops resumes from the stage record |

`runs/signoff.csv` is written by `signoff run --record`; the check `record` compares later runs
with it.

`build/` may be a link to a folder outside the checkout. Stages are redone when the content of
their inputs changes.

# Taconite-FCE

Taconite-FCE is the fast-clear eliminate and in-place decompression engine of a desktop GPU's render backend, on the ASAP7 kit.
The driver programs a color surface over APB, and the engine walks its metadata, fills cleared 8x8 tiles with the clear color, rebuilds compressed tiles from their per-block base pixels and deltas, writes every tile back in place and rewrites each metadata line once all of its tiles are written.
A table of in-flight tiles stalls the color backend's writes to them.
The design is one top level, `fce_top`, with four copies of the lane partition `fce_lane`, one order partition `fce_order` and ten SRAM macros.
The specification is in `doc/`, starting at `doc/specification.rst`.

<img src="runs/023-top.png" width="480" alt="fce_top routed, run 023">

*fce_top routed on the lowered die (run 023, `make signoff` from an empty build folder): lanes 0 to 3 along the south edge over their AXI4 pins, the order partition at the east end of the north row under the metadata pins, the top's own logic west of it beside the `cb_` pins.*

## Status

Run 024 ran `make signoff` again end to end, on a clean clone of commit 0042e83 on a new machine with `build/` empty, in 5 h 56 min on this machine, beside the release runs: every level from RTL to GDS, both revisions, and the project's checks.

- Every level gives SIGNOFF PASS in both revisions within the one `make signoff` run: `fce_lane`, `fce_order` and `fce_top` at 0.9804 ns and their 1.06 GHz revisions at 0.943 ns, with run 023's figures repeated exactly (top: setup +51.3 ps, hold +10.1 ps; 1.06 GHz: setup +32.6 ps, 0% added or moved). Its only failed steps were the two shift-mode flat timing steps, answered below.
- `signoff run --release` on run 024's databases gives SIGNOFF PASS at all six configurations (`fce_lane`, `fce_order`, `fce_top` and their `_1g06` revisions), with the locked limits compared and every figure against `runs/signoff.csv`.
- Flat timing's shift-mode hold miss of runs 023 and 024 (-6.3 ps at a lane input) was the check's own fault: the kit's clock gates passed no rising edge in OpenSTA with `scan_en` held at 1, so 22,690 of the 30,830 registers on `clk` went untimed and the input budgets' reference moved. With commit 6f70096 the check reads the gates' Liberty without that condition and fails on any register left unclocked; on run 024's databases flat timing then passes in all eight mode, corner and revision pairs (`runs/024-signoff.rst`).

Release 1.1, the functional ECO of the top's error reporting, gives SIGNOFF OPEN at both revisions (run 029, commit daa9301): every check passes except the goal of at most 1% of the top's instances added or moved, which three tries have missed (351 cells added, 1.66%, at both revisions; best 1.56% in run 028) and which stays in `signoff/pending`. Its RTL patch (`eco/top_errors.rtl.patch`) and bench runs (`eco/top_errors.bench.patch`) are in, and the new runs fail on release 1.0's RTL and pass on the patched one (`runs/026-eco-tests.rst`). The ECO stages keep the released cones, clock the new gate from its own buffer beside the released tree, repair hold and setup on the routed database and route incrementally; the partitions, pins, pin order, outline, SRAMs and clock trunk are unchanged (`frozen`, 0 changes). Flat timing, the four-state check, the scan shift and the hand-off pass on both ECO'd tops (`runs/029-eco-r11.rst`). `signoff run --release` fails at both release 1.1 configurations on that goal alone (31 groups pass), so release 1.1, the design of commit c52e93f with its records in f312c8b, is named with that goal open and is not signed off. Run 031 ran the whole `make signoff` of commit c52e93f, release 1.0 and release 1.1 (55 steps), on a build folder that held run 030's databases, so that only the `r11` ECO stage was rebuilt: all six release 1.0 configurations gave SIGNOFF PASS with run 024's figures, the `r11` ECO stage rebuilt run 029's database figures exactly (351 added, 72 removed, 806 nets rerouted, setup +29.9 ps, hold +5.4 ps), both ECO'd tops gave SIGNOFF OPEN with run 029's figures and only the 1% goal open, and flat timing, scan shift, the four-state check and the hand-off passed on both ECO'd tops (4 h 15 min; `runs/031-signoff.rst`). It is not the run from an empty build folder that the release asks for, and the five hours asked for it are not met on this machine: release 1.0's part alone took 5 h 35 min here from an empty folder (run 030), and with release 1.1's ECO stage (1 h 50 min) and the ECO'd tops' sign-offs (about 1 h 40 min each, most of it drc) after it, a run from an empty folder would take about 6 h 56 min by the two runs' step times (an estimate; `signoff/pending`). The project's own port-clock measurement misses its 30 ps bar at FF at both ECO'd tops, by 0.6 ps at `r11` (30.6 ps) and 0.5 ps at `r11_1g06` (30.5 ps); sign-off's port skew passes at both. `make measure-clock-shift` (commit 3b5abbd) puts the 4.1 ps by which the worst port register's clock moved on coupling from the ECO's new wires to two released clock wires (+2.5 ps and +0.9 ps) and on the new gate's buffer joining a released net (+0.8 ps); no released clock cell changed (`runs/031-signoff.rst`). Release 1.0 is still built by the same make targets, and `make signoff` runs release 1.1's stages after it.

Every open item stands in `signoff/pending` with its figure.
`TABLE_DEPTH` is 32, because each partition synthesizes to about 30,000 cells against the 20,000 and 21,000 planned, so every accepted depth lands well above the 111,000 planned and the smallest comes nearest.

## Releases

| Release | Commit that holds its records | Commit whose design sources, flow and configurations were built | What it is |
| --- | --- | --- | --- |
| 1.0 | 8d3aab9 | 0042e83 (run 024) | The design signed off at both revisions: `signoff run --release` gives SIGNOFF PASS at all six configurations on run 024's databases, with flat timing from the scripts of commit 6f70096 |
| 1.0.1 | 11adcdc | 0042e83 (run 024) | Release 1.0's design and databases with the hand-off corrected: `make handoff` writes each level's routed database and the sign-off constraints of each mode and revision, and the integration notes give the released figures (`runs/025-release-1.0.1.rst`); the release runs of 1.0 stand for it |
| 1.1 | f312c8b (run 031; run 029's records in f8181ad) | c52e93f (run 031); daa9301 (run 029), with the same figures | The functional ECO of the top's error reporting on both revisions: SIGNOFF OPEN at both, with only the 1% goal open after three tries (`runs/029-eco-r11.rst`, `runs/031-signoff.rst`). Named release 1.1 with that goal open, as a target that three tries miss allows; it is not signed off, and `signoff run --release` fails at both configurations, since the release bars admit no open item |


## Targets and measured results

Figures come from release 1.0, run 024 (`make signoff` of commit 0042e83, and `signoff run --release` on its databases), except where a row names another run; runs 021 to 024 are from commits of 2026-12-22.
Sign-off slack is at 0.9804 ns with extracted parasitics, 5% OCV, 30 ps setup and 8 ps hold uncertainty and the SRAM derate, in the function and shift modes at SS, TT and FF; the 1.06 GHz revision's at 0.943 ns.

| Target | Specification | Measured | Source | State |
| --- | --- | --- | --- | --- |
| Main clock 1.02 GHz, fce_lane | setup and hold met at 0.980 ns | setup +10.2 ps, hold +2.6 ps | run 024, `signoff` and `signoff run --release` (SIGNOFF PASS) | met |
| Main clock 1.02 GHz, fce_order | setup and hold met at 0.980 ns | setup +11.4 ps, hold +6.1 ps, after an ECO round of 13 RVT-to-LVT swaps (run 018) | run 024, `signoff` and `--release` (SIGNOFF PASS) | met |
| Main clock 1.02 GHz, fce_top | setup and hold met at 0.980 ns | setup +51.3 ps, hold +10.1 ps | run 024, `signoff` and `--release` (SIGNOFF PASS) | met |
| Main clock 1.06 GHz by ECO | setup and hold met at 0.943 ns, at most 2% of instances added or moved | fce_lane: setup +10.1 ps, hold +2.6 ps, 159 threshold-voltage swaps, 0% added or moved; fce_order: setup +10.4 ps, hold +6.1 ps, 133 swaps, 0%; fce_top: setup +32.6 ps, hold +10.1 ps, no swap, 0% | run 024, `signoff` and `--release` of the `_1g06` configurations (SIGNOFF PASS) | met |
| Throughput, RGBA8 | at most 2,000 cycles per 1,000 tiles at the L2 latencies that 2 x `TABLE_DEPTH` leaves | 2,000 at read latency 19 and write latency 18 (2,211 on the RTL of commit 0b23e2b) | run 024, sign-off's bench at every level (`test=workload`, RTL of commit 3517021) | met, no margin |
| Cells, fce_lane | about 20,000 | 30,903 synthesized, 34,529 placed; 3,303 hold buffers in run 021 | run 024, `signoff` (hold buffers: run 021, not measured by the release) | over the estimate |
| Cells, fce_order | about 21,000 | 30,258 synthesized, 32,031 placed; 1,697 hold buffers in run 021 | run 024, `signoff` (hold buffers as above) | over the estimate |
| Cells, fce_top own logic | about 14,000 | 10,781 synthesized, 21,184 placed; 5,480 hold buffers after the tree in run 023 | run 024, `signoff` (hold buffers as above) | over the estimate by the hold buffers |
| Die area | lane 14,050, order 11,700, top 97,000 um2 | lane 14,041, order 11,580, top 93,928 um2 | run 024, `signoff` goals at every level | met |
| Utilization, fce_lane | 48% routed, within a point | 48.07% | run 024, `make measure-utilization` | met |
| Utilization, fce_order | 56% routed, within a point | 56.97% | run 024, `make measure-utilization` | met |
| Channels between partitions | at most 8 um | 6.48 um between lanes, 6.75 um between the rows | run 024, `make measure-channels` | met |
| SLVT share per level | at most 28% | lane 10.45%, order 7.32%, top 5.49%; 1.06 GHz revision: lane 10.45%, order 7.33%, top 5.49% | run 024, `make measure-slvt` (1.06 GHz revision: `REVISION=1g06` on run 024's databases) | met |
| Static IR drop | 2% per partition, 1% at the top | lane 0.44% on VDD and 0.50% on VSS, order 0.62% and 0.52%, top 0.55% and 0.74% at the order partition's pins; 1.06 GHz revision 0.46% and 0.52%, 0.65% and 0.54%, 0.57% and 0.76% | run 024, `signoff --release` | met |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS clean at every level in both revisions | run 024, `signoff --release` | met |
| Clock-pin slew | at most 60 ps at TT | lane 58.8 ps, order 48.5 ps, top 40.4 ps at TT | run 024, `signoff --release` | met |
| Data slew | at most the library's 320 ps | lane 296.7 ps, order 286.0 ps, top 284.3 ps at SS | run 024, `signoff --release` | met |
| Timing across the hierarchy | setup and hold met flat, port registers within 30 ps of the flat mean | setup +19.3 ps at SS (+1.7 ps at 0.943 ns), hold +2.6 ps at FF in both modes and revisions, every register clocked in both modes, port registers within 19.7 ps of the flat mean | run 024's databases, `make flat-timing` with the scripts of commit 6f70096 | met |
| Scan | chains of at most 4,000 flip-flops, shift passes | lane 2,875 and 2,876, order 2 x 2,583, top chains up to 2,879 flip-flops with the scan heads; the shift simulation passes at every level | run 024, `make scan-shift-lane`, `-order`, `-top` | met |
| Testbench | every run passes | 12 of 12 on the RTL and in sign-off's bench and gate simulation at every level | `tb/bench.sh`; run 024, `signoff --release` | met |
| Coverage | 90% of lines and branches | 100% of lines and branches at every level | run 024, `signoff --release` | met |
| Mutants | 85% of 30, 70% of 20 in control | lane 30/30 and 19/20, order 30/30 and 20/20, top 28/30 and 20/20 | run 024, `signoff --release` | met |
| Ordering rules, Murphi | no error, expected counterexamples | 44 of 44 runs as expected, on models brought up to the pick of commit 3517021 (two lanes, the order partition's free register, slots of failed tiles held); 36 of 36 with the models as they were | `make model` on commit 8d3aab9 (`runs/025-release-1.0.1.rst`) | met; what the models leave out is in `doc/ordering.rst` |
| Release 1.1: error reporting as `doc/interface.rst` says | the two faults fixed: `STATUS` error bits and `ERROR_ADDR` after a clear and after `presetn` during a walk | 16 of 16 bench runs on the patched RTL and in gate simulation of the ECO netlists; the two fault runs fail on release 1.0's RTL; mutants 28/30 and 20/20, coverage 100% of lines and branches | run 029, `signoff` of `fce_top_r11` and `fce_top_r11_1g06` (commit daa9301); run 026 for the failing runs | met |
| Release 1.1: main clock | setup and hold met at 0.9804 ns (`r11`) and 0.943 ns (`r11_1g06`) | r11: setup +29.9 ps, hold +5.4 ps at FF; r11_1g06: setup +11.9 ps, hold +5.3 ps at FF | run 029, `signoff --record` | met |
| Release 1.1: ECO scope | every partition, the die pins and their order, the outline, SRAMs and clock trunk unchanged; at most 1% of the top's instances added or moved in each revision | `frozen`: 0 changes of pins, pin order, outline and clock tree at both; partitions' databases and views are release 1.0's; 351 cells added (44 hold buffers), 72 removed, 0 moved at both revisions, 17 resized at r11_1g06: 1.66% | run 029, `signoff` and `eco.rpt` of the ECO stages | partitions and trunk met; 1% missed after three tries (best 1.56%, run 028), in `signoff/pending` |
| Release 1.1: across the hierarchy, scan, four-state | as release 1.0 | flat setup +19.3 ps (r11) and +1.7 ps (r11_1g06) at SS, hold +2.6 ps at FF in both modes, partition port registers within 19.9 ps of the flat mean; scan shift 2,942 shifts in 12 chains with 0 errors at both; four-state check 0 errors at both | run 029, `make flat-timing`, `scan-shift-top`, `xcheck-r11`, `xcheck-r11-1g06` | met |
| Release 1.1: clock, IR, SLVT | port skew within the limit, IR drop 1% at the top, SLVT at most 28% | top port skew 36.2 ps (r11, limit 49.02 ps) and 36.2 ps (r11_1g06, limit 47.15 ps; 50.9 ps in run 028); IR 0.55% on VDD and 0.74% on VSS , 0.57% and 0.76% (r11_1g06); SLVT 5.51% at both (ECO stage); the project's own port-clock bar (30 ps from the mean): r11 28.0 ps at SS and 30.6 ps at FF, r11_1g06 28.1 ps and 30.5 ps (released tops 28.6 ps and 28.5 ps); the ECO moves the worst port register's clock 4.1 ps later at FF by coupling of its new wires to released clock wires and by the new gate's load | run 029, `signoff`; SLVT from the ECO stages' report; port clock and clock shift: run 031, `make measure-port-clock` and `make measure-clock-shift` with `REVISION=r11` and `r11_1g06` | sign-off's limits met; own port-clock bar missed by 0.6 ps (r11) and 0.5 ps (r11_1g06) at FF |
| `make signoff` from an empty build folder | both releases signed off in one run of about five hours on 15 cores | release 1.0's part 5 h 35 min (run 030, empty folder); release 1.1's part, run after release 1.0's kept databases, ended 3 h 32 min after the released top's views were ready (run 031); both from an empty folder not run | runs 030 and 031, `make signoff` | not met on this machine (about 6 h 56 min by runs 030 and 031's step times, an estimate); release 1.0's part took 2 h 8 min on the machine of run 023 |

The outlines that the limits hold:

| Level | Die (um) | Die area (um2) | Core (um) | Utilization |
| --- | --- | --- | --- | --- |
| fce_lane | 112.32 x 125.01 | 14,041 | 110.16 x 122.85 | 48.07% (run 021) |
| fce_order | 234.36 x 49.41 | 11,580 | 232.20 x 47.25 | 56.97% (runs 016, 018 and 021) |
| fce_top | 483.84 x 194.13 | 93,928 | 481.68 x 191.97 | partitions and own logic |

## Building and testing

Tools: the `signoff` command installed on this machine is the project's sign-off and is required; so are OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
The Murphi models need the Debian package `rumur` (`make -C murphi tools`).

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, sign-off of lock, design, bench, mutants and coverage at every level and of release 1.1's top on its patched sources (with the released RTL planted back as a fault), the new bench runs of release 1.1 failing on the released RTL, both partitions placed with the CI gate and the floorplan check, the tests that both checks, the ECO stages' equivalence check and the clock-shift report fail on bad inputs, sign-off's early run at every level, and the checks that the 1.06 GHz and release 1.1 configurations follow the ones they come from (22 steps) |
| `make signoff` | Release 1.0 as before: every level from RTL to GDS and `signoff run` on each, then each level's 1.06 GHz round and its `signoff run`, the project's own checks, flat timing of both revisions and the hand-off views. Then release 1.1: the patched sources and their bench, the ECO stages on both revisions' routed tops, their `signoff run`, port clock, clock shift, flat timing, scan shift and the four-state check of the ECO'd tops and their hand-off (57 steps; outside CI). The two ECO layouts run one after the other, since side by side with the released tops' sign-offs they ran out of the machine's 47 GB in run 030; the ECO'd tops' scan shift simulations run beside each other and beside their timing checks. Run 023 ran release 1.0's part (34 steps) end to end from an empty build/ in 2 h 8 min on 15 cores; run 024, on a slower machine and beside the release runs, in 5 h 56 min; run 030, on a new machine, in 5 h 35 min. Run 031 ran all 55 steps of commit c52e93f on a build folder that held run 030's databases, so release 1.1's part ran end to end while release 1.0's layouts were kept by content; no run from an empty folder has yet run both releases. The lane is routed once, after its ECO round on the global-route database; the top is placed and routed over the partitions' base global-route views, timed on their global routes, while they route, and signed off over their routed views |
| `make handoff` | The hand-off of every level in both revisions (`build/handoff/base`, `build/handoff/1g06`) from the routed databases that the sign-off configurations name: GDS, routed database, netlist, SPEF, LEF, Liberty at SS, TT and FF, the partitions' views that the top was signed off over, and the sign-off constraints of each mode at the revision's period, each read back and checked (`make test-handoff` feeds the check bad constraints); `doc/integration.rst` lists every file |
| `tb/bench.sh` | The top-level testbench's twelve runs |
| `make eco-sources`, `make eco-bench`, `make eco-bench-released` | Release 1.1's sources: `rtl/` and `tb/` with `eco/top_errors.rtl.patch` and `eco/top_errors.bench.patch` applied in `build/eco/src`; all sixteen bench runs on them; and the four new runs on the released RTL, where the two fault runs must fail |
| `make top-eco-r11`, `make top-eco-r11-1g06` | The functional ECO of release 1.1 on the released routed top of each revision (`base` at 0.9804 ns, `1g06` at 0.943 ns): the patched RTL synthesized, its changed cones carried into the database, placed in free sites, repaired and routed incrementally, to GDS as the flow variants `r11` and `r11_1g06`, signed off by `signoff/fce_top_r11.toml` and `signoff/fce_top_r11_1g06.toml` (written by `scripts/eco_configs.py`) |
| `make handoff-r11`, `make xcheck-r11`, `make scan-shift-top REVISION=r11`, `make flat-timing REVISION=r11` | Release 1.1's hand-off, four-state check, scan shift and flat timing (`REVISION=r11_1g06` for its 1.06 GHz revision) |
| `make model` | The Murphi models of the ordering rules, outside CI |
| `make lane-final`, `make order-final` | A partition from RTL to GDS (`lane-place`, `lane-cts`, `lane-grt`, `lane-route` stop earlier) |
| `make lane-eco`, `make order-eco` | One ECO round on a partition, to GDS as the flow variant `eco`: timing repair, threshold-voltage repair (`ECO_VT_MARGIN`), listed resizes, swaps, splits and buffers (`ECO_EDITS`), then detailed routing of the released nets on the routed database, or with `ECO_FROM_GRT=1` on the global-route database followed by the flow's own routing (`ECO_SPEF_DIR=global-route` times a block that was never routed on its global routes; `ECO_ROUND_ONLY=1` stops once the edited global-route database is written); `scripts/signoff.sh` gives the settings of the signed-off rounds |
| `make lane-1g06`, `make order-1g06`, `make top-1g06` | The 1.06 GHz revision's round on a level's base database at 0.943 ns by threshold-voltage swaps (`eco/vt_swap.tcl`), to GDS as the flow variant `1g06`, signed off by `signoff/LEVEL_1g06.toml` |
| `make top-final TOP_VIEWS=$PWD/build/top_views_grt TOP_VIEW_SOURCE=grt TOP_LANE_VARIANT=base TOP_ORDER_VARIANT=base` | The top level over the partitions' base global-route views, to GDS with the routed partitions' layouts merged; `make top-views TOP_VIEWS=$PWD/build/top_views_final TOP_VIEW_SOURCE=final` writes the routed views that sign-off reads |
| `make check-floorplan` | The floorplan and scan targets on the placed partitions |
| `make scan-shift-lane`, `-order`, `-top` | The scan shift simulation of a level's netlist through every chain (`make test-scan-shift` plants broken chains) |
| `make xcheck` | The four-state reset simulation of every level in Icarus (`make test-xcheck` plants faults) |
| `make measure-utilization`, `-slvt`, `-channels`, `-port-clock`, `make flat-timing MODE=func CORNER=SS` | The targets that sign-off does not measure, and timing across the hierarchy (`make test-measure` feeds each a bad input); `REVISION=1g06` takes the 1.06 GHz databases and period, `r11` and `r11_1g06` release 1.1's; `measure-port-clock` with a `REVISION` other than `base` measures the top alone, since the partitions' trees are measured at the base revision and inside the top by `flat-timing` |
| `make measure-clock-shift REVISION=r11` (or `r11_1g06`) | An ECO'd top's clock arrivals beside those of the released top it was made from, at SS and FF (`build/measure/clock_shift_fce_top_REVISION_CORNER.rpt`): the latency shift of every register in both, the port registers' spread from the mean before and after, the stages of the released clock network where the shift arises, and the network above the furthest port register, pin by pin. A report with no bar of its own (the port-clock measurement judges the spread); it fails on a missing, unfinished or unread arrival file (`tests/measure/test_clock_shift.py`, in CI) |

Build output goes to `build/`, which may be a link to a cache folder.
`make ci` passed 22 of 22 steps in 1,913 s (32 minutes) in a clean clone of commit d2c7d6f with an empty HOME, beside two 7-thread sign-off runs and the project's checks of run 031 (21 of 21 in 1,393 s at commit 62f7fc1, 1,953 s at commit daa9301 and at commit dd54a90; 20 of 20 in 1,634 s at commit e628716, 1,420 s at commit f8aef49, 16 of 16 in 1,451 s at commit 6951561, 1,007 s at commit b3f03a3 on the machine of run 023); with nothing else running it passed 22 of 22 in 1,519 s (25 minutes) in a clean clone of commit f312c8b, against the 20 minutes that CI aims at.
CI and `make signoff` count the steps that leave a status, so a run that loses its build folder fails instead of passing with no step.
Only `signoff`'s verdict SIGNOFF PASS means signed off.

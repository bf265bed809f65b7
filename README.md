# Taconite-FCE

Taconite-FCE is the fast-clear eliminate and in-place decompression engine of a desktop GPU's render backend, on the ASAP7 kit.
The driver programs a color surface over APB, and the engine walks its metadata, fills cleared 8x8 tiles with the clear color, rebuilds compressed tiles from their per-block base pixels and deltas, writes every tile back in place and rewrites each metadata line once all of its tiles are written.
A table of in-flight tiles stalls the color backend's writes to them.
The design is one top level, `fce_top`, with four copies of the lane partition `fce_lane`, one order partition `fce_order` and ten SRAM macros.
The specification is in `doc/`, starting at `doc/specification.rst`.

<img src="runs/037-top.png" width="480" alt="fce_top routed, run 037">

*fce_top routed (run 037): lanes 0 to 3 along the south edge over their AXI4 pins, the order partition at the east end of the north row under the metadata pins, the top's own logic west of it beside the `cb_` pins.*

## Status

The RTL of commit d594b6d mends one of two stalls that cost the RGBA8 rate at L2 latencies inside the covered round trip (`runs/036-rate-mend.rst`).
A lane's sector buffer now serves the tile being filled ahead of arriving read beats, which wait in a second register with `rready` low.
The order partition's pick still holds the other lanes back behind a tile of a full lane, so at 32 entries the walks on 7 of 30 surfaces miss the rate at R + W = 36, by up to 14.6 cycles per 1,000 tiles, and `+test=rate_pick` fails.
Picks that keep the rate overflow the order partition's locked outline, and `signoff/pending` lists the miss (`throughput_rgba8`). The two-window picks of commits 5274934 and 73b8769 keep every measured walk to R + W = 37, and the first places the partition at 57.53% against 56% and half a point. The pick of `runs/038-pick-mend.patch` keeps every measured walk up to 2 x `TABLE_DEPTH` - 27 at 32, 64 and 96 entries, but even with 154 clock gates that win back part of its area it places the partition at 54.26% and would route it at about 61% against 56% within a point (`runs/038-pick-mend.rst`).
Sign-off's function checks pass on this RTL at every level, and `make ci` passes.
Run 037 laid out the design of commit d594b6d at every level from an empty build folder, by the steps of `make signoff` run by hand, with the flow of commit 0da14d1 (`runs/037-signoff-items.rst`). Every level gives SIGNOFF PASS in both revisions: `fce_lane` (setup +6.2 ps, hold +0.7 ps), `fce_order` (+11.4 ps, +6.1 ps, with the 13 swaps of `eco/order_base.edits` applied again), `fce_top` (+31.5 ps, +16.7 ps) and the 1.06 GHz revisions (setup +9.4 ps, +10.4 ps and +12.8 ps). The top's ten `scan_head` registers now go to the centroid of its `clk` registers, which ends the port-skew miss of six of them at the west edge, and its clock nets route on M5 and M6. Two of the project's checks fail: flat timing at SS puts lanes 2 and 3's port registers up to 30.6 ps before the mean of every register, against 30 ps (`flat_port_skew`), and the lane routes at 50.45% utilization against 48% within a point (`utilization_lane`). No single `make signoff` invocation has run on this design (`make_signoff_run`).
Every figure of timing, area, power and layout below that names no run 036 or 037, and every release, is of the design of commit 800bb8f or earlier, whose lane is the one before the mend.

Run 032 laid out the design of commit 800bb8f, whose top RTL holds release 1.1's error reporting and the fix that makes `PROGRESS` count only the walk of the last `START`, with the 34 steps of `make signoff` from an empty build folder on a new machine (`runs/032-signoff.rst`).
The partitions, whose RTL is unchanged, repeat run 024's figures exactly, and the top was laid out anew rather than patched by a second ECO.
The lane's and order partition's sign-offs and their 1.06 GHz revisions give SIGNOFF PASS; the top's 1.06 GHz round needed 23 threshold-voltage swaps and added or moved nothing; flat timing, scan shift, the four-state check, the measurements and the hand-off pass.
Run 033 repeated the two top sign-offs on run 032's databases once the partitions' reports stood beside them (`runs/033-signoff.rst`): `fce_top` gives SIGNOFF PASS with 30 checks passed (setup +37.5 ps, hold +5.1 ps, 104.7 mW, IR 0.55% and 0.74%, DRC and LVS clean), and `fce_top_1g06` SIGNOFF PASS with 31 (setup +12.7 ps, hold +5.1 ps, 107.3 mW).
Every level of the design of commit 800bb8f gives SIGNOFF PASS in both revisions on run 032's databases, where the project's scripts pass as well, but not within one `make signoff` run: the steps ran as two scripts on one build, and the tops' sign-offs passed only when repeated afterwards.
The design is therefore not signed off, and `signoff/pending` lists the miss (`make_signoff_run`).
The testbench's `+test=progress_start` was then strengthened (commit 6e9c94a); sign-off's function checks at every level pass with it on the same RTL and netlists (commit f9a288e, run 033).

Run 024 ran `make signoff` again end to end, on a clean clone of commit 0042e83 on a new machine with `build/` empty, in 5 h 56 min on this machine, beside the release runs: every level from RTL to GDS, both revisions, and the project's checks.

- Every level gives SIGNOFF PASS in both revisions within the one `make signoff` run: `fce_lane`, `fce_order` and `fce_top` at 0.9804 ns and their 1.06 GHz revisions at 0.943 ns, with run 023's figures repeated exactly (top: setup +51.3 ps, hold +10.1 ps; 1.06 GHz: setup +32.6 ps, 0% added or moved). Its only failed steps were the two shift-mode flat timing steps, answered below.
- `signoff run --release` on run 024's databases gives SIGNOFF PASS at all six configurations (`fce_lane`, `fce_order`, `fce_top` and their `_1g06` revisions), with the locked limits compared and every figure against `runs/signoff.csv`.
- Flat timing's shift-mode hold miss of runs 023 and 024 (-6.3 ps at a lane input) was the check's own fault: the kit's clock gates passed no rising edge in OpenSTA with `scan_en` held at 1, so 22,690 of the 30,830 registers on `clk` went untimed and the input budgets' reference moved. With commit 6f70096 the check reads the gates' Liberty without that condition and fails on any register left unclocked; on run 024's databases flat timing then passes in all eight mode, corner and revision pairs (`runs/024-signoff.rst`).

Release 1.1 (design c52e93f, records f312c8b) is the functional ECO of the top's error reporting on release 1.0's routed tops, SIGNOFF OPEN at both revisions with only the goal of at most 1% of the top's instances added or moved missed after three tries (351 added, 1.66%; best 1.56% in run 028; runs 027 to 031). Its patches, ECO stages, configurations and measurements (`eco/top_errors.*`, `eco/top_eco*.tcl`, `scripts/top_eco.py`, `scripts/eco_configs.py`, `mk/eco_sources.mk`, `mk/eco_layout.mk`, `signoff/fce_top_r11*.toml`, `scripts/measure/clock_shift.py`) stay in the tree but are not part of this build, `make signoff` or CI, because `rtl/` and `tb/` now hold the patches: they run at commit c52e93f.

Every open item stands in `signoff/pending` with its figure.
Figures of rows that name run 024 are release 1.0's; run 032 repeated the partitions' sign-off figures exactly.
`TABLE_DEPTH` is 32, because each partition synthesizes to about 30,000 cells against the 20,000 and 21,000 planned, so every accepted depth lands well above the 111,000 planned and the smallest comes nearest.

## Releases

| Release | Commit that holds its records | Commit whose design sources, flow and configurations were built | What it is |
| --- | --- | --- | --- |
| 1.0 | 8d3aab9 | 0042e83 (run 024) | The design signed off at both revisions: `signoff run --release` gives SIGNOFF PASS at all six configurations on run 024's databases, with flat timing from the scripts of commit 6f70096 |
| 1.0.1 | 11adcdc | 0042e83 (run 024) | Release 1.0's design and databases with the hand-off corrected: `make handoff` writes each level's routed database and the sign-off constraints of each mode and revision, and the integration notes give the released figures (`runs/025-release-1.0.1.rst`); the release runs of 1.0 stand for it |
| 1.1 | f312c8b (run 031; run 029's records in f8181ad) | c52e93f (run 031); daa9301 (run 029), with the same figures | The functional ECO of the top's error reporting on both revisions: SIGNOFF OPEN at both, with only the 1% goal open after three tries (`runs/029-eco-r11.rst`, `runs/031-signoff.rst`). Named release 1.1 with that goal open, as a target that three tries miss allows; it is not signed off, and `signoff run --release` fails at both configurations, since the release bars admit no open item |


The design of commit 800bb8f, laid out in run 032, is not a named release and is not signed off (`make_signoff_run` in `signoff/pending`).

## Targets and measured results

Figures come from release 1.0, run 024 (`make signoff` of commit 0042e83, and `signoff run --release` on its databases), except where a row names another run; runs 021 to 024 are from commits of 2026-12-22.
Sign-off slack is at 0.9804 ns with extracted parasitics, 5% OCV, 30 ps setup and 8 ps hold uncertainty and the SRAM derate, in the function and shift modes at SS, TT and FF; the 1.06 GHz revision's at 0.943 ns.

| Target | Specification | Measured | Source | State |
| --- | --- | --- | --- | --- |
| Main clock 1.02 GHz, fce_lane | setup and hold met at 0.980 ns | setup +6.2 ps, hold +0.7 ps for the lane of commit d594b6d after its ECO round (`eco/lane_rate.edits`); release 1.0: +10.2 ps and +2.6 ps | run 037, `signoff` (SIGNOFF PASS); release 1.0: run 024, `signoff` and `signoff run --release` | met |
| Main clock 1.02 GHz, fce_order | setup and hold met at 0.980 ns | setup +11.4 ps, hold +6.1 ps, after an ECO round of 13 RVT-to-LVT swaps (run 018, `eco/order_base.edits`) | runs 024 and 037, `signoff` (SIGNOFF PASS; run 024 also `--release`) | met |
| Main clock 1.02 GHz, fce_top | setup and hold met at 0.980 ns | setup +31.5 ps, hold +16.7 ps over the lane of commit d594b6d (run 033 on the design of commit 800bb8f: +37.5 ps and +5.1 ps; release 1.0: +51.3 ps and +10.1 ps) | run 037, `signoff` (SIGNOFF PASS) | met |
| Main clock 1.06 GHz by ECO | setup and hold met at 0.943 ns, at most 2% of instances added or moved | run 037: fce_lane setup +9.4 ps, hold +0.7 ps, 5 threshold-voltage swaps, 0% added or moved; fce_order setup +10.4 ps, hold +6.1 ps, 133 swaps, 0%; fce_top setup +12.8 ps, hold +16.7 ps, no swap, 0%. Release 1.0: lane +10.1 ps with 159 swaps, order +10.4 ps with 133, top +32.6 ps with none | run 037, `signoff` of the `_1g06` configurations (SIGNOFF PASS); release 1.0: run 024, also `--release` | met |
| Throughput, RGBA8 | at most 2,000 cycles per 1,000 tiles at the L2 latencies that 2 x `TABLE_DEPTH` leaves | at 32 entries 2,000.0 on every walk for R + W from 2 to 35 and at 37 (4,800 walks), but at 36 31 of 150 walks miss, the slowest at 2,014.6; `+test=rate` passes its three walks (which fail on the RTL of commit 20c8c1f) and `+test=rate_pick` fails at 2,015.1 | run 036 on the RTL of commit d594b6d (`scripts/throughput_depths.py`, `tb/bench.sh`) | not met (`throughput_rgba8`) |
| Cells, fce_lane | about 20,000 | 31,777 synthesized and 36,514 placed for the lane of commit d594b6d (run 037), with 4,527 hold buffers at global route (run 036); release 1.0: 30,903 and 34,529, with 3,303 hold buffers in run 021 | run 037, `signoff`; run 024 (hold buffers: runs 021 and 036, not measured by sign-off) | over the estimate |
| Cells, fce_order | about 21,000 | 30,258 synthesized, 32,031 placed; 1,697 hold buffers in run 021 | run 024, `signoff` (hold buffers as above) | over the estimate |
| Cells, fce_top own logic | about 14,000 | 10,955 synthesized, 21,337 placed | run 037, `signoff` | over the estimate by the hold buffers |
| Die area | lane 14,050, order 11,700, top 97,000 um2 | lane 14,041, order 11,580, top 93,928 um2 | run 024, `signoff` goals at every level | met |
| Utilization, fce_lane | 48% routed, within a point | 48.07% (release 1.0); 50.45% for the lane of commit d594b6d | run 024; runs 036 and 037, `make measure-utilization` | met by release 1.0, not by the new lane (`utilization_lane`) |
| Utilization, fce_order | 56% routed, within a point | 56.97% | run 024, `make measure-utilization` | met |
| Channels between partitions | at most 8 um | 6.48 um between lanes, 6.75 um between the rows | run 024, `make measure-channels` | met |
| SLVT share per level | at most 28% | lane 9.05%, order 7.32%, top 5.03%; 1.06 GHz revision: lane 9.05%, order 7.33%, top 5.03% | run 037, `make measure-slvt` (and `REVISION=1g06`) | met |
| Static IR drop | 2% per partition, 1% at the top | lane 0.44% on VDD and 0.50% on VSS, order 0.62% and 0.52%, top 0.55% and 0.74% at the order partition's pins (run 033 on run 032's tops: the same in both revisions); 1.06 GHz revision 0.46% and 0.52%, 0.65% and 0.54%, 0.57% and 0.76% | run 024, `signoff --release` | met |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS clean at every level in both revisions | run 024, `signoff --release` | met |
| Clock-pin slew | at most 60 ps at TT | lane 58.8 ps, order 48.5 ps, top 40.4 ps at TT | run 024, `signoff --release` | met |
| Data slew | at most the library's 320 ps | lane 296.7 ps, order 286.0 ps, top 284.3 ps at SS (run 032's top: 259 ps) | run 024, `signoff --release` | met |
| Timing across the hierarchy | setup and hold met flat, port registers within 30 ps of the flat mean | setup +26.6 ps at SS (+10.9 ps at 0.943 ns), hold +3.8 ps at FF in both modes and revisions, every register clocked in both modes; at SS lanes 2 and 3's port registers lie up to 30.1 and 30.6 ps before the flat mean, lanes 0 and 1's up to 29.2 ps after it, and at FF all within 21.4 ps; the top's own port registers within 9.0 ps at SS (`make measure-port-clock`) | run 037, `make flat-timing` and `make measure-port-clock` | not met at SS (`flat_port_skew`); run 032's design met it (26.4 ps) |
| Scan | chains of at most 4,000 flip-flops, shift passes | lane 2 chains of 6,014 flip-flops in all, order 2 x 2,583, top 12 chains with the partitions'; the shift simulation passes at every level (top: 3,073 shifts, 0 errors) | run 037, `make scan-shift-lane`, `-order`, `-top` | met |
| Testbench | every run passes | 18 of 19 runs of `tb/bench.sh`, 18 of them folded into sign-off's 12 runs, and the 19 planted faults of `tb/bench.sh faults` caught; `+test=rate_pick` fails (the pick's stall); `+test=rate` fails on the RTL of commit 20c8c1f; `+test=progress_start` of commit 6e9c94a fails 29 checks on the RTL before the `PROGRESS` fix (commit 73467ce) | run 036, `tb/bench.sh` and sign-off's function checks at every level on the RTL of commit d594b6d; gate simulation last on the netlists of run 032 (run 033) | not met: `+test=rate_pick` |
| Coverage | 90% of lines and branches | 100% of lines and branches at every level (top 1,148 lines and 551 branches, lane 425 and 253, order 370 and 162) | run 036, sign-off's function checks in `make ci` on commit d594b6d | met |
| Mutants | 85% of 30, 70% of 20 in control | lane 30/30 and 18/20, order 30/30 and 20/20, top 28/30 and 20/20; three of the four survivors lie in the lane's wait for a missing sector, which no longer arises (`runs/036-rate-mend.rst`) | run 036, sign-off's function checks in `make ci` on commit d594b6d | met |
| Ordering rules, Murphi | no error, expected counterexamples | 44 of 44 runs as expected, on models brought up to the pick of commit 3517021 (two lanes, the order partition's free register, slots of failed tiles held); 36 of 36 with the models as they were | `make model` on commit 8d3aab9 (`runs/025-release-1.0.1.rst`) | met; what the models leave out is in `doc/ordering.rst` |
| Error reporting and `PROGRESS` as `doc/interface.rst` says | `STATUS` error bits and `ERROR_ADDR` after a clear and after `presetn` during a walk; `PROGRESS` never shows an earlier walk's count after `START` | the five runs of `doc/verification.rst` pass on the RTL and in gate simulation of the routed tops; the planted fault `progress_after_start` is caught by the bench | run 033, `signoff` of `fce_top` and `fce_top_1g06`, and their function checks on commit f9a288e | met |
| `make signoff` from an empty build folder | signed off in one run of about five hours on 15 cores | its 34 steps from an empty folder in about 5 h 25 min (run 032, 21:07 to about 02:33, in two scripts on one build, beside a CI run), 5 h 35 min in run 030; run 035, one invocation beside throughput simulations and a CI run, had passed 23 of 34 steps and none failed after 5 h 38 min, when it was stopped; run 037 ran the steps by hand, the partitions to their sign-offs in under 2 h and each top sign-off in about 80 min | runs 030, 032, 035 and 037 | not met on this machine; release 1.0's part took 2 h 8 min on the machine of run 023 |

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
| `make ci` | The test command: model tests, sign-off of lock, design, bench, mutants and coverage at every level, with the top's planted fault (`tests/faults/progress_after_start.patch`) that its bench must catch, both partitions placed with the CI gate and the floorplan check (`check-floorplan-lane`, `check-floorplan-order`), the tests that both checks fail on bad inputs, sign-off's early run at every level, and the check that the 1.06 GHz configurations follow the base ones (17 steps) |
| `make signoff` | Every level from RTL to GDS and `signoff run` on each, then each level's 1.06 GHz round and its `signoff run`, the project's own checks, flat timing of both revisions and the hand-off views (34 steps; outside CI). The lane is routed once, after its ECO round on the global-route database; the top is placed and routed over the partitions' base global-route views, timed on their global routes, while they route, and signed off over their routed views. Run 023 ran it end to end from an empty build/ in 2 h 8 min on 15 cores; run 024, on a slower machine and beside the release runs, in 5 h 56 min; run 030, on another machine, in 5 h 35 min |
| `make handoff` | The hand-off of every level in both revisions (`build/handoff/base`, `build/handoff/1g06`) from the routed databases that the sign-off configurations name: GDS, routed database, netlist, SPEF, LEF, Liberty at SS, TT and FF, the partitions' views that the top was signed off over, and the sign-off constraints of each mode at the revision's period, each read back and checked (`make test-handoff` feeds the check bad constraints); `doc/integration.rst` lists every file |
| `tb/bench.sh` | The top-level testbench's nineteen runs, of which sign-off folds eighteen into twelve and leaves out `+test=rate_pick`, which fails on this design (`doc/verification.rst`) |
| `make model` | The Murphi models of the ordering rules, outside CI |
| `make lane-final`, `make order-final` | A partition from RTL to GDS (`lane-place`, `lane-cts`, `lane-grt`, `lane-route` stop earlier) |
| `make lane-eco`, `make order-eco` | One ECO round on a partition, to GDS as the flow variant `eco`: timing repair, threshold-voltage repair (`ECO_VT_MARGIN`), listed resizes, swaps, splits and buffers (`ECO_EDITS`), then detailed routing of the released nets on the routed database, or with `ECO_FROM_GRT=1` on the global-route database followed by the flow's own routing (`ECO_SPEF_DIR=global-route` times a block that was never routed on its global routes; `ECO_ROUND_ONLY=1` stops once the edited global-route database is written); `scripts/signoff.sh` gives the settings of the signed-off rounds |
| `make lane-1g06`, `make order-1g06`, `make top-1g06` | The 1.06 GHz revision's round on a level's base database at 0.943 ns by threshold-voltage swaps (`eco/vt_swap.tcl`), to GDS as the flow variant `1g06`, signed off by `signoff/LEVEL_1g06.toml` |
| `make top-final TOP_VIEWS=$PWD/build/top_views_grt TOP_VIEW_SOURCE=grt TOP_LANE_VARIANT=base TOP_ORDER_VARIANT=base` | The top level over the partitions' base global-route views, to GDS with the routed partitions' layouts merged; `make top-views TOP_VIEWS=$PWD/build/top_views_final TOP_VIEW_SOURCE=final` writes the routed views that sign-off reads |
| `make check-floorplan` | The floorplan and scan targets on the placed partitions |
| `make scan-shift-lane`, `-order`, `-top` | The scan shift simulation of a level's netlist through every chain (`make test-scan-shift` plants broken chains) |
| `make xcheck` | The four-state reset simulation of every level in Icarus (`make test-xcheck` plants faults) |
| `make measure-utilization`, `-slvt`, `-channels`, `-port-clock`, `make flat-timing MODE=func CORNER=SS` | The targets that sign-off does not measure, and timing across the hierarchy (`make test-measure` feeds each a bad input); `REVISION=1g06` takes the 1.06 GHz databases and period; `measure-port-clock` with a `REVISION` other than `base` measures the top alone, since the partitions' trees are measured at the base revision and inside the top by `flat-timing` |

Build output goes to `build/`, which may be a link to a cache folder.
`make ci` passed 17 of 17 steps in 1,100 s (18 minutes) in a clean clone of commit 0da14d1 with an empty HOME, beside the top's routing and sign-offs of run 037 (earlier: 1,677 s at commit d594b6d, 1,711 s at commit c387ff0, 1,698 s at commit 82ea2c1 with nothing else running, 2,295 s at commit 800bb8f beside run 032's three detailed routers), against the 20 minutes that CI aims at; on commit 0b6d722, with the two-window pick of commit 5274934, its `floorplan-order` step failed at 57.53% placed utilization.
CI and `make signoff` count the steps that leave a status, so a run that loses its build folder fails instead of passing with no step.
Only `signoff`'s verdict SIGNOFF PASS means signed off.

# Taconite-FCE

Taconite-FCE is the fast-clear eliminate and in-place decompression engine of a desktop GPU's render backend, on the ASAP7 kit.
The driver programs a color surface over APB, and the engine walks its metadata, fills cleared 8x8 tiles with the clear color, rebuilds compressed tiles from their per-block base pixels and deltas, writes every tile back in place and rewrites each metadata line once all of its tiles are written.
A table of in-flight tiles stalls the color backend's writes to them.
The design is one top level, `fce_top`, with four copies of the lane partition `fce_lane`, one order partition `fce_order` and ten SRAM macros.
The specification is in `doc/`, starting at `doc/specification.rst`.

<img src="runs/021-top.png" width="480" alt="fce_top after placement, run 021">

*fce_top after placement on the lowered die (run 021): lanes 0 to 3 along the south edge over their AXI4 pins, the order partition at the east end of the north row under the metadata pins, the top's own logic west of it beside the `cb_` pins.*

## Status

The design is not signed off as a whole: both partitions are, in both revisions, and the top is not.
Every level was rebuilt from RTL in run 021 (commits of 2026-12-22, the record names each), on the RTL of commit 3517021.

- `fce_lane` is signed off at 0.9804 ns (1.02 GHz): SIGNOFF PASS, 28 checks, setup +10.2 ps, hold +2.6 ps (run 021, commit 2b936ee's edit list). Its ECO round resizes, swaps and moves eleven cells on the global-route database (`eco/lane_base.edits`), and the flow then routes the lane once. Its 1.06 GHz revision is signed off at 0.943 ns: SIGNOFF PASS, 29 checks with the `[frozen]` check, 159 threshold-voltage swaps, no instance added or moved.
- `fce_order` is signed off in both revisions: its rebuild repeats runs 016, 018 and 020 figure for figure (setup +11.4 ps and hold +6.1 ps at 0.9804 ns after 13 swaps from RVT to LVT; +10.4 ps and +6.1 ps at 0.943 ns after 133 swaps).
- `fce_top` is routed on the lowered die of 483.84 x 194.13 um: with the own logic placed at density 0.50 and padded, detailed routing reaches 0 violations in 34 to 39 minutes, where run 019 had stalled at 5 after 3 hours 20 minutes. Its first sign-off run failed on clock-trunk nets named as their buffers, slew on the `cfg_clear` nets and own clock-leaf slew; the flow now names the trunk nets apart, repairs slew 30% below the limit and clusters smaller leaves (commit 009b921). The rebuilt top meets setup everywhere and passes `parasitics`, `clocks`, `lvs`, `gatesim` and 16 more groups, and misses hold at FF by 4.8 ps on four scan-input paths, one slew by 7.3 ps, static IR drop by 0.04 points (1.04% against 1%), and `equiv` and `rtl` on the partitions' stitched scan inputs and three handshake registers. Flat timing shows the top's clock balance off by the partitions' tree delay: the global-route views that the top is built over give 17 to 35 ps more than the routed views. Its 1.06 GHz revision meets setup at 0.943 ns and misses the same items.

Every open item stands in `signoff/pending` with its figure.
`TABLE_DEPTH` is 32, because each partition synthesizes to about 30,000 cells against the 20,000 and 21,000 planned, so every accepted depth lands well above the 111,000 planned and the smallest comes nearest.

## Targets and measured results

Figures come from the runs named (the records under `runs/` give each commit); run 021's are from commits of 2026-12-22.
Sign-off slack is at 0.9804 ns with extracted parasitics, 5% OCV, 30 ps setup and 8 ps hold uncertainty and the SRAM derate, in the function and shift modes at SS, TT and FF; the 1.06 GHz revision's at 0.943 ns.

| Target | Specification | Measured | Source | State |
| --- | --- | --- | --- | --- |
| Main clock 1.02 GHz, fce_lane | setup and hold met at 0.980 ns | setup +10.2 ps, hold +2.6 ps | run 021, `signoff` (SIGNOFF PASS) | met |
| Main clock 1.02 GHz, fce_order | setup and hold met at 0.980 ns | setup +11.4 ps, hold +6.1 ps, after an ECO round of 13 RVT-to-LVT swaps (was -5.1 ps) | runs 018 and 021, `signoff` (SIGNOFF PASS) | met |
| Main clock 1.02 GHz, fce_top | setup and hold met at 0.980 ns | setup met; hold -4.8 ps at FF on 4 paths from `scan_in[0]` (second top); the first top, timed without its trunk's wires, had -21.7 ps and -62.0 ps | run 021, `signoff` | open |
| Main clock 1.06 GHz by ECO | setup and hold met at 0.943 ns, at most 2% of instances added or moved | fce_lane: setup +10.1 ps, hold +2.6 ps, 159 threshold-voltage swaps, 0% added or moved; fce_order: setup +10.4 ps, hold +6.1 ps, 133 swaps, 0%; fce_top: setup met at 0.943 ns, hold -4.8 ps at FF as in the base | run 021, `signoff` (SIGNOFF PASS for fce_lane_1g06 and fce_order_1g06) | met at the partitions, open at the top |
| Throughput, RGBA8 | at most 2,000 cycles per 1,000 tiles at the L2 latencies that 2 x `TABLE_DEPTH` leaves | 2,000 at read latency 19 and write latency 18 (2,211 on the RTL of commit 0b23e2b) | bench run `test=workload`, commit 3517021; sign-off's bench in run 021 | met, no margin |
| Cells, fce_lane | about 20,000 | 30,903 synthesized, 34,531 routed with 3,303 hold buffers | run 021 | over the estimate |
| Cells, fce_order | about 21,000 | 30,258 synthesized, 32,031 routed with 1,697 hold buffers | run 021 | over the estimate |
| Cells, fce_top own logic | about 14,000 | 14,500 placed with 3,445 port buffers; 18,693 routed with 3,515 hold buffers (second top) | run 021 | over the estimate by the hold buffers |
| Die area | lane 14,050, order 11,700, top 97,000 um2 | lane 14,041, order 11,580, top 93,928 um2 | run 021, `signoff` goals at every level | met |
| Utilization, fce_lane | 48% routed, within a point | 48.07% | run 021, `make measure-utilization` | met |
| Utilization, fce_order | 56% routed, within a point | 56.97% | run 021, `make measure-utilization` | met |
| Channels between partitions | at most 8 um | 6.48 um between lanes, 6.75 um between the rows | run 021, `make measure-channels` | met |
| SLVT share per level | at most 28% | lane 10.45%, order 7.32%, top 5.41%; 1.06 GHz revision: lane 10.45%, order 7.33% | run 021, `make measure-slvt` | met |
| Static IR drop | 2% per partition, 1% at the top | lane 0.44% on VDD and 0.50% on VSS (0.46% and 0.52% at 0.943 ns), order 0.62% (0.65%); top 1.01% on VDD and 1.04% on VSS at the order partition's pins (second top) | run 021, `signoff` | met at the partitions, missed at the top by 0.04 points |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS clean at every level in the base revision; at the top's 1.06 GHz revision LVS passes once its configuration names the partitions' 1.06 GHz layouts, and DRC was not run again after that fix | run 021, `signoff` | met in the base revision, open at the top's 1.06 GHz revision |
| Clock-pin slew | at most 60 ps at TT | within 60 ps at every level (sign-off's `clocks` passes; the first top had 69.3 ps on 22 own register pins) | run 021, `signoff` | met |
| Data slew | at most the library's 320 ps | within it at both partitions; top 327.3 ps at SS on one pin (second top; 396.2 ps on the `cfg_clear` nets in the first) | run 021, `signoff` | met at the partitions, missed at the top |
| Timing across the hierarchy | setup and hold met flat, port registers within 30 ps of the flat mean | second top: setup +16.3 ps at SS; hold -44.6 ps at FF (function) and -35.6 ps (shift); the order partition's port registers up to 49.6 ps from the flat mean, the lanes' within 20.6 ps in the function mode and up to 37.7 ps in the shift mode | run 021, `make flat-timing` | missed, open |
| Scan | chains of at most 4,000 flip-flops, shift passes | lane 2,875 and 2,876, order 2 x 2,567, top chains of 446 to 2,878 flip-flops; the shift simulation passes on both routed partitions and on the routed top with them (1,562 s) | run 021, `make scan-shift-lane`, `-order`, `-top` | met |
| Testbench | every run passes | 12 of 12 on the RTL and in sign-off's bench and gate simulation of both partitions | `tb/bench.sh`; run 021, `signoff` | met |
| Coverage | 90% of lines and branches | 100% of lines and branches at both partitions | run 021, `signoff` | met |
| Mutants | 85% of 30, 70% of 20 in control | lane 30/30 and 19/20, order 30/30 and 20/20 | runs 015, 018 and 021, `signoff` | met |
| Ordering rules, Murphi | no error, expected counterexamples | 36 of 36 runs as expected, on the pick before commit 3517021 | `make model` | not rerun; the models have one lane, and the change reorders only tiles of different lanes |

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
| `make ci` | The test command: model tests, sign-off of lock, design, bench, mutants and coverage at every level, both partitions placed with the CI gate and the floorplan check, the tests that both checks fail on bad inputs, sign-off's early run at every level, and the check that the 1.06 GHz configurations follow the base ones |
| `make signoff` | Every level from RTL to GDS and `signoff run` on each, then each level's 1.06 GHz round and its `signoff run`, the project's own checks, flat timing of both revisions and the hand-off views (34 steps; hours, outside CI; not yet run end to end: runs 015 to 021 made its steps separately, run 021 from an empty build/ in about four and a half hours with two extra lane rounds and one extra top). The lane is routed once, after its ECO round on the global-route database; the top is placed and routed over the partitions' base global-route views while they route, and signed off over their routed views (run 021 found those views' tree delays 17 to 35 ps above the routed ones, which the top's clock balance does not yet correct) |
| `make handoff` | The hand-off views of every level and both revisions from the routed databases (`build/handoff/base`, `build/handoff/1g06`): GDS, netlist, SPEF, the flow's SDC, and for the partitions LEF and Liberty at SS, TT and FF |
| `tb/bench.sh` | The top-level testbench's twelve runs |
| `make model` | The Murphi models of the ordering rules, outside CI |
| `make lane-final`, `make order-final` | A partition from RTL to GDS (`lane-place`, `lane-cts`, `lane-grt`, `lane-route` stop earlier) |
| `make lane-eco`, `make order-eco` | One ECO round on a partition, to GDS as the flow variant `eco`: timing repair, threshold-voltage repair (`ECO_VT_MARGIN`), listed resizes, swaps, splits and buffers (`ECO_EDITS`), then detailed routing of the released nets on the routed database, or with `ECO_FROM_GRT=1` on the global-route database followed by the flow's own routing (`ECO_SPEF_DIR=global-route` times a block that was never routed on its global routes; `ECO_ROUND_ONLY=1` stops once the edited global-route database is written); `scripts/signoff.sh` gives the settings of the signed-off rounds |
| `make lane-1g06`, `make order-1g06`, `make top-1g06` | The 1.06 GHz revision's round on a level's base database at 0.943 ns by threshold-voltage swaps (`eco/vt_swap.tcl`), to GDS as the flow variant `1g06`, signed off by `signoff/LEVEL_1g06.toml` |
| `make top-final TOP_VIEWS=$PWD/build/top_views_grt TOP_VIEW_SOURCE=grt TOP_LANE_VARIANT=base TOP_ORDER_VARIANT=base` | The top level over the partitions' base global-route views, to GDS with the routed partitions' layouts merged; `make top-views TOP_VIEWS=$PWD/build/top_views_final TOP_VIEW_SOURCE=final` writes the routed views that sign-off reads |
| `make check-floorplan` | The floorplan and scan targets on the placed partitions |
| `make scan-shift-lane`, `-order`, `-top` | The scan shift simulation of a level's netlist through every chain (`make test-scan-shift` plants broken chains) |
| `make xcheck` | The four-state reset simulation of every level in Icarus (`make test-xcheck` plants faults) |
| `make measure-utilization`, `-slvt`, `-channels`, `-port-clock`, `make flat-timing MODE=func CORNER=SS` | The targets that sign-off does not measure, and timing across the hierarchy (`make test-measure` feeds each a bad input); `REVISION=1g06` takes the 1.06 GHz databases and period |

Build output goes to `build/`, which may be a link to a cache folder.
`make ci` passed 15 of 15 steps in 48 minutes in a clean clone with an empty HOME (commit 66350a0's CI script at the state of a32f694) while three place-and-route runs loaded the machine (load 15 to 46); it has 16 steps since the check of the 1.06 GHz configurations was added, and its time on a quiet machine is not measured, against the 20 minutes that CI aims at.
CI and `make signoff` count the steps that leave a status, so a run that loses its build folder fails instead of passing with no step.
Only `signoff`'s verdict SIGNOFF PASS means signed off.

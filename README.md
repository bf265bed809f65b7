# Taconite-FCE

Taconite-FCE is the fast-clear eliminate and in-place decompression engine of a desktop GPU's render backend, on the ASAP7 kit.
The driver programs a color surface over APB, and the engine walks its metadata, fills cleared 8x8 tiles with the clear color, rebuilds compressed tiles from their per-block base pixels and deltas, writes every tile back in place and rewrites each metadata line once all of its tiles are written.
A table of in-flight tiles stalls the color backend's writes to them.
The design is one top level, `fce_top`, with four copies of the lane partition `fce_lane`, one order partition `fce_order` and ten SRAM macros.
The specification is in `doc/`, starting at `doc/specification.rst`.

<img src="runs/017-top.png" width="480" alt="fce_top at global route, run 017">

*fce_top at global route on the lowered die (run 017): lanes 0 to 3 along the south edge over their AXI4 pins, the order partition at the east end of the north row under the metadata pins, the top's own logic west of it beside the `cb_` pins.*

## Status

The design is not signed off as a whole.
The RTL is that of commit 3517021, which changed only the order partition: its pick dispatches the first tile of its window whose lane has a free slot, and a completed slot is offered again in the cycle of its release, so the workload run meets 2,000 cycles per 1,000 tiles at the L2 latencies that the covered round trip leaves (run 016).
Both partitions were rebuilt from RTL to GDS on the floorplans of commit 1ea4102 and run through `signoff` at 0.9804 ns (1.02 GHz):

- `fce_lane` (run 015) meets slack (setup +11.5 ps, hold +4.3 ps, against -36.4 and -8.0 ps in run 013) and passes 25 checks. It fails clock-pin slew at TT on one clock leaf (62.9 ps on 5 pins against 60 ps) and data slew at SS on one placement-repair net (333.4 ps on 17 pins against 320 ps).
- `fce_order` (run 016) passes 27 checks and misses setup by 5.1 ps on one input from the top's logic through four hold buffers; its recorded figures are run 012's, from the earlier floorplan.
- The misses of each partition are answered by an ECO round on its routed database (`make lane-eco`, `make order-eco`), which sign-off's configurations and `make signoff` read. The order partition's round routed clean but left its miss at -5.1 ps, because the flow's timing, which the round repairs by, puts that input 8.5 ps better than sign-off does (run 016). The lane's round has no result yet.
- `fce_top` reached global route on the lowered die of 483.84 x 194.13 um (93,928 um2) with its own clock trunk, at +8.8 ps setup and +5.5 ps hold at 0.943 ns and no overflow (run 017), over the partitions' global-route views. It has not been routed or signed off on this floorplan; its last sign-off run (run 014, earlier floorplan) failed slack, clocks, IR drop and levels.

Every open item stands in `signoff/pending` with its figure.
There is no 1.06 GHz ECO yet.
`TABLE_DEPTH` is 32, because each partition synthesizes to about 30,000 cells against the 20,000 and 21,000 planned, so every accepted depth lands well above the 111,000 planned and the smallest comes nearest.

## Targets and measured results

Figures come from the runs named, on commits of 2026-12-20 and 2026-12-21 (the records under `runs/` give each commit).
Sign-off slack is at 0.9804 ns with extracted parasitics, 5% OCV, 30 ps setup and 8 ps hold uncertainty and the SRAM derate, in the function and shift modes at SS, TT and FF.
Run 015 is the lane before its ECO round; run 016's figures hold before and after the order partition's.

| Target | Specification | Measured | Source | State |
| --- | --- | --- | --- | --- |
| Main clock 1.02 GHz, fce_lane | setup and hold met at 0.980 ns | setup +11.5 ps, hold +4.3 ps | run 015, `signoff` | met |
| Main clock 1.02 GHz, fce_order | setup and hold met at 0.980 ns | setup -5.1 ps (1 endpoint, `lreq_tile_addr[11]`), hold +6.1 ps, before and after its ECO round | run 016, `signoff` | missed by 5.1 ps |
| Main clock 1.02 GHz, fce_top | setup and hold met at 0.980 ns | +8.8 ps setup and +5.5 ps hold at 0.943 ns at global route, over the partitions' global-route views; last sign-off -76.4 ps setup and -7.6 ps hold on the earlier floorplan | run 017, flow; run 014, `signoff` | open |
| Main clock 1.06 GHz by ECO | 0.943 ns | no ECO yet | | open |
| Throughput, RGBA8 | at most 2,000 cycles per 1,000 tiles at the L2 latencies that 2 x `TABLE_DEPTH` leaves | 2,000 at read latency 19 and write latency 18 (2,211 on the RTL of commit 0b23e2b) | bench run `test=workload`, commit 3517021 | met, no margin |
| Cells, fce_lane | about 20,000 | 30,903 synthesized, 34,531 routed with 3,303 hold buffers | run 015 | over the estimate |
| Cells, fce_order | about 21,000 | 30,258 synthesized, 32,033 routed with 1,697 hold buffers | run 016 | over the estimate |
| Cells, fce_top own logic | about 14,000 | 14,404 placed with 3,445 port buffers, 3,865 hold buffers at global route | run 017 | over the estimate by the hold buffers |
| Die area | lane 14,050, order 11,700, top 97,000 um2 | lane 14,041, order 11,580, top 93,928 um2 (not yet routed) | runs 015 to 017, `signoff` goals at the partitions | met at the partitions, open at the top |
| Utilization, fce_lane | 48% routed, within a point | 48.06% | run 015, `make measure-utilization` | met |
| Utilization, fce_order | 56% routed, within a point | 56.97% | run 016, `make measure-utilization` | met |
| Channels between partitions | at most 8 um | 6.48 um between lanes, 6.75 um between the rows | `make measure-channels` on run 017 | met |
| SLVT share per level | at most 28% | lane 10.44%, order 7.32% routed; top 6.37% at global route | runs 015 to 017, `make measure-slvt` | met |
| Static IR drop | 2% per partition, 1% at the top | lane 0.50%, order 0.62%; top 7.3% (VDD) on the earlier floorplan, its grid since rebuilt (commit c96c320) | runs 015, 016 and 014, `signoff` | met at the partitions, open at the top |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS clean at both partitions | runs 015 and 016, `signoff` | met at the partitions, open at the top |
| Clock-pin slew | at most 60 ps at TT | lane 62.9 ps on 5 pins of one leaf, order 48.5 ps; the top's partition clock pins 26.4 ps at the worst corner, estimated at global route | runs 015 to 017 | missed at the lane, ECO round open |
| Data slew | at most the library's 320 ps | lane 333.4 ps at SS on 17 pins of one net, order 286.0 ps | runs 015 and 016, `signoff` | missed at the lane, ECO round open |
| Timing across the hierarchy | setup and hold met flat, port registers within 30 ps of the flat mean | not measured on the lowered floorplan; on runs 012 to 014 setup -96.7 ps and hold -38.9 ps in the function mode, port registers up to 63.7 ps from the flat mean | `make flat-timing` on runs 012 to 014 | missed, open |
| Scan | chains of at most 4,000 flip-flops, shift passes | lane 2,875 and 2,876, order 2 x 2,567 flip-flops in runs 015 and 016; the shift simulation last passed on runs 012 to 014 | `make scan-shift-lane`, `-order`, `-top` | not rerun |
| Testbench | every run passes | 12 of 12 on the RTL and in sign-off's bench and gate simulation of both partitions | `tb/bench.sh`; runs 015 and 016, `signoff` | met |
| Coverage | 90% of lines and branches | 100% of lines and branches at both partitions | runs 015 and 016, `signoff` | met |
| Mutants | 85% of 30, 70% of 20 in control | lane 30/30 and 19/20, order 30/30 and 20/20 | runs 015 and 016, `signoff` | met |
| Ordering rules, Murphi | no error, expected counterexamples | 36 of 36 runs as expected, on the pick before commit 3517021 | `make model` | not rerun; the models have one lane, and the change reorders only tiles of different lanes |

The outlines that the limits hold:

| Level | Die (um) | Die area (um2) | Core (um) | Utilization |
| --- | --- | --- | --- | --- |
| fce_lane | 112.32 x 125.01 | 14,041 | 110.16 x 122.85 | 48.06% (run 015) |
| fce_order | 234.36 x 49.41 | 11,580 | 232.20 x 47.25 | 56.97% (run 016) |
| fce_top | 483.84 x 194.13 | 93,928 | 481.68 x 191.97 | partitions and own logic |

## Building and testing

Tools: the `signoff` command installed on this machine is the project's sign-off and is required; so are OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
The Murphi models need the Debian package `rumur` (`make -C murphi tools`).

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, sign-off of lock, design, bench, mutants and coverage at every level, both partitions placed with the CI gate and the floorplan check, the tests that both checks fail on bad inputs, and sign-off's early run at every level |
| `make signoff` | Every level from RTL to GDS, the partitions first with their ECO rounds and the top over their routed views, then `signoff run` on each level and the project's own checks (hours, outside CI; not yet run end to end: runs 015 to 017 made its partition steps separately, and the top has not been routed on the lowered floorplan) |
| `make handoff` | The hand-off views of every level from the routed databases: GDS, netlist, SPEF, SDC, LEF and Liberty at SS, TT and FF |
| `tb/bench.sh` | The top-level testbench's twelve runs |
| `make model` | The Murphi models of the ordering rules, outside CI |
| `make lane-final`, `make order-final` | A partition from RTL to GDS (`lane-place`, `lane-cts`, `lane-grt`, `lane-route` stop earlier) |
| `make lane-eco`, `make order-eco` | One ECO round on a partition's routed database, to GDS as the flow variant `eco`: timing repair, listed resizes, swaps and buffers (`ECO_EDITS`), incremental global routing and detailed routing of the released nets; `scripts/signoff.sh` gives the settings of the signed-off rounds |
| `make top-final TOP_VIEWS=$PWD/build/top_views_final TOP_VIEW_SOURCE=final` | The top level over the routed partitions' views, to GDS |
| `make check-floorplan` | The floorplan and scan targets on the placed partitions |
| `make scan-shift-lane`, `-order`, `-top` | The scan shift simulation of a level's netlist through every chain (`make test-scan-shift` plants broken chains) |
| `make xcheck` | The four-state reset simulation of every level in Icarus (`make test-xcheck` plants faults) |
| `make measure-utilization`, `-slvt`, `-channels`, `-port-clock`, `make flat-timing MODE=func CORNER=SS` | The targets that sign-off does not measure, and timing across the hierarchy (`make test-measure` feeds each a bad input) |

Build output goes to `build/`, which may be a link to a cache folder.
`make ci` passed 15 of 15 steps in 48 minutes in a clean clone with an empty HOME (commit 66350a0's CI script at the state of a32f694) while three place-and-route runs loaded the machine (load 15 to 46); its time on a quiet machine is not measured, against the 20 minutes that CI aims at.
CI and `make signoff` count the steps that leave a status, so a run that loses its build folder fails instead of passing with no step.
Only `signoff`'s verdict SIGNOFF PASS means signed off.

# Taconite-FCE

Taconite-FCE is the fast-clear eliminate and in-place decompression engine of a desktop GPU's render backend, on the ASAP7 kit.
The driver programs a color surface over APB, and the engine walks its metadata, fills cleared 8x8 tiles with the clear color, rebuilds compressed tiles from their per-block base pixels and deltas, writes every tile back in place and rewrites each metadata line once all of its tiles are written.
A table of in-flight tiles stalls the color backend's writes to them.
The design is one top level, `fce_top`, with four copies of the lane partition `fce_lane`, one order partition `fce_order` and ten SRAM macros.
The specification is in `doc/`, starting at `doc/specification.rst`.

<img src="runs/014-top.png" width="480" alt="fce_top routed, run 014">

*fce_top routed (run 014): lanes 0 to 3 along the south edge over their AXI4 pins, the order partition in the north row under the metadata pins, the top's own logic west of it beside the APB, clock and scan pins.*

## Status

The design is not signed off as a whole.
The RTL is frozen at commit 0b23e2b: the last changes registered the lane's `axi_rid` bare and rebuilt its write-data port so that `axi_wready` drives no wide load (run 010).
Every level is routed to GDS with no router violation and has had a full `signoff` run in both modes at 0.9804 ns (1.02 GHz):

- `fce_order` is signed off (SIGNOFF PASS, run 012), after its one net of fanout 126 was split before detailed routing.
- `fce_lane` fails `slack` (setup -36.4 ps on 26 `axi_rdata` inputs whose hold buffers take the setup budget, hold -8.0 ps at FF on 2) and `electrical` (one scan-enable net at 339 ps of slew at SS against 320 ps) (run 013). Its rebuilt clock tree put the port registers within 23 ps of the mean and met the clock-pin slew limit, which run 010 missed.
- `fce_top` fails `slack` (setup -76.4 ps on lane 3's inputs through hold buffers added against the lane's earlier views, hold -7.6 ps on one input), `clocks` (60.5 ps of clock-pin slew at TT on 3 pins), `ir` (7.3% static drop against 1%, in the channel between the rows) and `levels` (the lane is not signed off) (run 014); its `record` waits for a run that meets them.

Every open item stands in `signoff/pending` with its figure.
There is no 1.06 GHz ECO yet.
`TABLE_DEPTH` is 32, because each partition synthesizes to about 31,000 cells against the 20,000 and 21,000 planned, so every accepted depth lands well above the 111,000 planned and the smallest comes nearest.

## Targets and measured results

Figures come from the runs named, on commits of 2026-12-20 and 2026-12-21 (the records under `runs/` give each commit).
Sign-off slack is at 0.9804 ns with extracted parasitics, 5% OCV, 30 ps setup and 8 ps hold uncertainty and the SRAM derate, in the function and shift modes at SS, TT and FF.

| Target | Specification | Measured | Source | State |
| --- | --- | --- | --- | --- |
| Main clock 1.02 GHz, fce_order | setup and hold met at 0.980 ns | setup +5.9 ps, hold +4.6 ps | run 012, `signoff` (SIGNOFF PASS) | met |
| Main clock 1.02 GHz, fce_lane | setup and hold met at 0.980 ns | setup -36.4 ps (26 endpoints, `axi_rdata` inputs), hold -8.0 ps at FF (2 endpoints) | run 013, `signoff` | missed |
| Main clock 1.02 GHz, fce_top | setup and hold met at 0.980 ns | setup -76.4 ps (144 endpoints, lane 3's AXI4 inputs), hold -7.6 ps at SS and -3.9 ps at FF (`cb_aw_addr[32]`, up to 7 endpoints) | run 014, `signoff` | missed |
| Main clock 1.06 GHz by ECO | 0.943 ns | no ECO yet | | open |
| Throughput, RGBA8 | at most 2,000 cycles per 1,000 tiles | 2,000 (read and write latency 4 cycles) | bench run `test=workload` | met, no margin |
| Cells, fce_lane | about 20,000 | 30,903 synthesized, 34,596 routed with 3,434 hold buffers | run 013 | over the estimate |
| Cells, fce_order | about 21,000 | 30,427 synthesized, 31,613 routed | run 012 | over the estimate |
| Cells, fce_top own logic | about 14,000 | 10,797 synthesized, 25,006 routed with 3,445 port buffers and 9,961 hold buffers | run 014 | over the estimate by the hold buffers |
| Utilization, fce_lane | 48% routed, within a point | 48.14% | run 013, `make measure-utilization` | met |
| Utilization, fce_order | 56% routed, within a point | 56.39% | run 012, `make measure-utilization` | met |
| Channels between partitions | at most 8 um | 6.48 um between lanes, 6.75 um between the rows | `make measure-channels` on run 014 | met |
| SLVT share per level | at most 28% | lane 12.61%, order 9.35%, top 4.09%, routed | runs 012 to 014, `make measure-slvt` | met |
| Static IR drop | 2% per partition, 1% at the top | order 0.63%, lane 0.51%, top 7.3% (VDD) and 6.9% (VSS) in the channel between the rows | runs 012 to 014, `signoff` | met at the partitions, missed at the top |
| Routing, DRC, LVS | clean | 0 router violations at every level; DRC and LVS clean at the partitions; top LVS clean and DRC clean on the 216 windows that sign-off drew | runs 012 to 014, `signoff` | met |
| Clock-pin slew | at most 60 ps at TT | lane 57.1 ps, order 40.3 ps, top 60.5 ps on 3 of 3,095 pins | runs 012 to 014, `signoff` | met at the partitions, missed at the top by 0.5 ps |
| Timing across the hierarchy | setup and hold met flat, port registers within 30 ps of the flat mean | function mode: setup -96.7 ps at SS (lane 3's `axi_rdata[127]`), hold -38.9 ps at FF (`cb_aw_addr[32]`); shift mode: setup +4,224 ps at SS, hold -42.7 ps at FF; port registers of lanes 2 and 3 and the order partition up to 63.7 ps from the flat mean at SS | `make flat-timing` on runs 012 to 014 | missed |
| Scan | chains of at most 4,000 flip-flops, shift passes | lane 2,875 and 2,876, order 2 x 2,567, each shifted clean through its routed netlist (runs 010, 009); the top's 12 chains (446 to 2,877 flip-flops) shifted clean through the routed top with the routed partitions (run 014, 2,941 shifts) | `make scan-shift-lane`, `-order`, `-top` | met |
| Testbench | every run passes | 12 of 12 at every level, and on every level's synthesized and routed netlists (gatesim) | runs 012 to 014, `signoff` | met |
| Coverage | 90% of lines and branches | 100% of lines and branches at every level | `signoff`, in CI | met |
| Mutants | 85% of 30, 70% of 20 in control | top 28/30 and 20/20, lane 30/30 and 19/20, order 30/30 and 20/20 | `signoff`, in CI | met |
| Ordering rules, Murphi | no error, expected counterexamples | 36 of 36 runs as expected | `make model` | met |

The RTL freeze gives these outlines, which the limits do not hold yet:

| Level | Die (um) | Die area (um2) | Core (um) | Utilization |
| --- | --- | --- | --- | --- |
| fce_lane | 112.32 x 125.01 | 14,041 | 110.16 x 122.85 | 48.14% (run 013) |
| fce_order | 155.79 x 73.17 | 11,399 | 153.63 x 71.01 | 56.39% (run 012) |
| fce_top | 483.84 x 217.89 | 105,424 | 481.68 x 215.73 | partitions and own logic |

## Building and testing

Tools: the `signoff` command installed on this machine is the project's sign-off and is required; so are OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
The Murphi models need the Debian package `rumur` (`make -C murphi tools`).

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, sign-off of lock, design, bench, mutants and coverage at every level, both partitions placed with the CI gate and the floorplan check, the tests that both checks fail on bad inputs, and sign-off's early run at every level |
| `make signoff` | Every level from RTL to GDS, the partitions first and the top over their routed views, then `signoff run` on each level and the project's own checks (hours, outside CI; not yet run end to end: runs 012 to 014 made its steps separately, the top's flow over the lane's earlier views as run 014 says; `make xcheck` passes on the synthesized netlists of the same runs) |
| `make handoff` | The hand-off views of every level from the routed databases: GDS, netlist, SPEF, SDC, LEF and Liberty at SS, TT and FF |
| `tb/bench.sh` | The top-level testbench's twelve runs |
| `make model` | The Murphi models of the ordering rules, outside CI |
| `make lane-final`, `make order-final` | A partition from RTL to GDS (`lane-place`, `lane-cts`, `lane-grt`, `lane-route` stop earlier) |
| `make top-final TOP_VIEWS=$PWD/build/top_views_final TOP_VIEW_SOURCE=final` | The top level over the routed partitions' views, to GDS |
| `make check-floorplan` | The floorplan and scan targets on the placed partitions |
| `make scan-shift-lane`, `-order`, `-top` | The scan shift simulation of a level's netlist through every chain (`make test-scan-shift` plants broken chains) |
| `make xcheck` | The four-state reset simulation of every level in Icarus (`make test-xcheck` plants faults) |
| `make measure-utilization`, `-slvt`, `-channels`, `-port-clock`, `make flat-timing MODE=func CORNER=SS` | The targets that sign-off does not measure, and timing across the hierarchy (`make test-measure` feeds each a bad input) |

Build output goes to `build/`, which may be a link to a cache folder.
`make ci` took 37 minutes in a clean clone with an empty HOME (14 steps passed, commit 90e6464) while the top's sign-off run shared the machine, against the 20 minutes that CI aims at.
CI and `make signoff` count the steps that leave a status, so a run that loses its build folder fails instead of passing with no step.
Only `signoff`'s verdict SIGNOFF PASS means signed off.

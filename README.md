# Taconite-FCE

Taconite-FCE is the fast-clear eliminate and in-place decompression engine of a desktop GPU's render backend, on the ASAP7 kit.
The driver programs a color surface over APB, and the engine walks its metadata, fills cleared 8x8 tiles with the clear color, rebuilds compressed tiles from their per-block base pixels and deltas, writes every tile back in place and rewrites each metadata line once all of its tiles are written.
A table of in-flight tiles stalls the color backend's writes to them.
The design is one top level, `fce_top`, with four copies of the lane partition `fce_lane`, one order partition `fce_order` and ten SRAM macros.
The specification is in `doc/`, starting at `doc/specification.rst`.

<img src="runs/007-top.png" width="480" alt="fce_top placed, run 007">

*fce_top after detailed placement (run 007): lanes 0 to 3 along the south edge over their AXI4 pins, the order partition in the north row under the metadata pins, the top's own logic west of it beside the APB, clock and scan pins.*

## Status

The design is not signed off.
The RTL, the testbench, the Murphi models, the constraints and the flow through detailed placement exist for every level, and the partitions meet the trial timing gate.
No level has been routed to completion, so there is no GDS, full `signoff` run or 1.06 GHz ECO, and the RTL is not frozen.
A first clock tree of the lane (run 006) reached global routing with no overflow, a register latency spread of 32 ps and 2,894 hold buffers after the tree, and its detailed routing was stopped unfinished at 11,831 violations.
The order partition's first tree (run 008) left -14.3 ps at SS, almost all of it on the bound of the `rst_n` path, whose set_max_delay counts the tree latency on the launch side only.
The top's worst placed path is a scan output that crosses the die from lane 3 (run 007), which the partition's scan pin placement should shorten.
`TABLE_DEPTH` is 32, because each partition synthesizes to about 31,000 cells against the 20,000 and 21,000 planned, so every accepted depth lands well above the 111,000 planned and the smallest comes nearest (see `signoff/pending`).

## Targets and measured results

Figures come from the runs named, all on commits of 2026-12-20 (the records under `runs/` give each commit).
Slack is at SS with 5% OCV, 30 ps setup uncertainty, the SRAM derate and the scan flip-flops in, with ideal clocks, since no tree is built yet.

| Target | Specification | Measured | Source | State |
| --- | --- | --- | --- | --- |
| Placed setup slack at 0.943 ns, fce_lane | +20 ps or better | +33.6 ps | run 004 | met |
| Placed setup slack at 0.943 ns, fce_order | +20 ps or better | +28.0 ps | run 004 | met |
| Placed setup slack at 0.943 ns, fce_top | +20 ps or better | -20.0 ps on one path, lane 3's scan output to `scan_out[7]`; every functional interface +106 ps or better | run 007 | missed by 40 ps on the scan path |
| Hold at FF, placed, ideal clocks | not negative | lane +9.8 ps, order +10.0 ps, top +9.7 ps | runs 004 and 007 | met before the tree |
| Main clock 1.02 GHz, routed, sign-off | 0.980 ns | not routed | | open |
| Main clock 1.06 GHz by ECO | 0.943 ns | not routed | | open |
| Throughput, RGBA8 | at most 2,000 cycles per 1,000 tiles | 2,000 (read and write latency 4 cycles) | bench run `test=workload` | met, no margin |
| Cells, fce_lane | about 20,000 | 31,331 synthesized, 31,298 placed | run 004 | over the estimate |
| Cells, fce_order | about 21,000 | 30,429 synthesized, 30,236 placed | run 004 | over the estimate |
| Cells, fce_top own logic | about 14,000 | 10,797 synthesized, 14,462 placed with 3,445 port buffers | run 007 | near the estimate |
| Cells, all levels | about 111,000 | 169,890 placed (4 x 31,298 + 30,236 + 14,462) | runs 004 and 007 | 53% over |
| Die | outline from the utilization targets | 483.84 x 217.89 um | run 007 | not yet a locked limit |
| Utilization, fce_lane | 48% routed | 45.10% placed | run 004 | routed figure open |
| Utilization, fce_order | 56% routed | 54.66% placed | run 004 | routed figure open |
| SLVT share per level | at most 28% | lane 10.6%, order 9.8%, top 6.4% placed | runs 004 and 007 | met so far |
| Testbench | every run passes | 12 of 12 at every level | `signoff run --only bench` | met |
| Mutants | 85% of 30, 70% of 20 in control | top 27/30 and 20/20, lane 30/30 and 20/20, order 30/30 and 20/20 | `signoff run --only mutants` | met, 3 survivors at the top explained in `doc/verification.rst` |
| Ordering rules, Murphi | no error, expected counterexamples | 36 of 36 runs as expected | `make model` | met |
| Coverage, gate simulation, equivalence, crossings, layout, IR drop, DRC, LVS | as in `signoff help checks` | not run | | open until the first routed databases |

## Building and testing

Tools: the `signoff` command installed on this machine is the project's sign-off and is required; so are OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
The Murphi models need the Debian package `rumur` (`make -C murphi tools`).

| Command | What it does |
| --- | --- |
| `make ci` | The test command: model tests, sign-off of lock, design, bench, mutants and coverage at every level, both partitions placed with the CI gate and the floorplan check, the tests that both checks fail on bad inputs, and sign-off's early run at every level |
| `make signoff` | Every level from RTL to GDS, the partitions first and the top over their routed views, then `signoff run` on each level and the project's own checks (hours, outside CI) |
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
`make ci` took 37 minutes in a clean clone with an empty HOME (14 steps passed, commit ce0759b), of which about 13 went to a second synthesis of the lane, because the placement step after the CI gate does not reuse the gate's stages.
Only `signoff`'s verdict SIGNOFF PASS means signed off.

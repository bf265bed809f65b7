Run records
===========

Each record is one run of the partition flow, with its cause, its results and what it left open.
Slack is at 0.943 ns with OCV derates, the SRAM derate, uncertainty and scan flops in, setup at SS and hold at FF, except for runs that reached sign-off, which time 0.9804 ns on extracted parasitics in every mode and corner.
Utilization is standard-cell area with taps, without fill and decap, over the core less the macro footprints.
DRC counts the router's violations and sign-off's DRC markers on routed runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Core (um)
     - Cells
     - Utilization
     - Commit date
   * - 001
     - fce_lane
     - detailed placement
     - +1.2
     - 0.0
     - +9.4
     - 0.099
     - not routed
     - 110.16 x 130.95
     - 33,577
     - 44.56%
     - 2026-12-20
   * - 001
     - fce_order
     - detailed placement
     - -0.3
     - -0.3
     - +9.9
     - 0.100
     - not routed
     - 170.10 x 84.24
     - 34,238
     - 42.77%
     - 2026-12-20
   * - 002
     - fce_lane
     - detailed placement
     - +22.0
     - 0.0
     - +8.7
     - 0.100
     - not routed
     - 110.16 x 128.52
     - 32,721
     - 45.96%
     - 2026-12-20
   * - 002
     - fce_order
     - detailed placement
     - +15.8
     - 0.0
     - +10.1
     - 0.099
     - not routed
     - 170.10 x 71.01
     - 34,151
     - 53.49%
     - 2026-12-20
   * - 003
     - fce_order
     - detailed placement
     - +27.1
     - 0.0
     - +10.2
     - 0.099
     - not routed
     - 170.10 x 71.01
     - 34,153
     - 53.49%
     - 2026-12-20
   * - 004
     - fce_lane
     - detailed placement
     - +33.6
     - 0.0
     - +9.8
     - 0.099
     - not routed
     - 110.16 x 122.85
     - 31,298
     - 45.10%
     - 2026-12-20
   * - 004
     - fce_order
     - detailed placement
     - +28.0
     - 0.0
     - +10.0
     - 0.099
     - not routed
     - 153.63 x 71.01
     - 30,236
     - 54.66%
     - 2026-12-20
   * - 005
     - fce_lane
     - clock tree (trial)
     - -152.7
     - -867
     - -81.7
     - 0.100
     - not routed
     - 110.16 x 128.52
     - 32,721 before the tree
     - 45.96% before the tree
     - 2026-12-20
   * - 006
     - fce_lane
     - global route, detailed route stopped
     - -113.1
     - -609
     - -3.8
     - 0
     - not routed
     - 110.16 x 122.85
     - 34,785
     - 48.06%
     - 2026-12-20
   * - 007
     - fce_top
     - detailed placement
     - -20.0
     - -20.0
     - +9.7
     - 0.099
     - not routed
     - 481.68 x 215.73
     - 14,462 own
     - 6.93% outside the partitions
     - 2026-12-20
   * - 008
     - fce_order
     - clock tree
     - -14.3
     - -30.8
     - +10.0
     - not routed
     - not routed
     - 153.63 x 71.01
     - 31,539
     - 56.32%
     - 2026-12-20
   * - 009
     - fce_order
     - GDS, sign-off at 0.9804 ns
     - +5.2
     - 0.0
     - +5.2
     - 0
     - 0
     - 153.63 x 71.01
     - 31,612
     - 56.38%
     - 2026-12-21
   * - 010
     - fce_lane
     - GDS, sign-off at 0.9804 ns
     - -21.4
     - -610
     - -13.3
     - 0
     - 0
     - 110.16 x 122.85
     - 35,022
     - 48.52%
     - 2026-12-21
   * - 011
     - fce_top
     - global route, detailed route unfinished
     - -100.4
     - -155
     - -50.5
     - 0
     - not routed
     - 481.68 x 215.73
     - 25,006 own
     - not measured
     - 2026-12-21
   * - 012
     - fce_order
     - GDS, sign-off at 0.9804 ns
     - +5.9
     - 0.0
     - +4.6
     - 0
     - 0
     - 153.63 x 71.01
     - 31,613
     - 56.39%
     - 2026-12-21
   * - 013
     - fce_lane
     - GDS, sign-off at 0.9804 ns
     - -36.4
     - -303
     - -8.0
     - 0
     - 0
     - 110.16 x 122.85
     - 34,596
     - 48.14%
     - 2026-12-21
   * - 014
     - fce_top
     - GDS, sign-off at 0.9804 ns
     - -76.4
     - -2,044
     - -7.6
     - 0
     - 0
     - 481.68 x 215.73
     - 25,006 own
     - not measured
     - 2026-12-21
   * - 015
     - fce_lane
     - GDS, sign-off at 0.9804 ns
     - +11.5
     - 0.0
     - +4.3
     - 0
     - 0
     - 110.16 x 122.85
     - 34,531
     - 48.06%
     - 2026-12-21
   * - 016
     - fce_order
     - GDS, sign-off at 0.9804 ns
     - -5.1
     - -5.1
     - +6.1
     - 0
     - 0
     - 232.20 x 47.25
     - 32,033
     - 56.97%
     - 2026-12-21
   * - 017
     - fce_top
     - global route
     - +8.8
     - not recorded
     - +5.5
     - 0
     - not routed
     - 481.68 x 191.97
     - 14,404 own
     - not measured
     - 2026-12-21
   * - 018
     - fce_order
     - ECO round, sign-off at 0.9804 ns
     - +11.4
     - 0.0
     - +6.1
     - 0
     - 0
     - 232.20 x 47.25
     - 32,031
     - 56.97%
     - 2026-12-21
   * - 019
     - fce_top
     - detailed routing, stopped at 5 violations
     - +2.4 (global route)
     - not recorded
     - +10.0
     - 0
     - not routed
     - 481.68 x 191.97
     - 14,404 own
     - not measured
     - 2026-12-21
   * - 020
     - fce_order_1g06
     - ECO round, sign-off at 0.943 ns
     - +10.4
     - 0.0
     - +6.1
     - 0
     - 0
     - 232.20 x 47.25
     - 32,031
     - 56.97%
     - 2026-12-21
   * - 021
     - fce_lane
     - ECO round 3 from global route, sign-off at 0.9804 ns
     - +10.2
     - 0.0
     - +2.6
     - 0
     - 0
     - 110.16 x 122.85
     - 34,531
     - 48.07%
     - 2026-12-22
   * - 021
     - fce_lane_1g06
     - ECO round, sign-off at 0.943 ns
     - +10.1
     - 0.0
     - +2.6
     - 0
     - 0
     - 110.16 x 122.85
     - 34,531
     - 48.07%
     - 2026-12-22
   * - 021
     - fce_order
     - rebuilt, ECO round, sign-off at 0.9804 ns
     - +11.4
     - 0.0
     - +6.1
     - 0
     - 0
     - 232.20 x 47.25
     - 32,031
     - 56.97%
     - 2026-12-22
   * - 021
     - fce_order_1g06
     - rebuilt, ECO round, sign-off at 0.943 ns
     - +10.4
     - 0.0
     - +6.1
     - 0
     - 0
     - 232.20 x 47.25
     - 32,031
     - 56.97%
     - 2026-12-22
   * - 021
     - fce_top
     - GDS; sign-off failed (netlist names, slew, clock slew)
     - +0.6 (global route, 0.943 ns)
     - not recorded
     - +10.0 (global route)
     - 0
     - 0
     - 481.68 x 191.97
     - 18,593 own
     - not measured
     - 2026-12-22
   * - 022
     - fce_top
     - GDS, third top; sign-off failed on ``clocks`` (61.4 ps at TT), passed ``slack``, ``ir``, ``equiv``, ``rtl``, ``drc``
     - +50.4 (sign-off, 0.9804 ns)
     - not recorded
     - +9.6 (sign-off, FF)
     - 0
     - 0
     - 481.68 x 191.97
     - 21,071 own
     - not measured
     - 2026-12-22
   * - 024
     - fce_top
     - ``make signoff`` from an empty build/, every level SIGNOFF PASS in both revisions; release runs
     - +51.3 (sign-off, 0.9804 ns)
     - 0.0
     - +10.1 (sign-off, FF)
     - 0
     - 0
     - 481.68 x 191.97
     - not measured
     - not measured
     - 2026-12-22
   * - 025
     - every level
     - Release 1.0.1: the hand-off's sign-off constraints and databases, clock insertion at TT, the ordering models brought up to the pick; run 024's databases
     - +142.0 (flat, TT, 0.9804 ns)
     - 0.0
     - not measured
     - 0
     - 0
     - 481.68 x 191.97
     - not measured
     - not measured
     - 2026-12-23
   * - 026
     - fce_top
     - Release 1.1's bench runs and RTL patch: the new runs fail on release 1.0 and pass patched; function sign-off of the patched RTL
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 481.68 x 191.97
     - 10,932 synthesized
     - not measured
     - 2026-12-23
   * - 027
     - fce_top
     - Release 1.1's ECO on both revisions' routed tops, routed with no violation; setup and the 1% target missed
     - -184.0 (sign-off, 0.9804 ns; -210.3 at 0.943 ns)
     - -4,034.7 (ECO stage)
     - -38.3 (sign-off, SS)
     - 0
     - 0
     - 481.68 x 191.97
     - 21,828 placed (705 added, 61 removed)
     - not measured
     - 2026-12-23
   * - 028
     - fce_top
     - Release 1.1's ECO, second and third tries: cone reuse and routed repair; setup and hold met at both revisions, 1% target missed, port skew missed at 1.06 GHz
     - +22.6 (ECO stage, SS; +15.8 at 0.943 ns)
     - 0 (ECO stage)
     - +5.1 (ECO stage, FF; +5.3 at 0.943 ns)
     - 0
     - 0
     - 481.68 x 191.97
     - 21,465 placed (353 added, 72 removed)
     - not measured
     - 2026-12-23
   * - 029
     - fce_top
     - Release 1.1's ECO with the new gate on its own clock buffer: SIGNOFF OPEN at both revisions, only the 1% goal open
     - +29.9 (sign-off, 0.9804 ns; +11.9 at 0.943 ns)
     - 0 (ECO stage)
     - +5.4 (sign-off, FF; +5.3 at 0.943 ns)
     - 0
     - 0 (sign-off drc)
     - 481.68 x 191.97
     - 21,463 placed (351 added, 72 removed)
     - not measured
     - 2026-12-23
   * - 030
     - every level
     - ``make signoff`` with release 1.1 from an empty build/: release 1.0 SIGNOFF PASS at all six configurations with run 024's figures; ``r11``'s ECO stage killed for want of memory; ``r11_1g06``'s ECO stage repeats run 029; its sign-off unfinished
     - +51.3 (fce_top sign-off, 0.9804 ns); +11.9 (r11_1g06 ECO stage, 0.943 ns)
     - 0.0
     - +10.1 (fce_top sign-off, FF); +5.3 (r11_1g06 ECO stage, FF)
     - 0
     - 0 (router, r11_1g06)
     - 481.68 x 191.97
     - 351 added, 72 removed at r11_1g06
     - not measured
     - 2026-12-24
   * - 031
     - every level
     - ``make signoff`` of both releases (55 steps) on run 030's databases: release 1.0 SIGNOFF PASS at all six configurations; ``r11``'s ECO stage rebuilt with run 029's figures; both ECO'd tops SIGNOFF OPEN, only the 1% goal open; project's port-clock bar missed at FF by 0.6 and 0.5 ps, cause traced by ``make measure-clock-shift``
     - +51.3 (fce_top, 0.9804 ns); +29.9 (r11, 0.9804 ns); +11.9 (r11_1g06, 0.943 ns)
     - 0.0
     - +10.1 (fce_top, FF); +5.4 (r11); +5.3 (r11_1g06)
     - 0
     - 0 (router and sign-off drc, every configuration)
     - 481.68 x 191.97
     - 351 added, 72 removed at both ECO'd tops
     - not measured
     - 2026-12-24
   * - 032
     - fce_top (partitions as run 024)
     - sign-off: 29 of 30 checks pass, levels failed on the run order
     - +37.5 (fce_top, SS); +21.0 flat
     - 0.0
     - +5.1 (fce_top, FF); +2.6 flat
     - 0
     - 0 (router and sign-off drc)
     - 481.68 x 191.97
     - 21,549 placed at the top
     - not measured
     - 2026-12-25
   * - 033
     - fce_top, fce_top_1g06 (run 032's databases)
     - sign-off repeated after the partitions' reports: SIGNOFF PASS at both tops
     - +37.5 (fce_top, SS); +12.7 (fce_top_1g06, 0.943 ns)
     - 0.0
     - +5.1 (both, FF)
     - 0
     - 0 (router and sign-off drc)
     - 481.68 x 191.97
     - 21,549 placed at the top
     - not measured
     - 2026-12-25
   * - 034
     - fce_top RTL at TABLE_DEPTH 32, 64 and 96
     - RTL simulation: rate of one tile every two cycles for each R + W, 118,472 walks
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 2026-12-25
   * - 035
     - every level (make signoff of commit e50cfe3)
     - stopped after 23 of 34 steps: SIGNOFF PASS at fce_lane, fce_order and their 1.06 GHz revisions; the tops' sign-offs had not ended
     - +10.2 (fce_lane), +11.4 (fce_order); +21.0 flat
     - 0.0
     - +2.6 (fce_lane), +6.1 (fce_order)
     - 0
     - 0 (router and sign-off drc at the partitions)
     - as run 032
     - 34,529 (lane), 32,031 (order)
     - not measured
     - 2026-12-25
   * - 036
     - fce_lane of commit d594b6d (lane mended, pick unchanged); RTL throughput at 32, 64 and 96 entries
     - routed and signed off: SIGNOFF FAIL on slack and electrical, 26 checks passed
     - +6.2
     - 0.0
     - -2.4
     - 0
     - 0 (router and sign-off drc)
     - 110.16 x 122.85
     - 36,514
     - 50.45%
     - 2026-12-25
   * - 037
     - every level of commit d594b6d, steps of make signoff by hand; the top's scan heads and clock layers changed (commits 43b8fd0, 0da14d1)
     - SIGNOFF PASS at all six configurations; flat timing's port skew at SS and the lane's utilization not met
     - +6.2 (fce_lane), +11.4 (fce_order), +31.5 (fce_top); +26.6 flat
     - 0.0
     - +0.7 (fce_lane), +6.1 (fce_order), +16.7 (fce_top)
     - 0
     - 0 (router and sign-off drc)
     - as run 032
     - 36,514 (lane), 32,031 (order), 21,337 (top)
     - 50.45% (lane)
     - 2026-12-26
   * - 038
     - fce_order with the pick of runs/038-pick-mend.patch and 154 clock gates (not in the design); RTL throughput at 32, 64 and 96 entries
     - detailed placement
     - -8.1
     - -8.1
     - +10.7
     - not routed
     - not routed
     - 232.20 x 47.25
     - 29,645
     - 54.26%
     - 2026-12-27

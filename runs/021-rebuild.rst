021: every level rebuilt from RTL, the lane routed once from its ECO round, the top routed on the lowered die
=============================================================================================================

This run rebuilt every level from the committed RTL and scripts on a new machine, with ``build/`` empty.
The RTL is that of commit 3517021; the flow is that of commit 1ea4102 up to global routing in both partitions.
The partitions ran side by side, the lane at eight threads and the order partition at four (the counts their edit lists were made at), and the top at six beside them.

Reproduction
------------

Both partitions came out as their earlier runs, figure for figure, so the instance names in ``eco/`` still hold:

- lane, as run 015: 31,325 placed cells at 45.27%, setup +52.8 ps and hold +8.5 ps after placement, +4.8 ps and +8.7 ps with 3,144 hold buffers after the tree, +0.2 ps and +7.9 ps with 3,303 hold buffers at global route (the flow's timing at 0.943 ns); 15 minutes from RTL to global route;
- order partition, as run 016: 30,500 cells at 55.12%, -12.9 ps and +8.4 ps with 1,697 hold buffers at global route, and detailed routing with the same violations by pass (15,275, 2,432, 2,163, 81, 6, 5, 5, 0) in 44 minutes at four threads.

Order partition
---------------

The ECO round of run 018 (13 RVT-to-LVT swaps, ``eco/order_base.edits``) and the 1.06 GHz round of run 020 ran again on the rebuilt database, and both revisions signed off with the figures recorded from those runs:

.. code-block:: text

   SIGNOFF PASS fce_order: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=19.836 period_ns=0.9804 setup_slack_ns=0.011414 hold_slack_ns=0.006088 ...
   SIGNOFF PASS fce_order_1g06: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: ... power_mw=20.422 period_ns=0.943 setup_slack_ns=0.010353 hold_slack_ns=0.006088 ... eco_disturbed_pct=0

``record`` now passes at both, against the rows of runs 018 and 020 in ``runs/signoff.csv``.
``make scan-shift-order`` passed (101 s) and ``make xcheck`` passed at every level (61 s).

Lane
----

The lane is no longer routed before its ECO round.
``make lane-eco ECO_FROM_GRT=1 ECO_SPEF_DIR=global-route`` edits the global-route database, timed on its own global routes (``eco/route.tcl`` reads no SPEF then), and the flow's detailed routing, fill and final steps take it to GDS: one detailed routing of the lane instead of two.

Round 1: run 015's edits
~~~~~~~~~~~~~~~~~~~~~~~~

The clock leaf ``clkbuf_leaf_7_u_extract.g_sector[5].sector_clk`` as BUFx24 in SLVT and the placement buffer ``place4946`` as BUFx12f.
Detailed routing went 12,588, 1,839, 1,375, 46, 6, 4, 4 and 0 violations; with the flow's extraction setup +10.9 ps and hold -0.4 ps at 0.9804 ns.

.. code-block:: text

   FAIL  slack        40 of 42 items passed
        fail hold/func/FF: -0.000386 ns (at least 0), u_extract.s3_base[48]$_DFF_P_/QN to u_extract.s3_base[20]$_DFF_P_/SI; 1 of 11803 endpoints miss
   FAIL  clocks       10 of 11 items passed
        fail pending/*: nothing fails under the pending row fce_lane:clocks: remove the row
   OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 56 pins over; worst _43102_/A1 0.3965 ns (at most 0.32), _43062_/A 0.3963 ns (at most 0.32)
   SIGNOFF FAIL fce_lane (not signed off): 25 passed; failed: slack, clocks; open: electrical, record

The clock leaf meets 60 ps at TT now, so its pending row was removed.
``net4942`` got worse on its new wires: ``place4946`` sits beside its source, the inverter ``_46556_`` at (59.1, 80.7) um, while its 52 loads lie at 45 to 75 um by 20 to 31 um, 50 um south.
Its output slew is 18.2 ps at SS, and the pins at the far end of the 157 um of M2 to M4 see 396.5 ps: 8.6 kOhm and 27.4 fF in sign-off's SPEF, so the wire and not the driver sets the slew, and the first round's 300.3 ps had been read on run 015's wires.
The hold miss is a scan path with no cell between the two flops, launched from a tree leaf 35 ps earlier than the capture's.

Round 2: the buffer moved to its loads, the flop to RVT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/route.tcl`` has a new edit, ``move INSTANCE loads``, which puts a driver at the centre of its output net's loads before legalization:

.. code-block:: text

   [INFO FLW-0974] move: place4946 from 59.076 80.73 um to 61.25 23.761 um, the centre of the 52 loads of net4942

and the launching flop ``u_extract.s3_base[48]`` goes from LVT to RVT, which sign-off's parasitics of round 1 put at +9.4 ps of hold on the path, +3.2 ps for the block's worst hold, and 794 ps of setup left on the flop's worst path.
Detailed routing went 12,519, 1,963, 1,569, 49, 6, 5, 5 and 0 (31 minutes at eight threads); with the flow's extraction setup +10.6 ps and hold +2.1 ps.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 8 pins over; worst place4042/A 0.3576 ns (at most 0.32), place4041/A 0.3565 ns (at most 0.32)
   SIGNOFF FAIL fce_lane (not signed off): 27 passed; failed: electrical
   figures: ... power_mw=20.671 period_ns=0.9804 setup_slack_ns=0.010583 hold_slack_ns=0.002094 ...

``net4942`` is no longer among the pins over the limit.
The new wires put two other placement-repair nets over it: ``net4039`` (a BUFx2 at the north end of 18 loads spread over 84 um, 357.6 ps) and ``net4943`` (47 loads 25 to 56 um north of their BUFx6f, 320.5 ps).
A scan of every input pin of that database at SS and FF found three more nets within 31 ps of the limit.

Round 3: four more drivers sized up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With sign-off's parasitics of round 2 on the present wires:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Slew at SS
     - Edit
     - Slew at SS after
   * - ``net4039``
     - ``place4043``, BUFx2
     - 357.6 ps
     - BUFx12f
     - 207.3 ps
   * - ``net4943``
     - ``place4947``, BUFx6f
     - 320.5 ps (318.4 ps at FF)
     - BUFx12f, moved to its loads
     - 289.3 ps (303.7 ps at FF) before the move
   * - ``net4548``
     - ``place4552``, BUFx5
     - 298.7 ps
     - BUFx12f
     - 264.0 ps
   * - ``_27815_``
     - ``_46381_``, INVx1 in RVT, into a clock-gate enable
     - 289.5 ps
     - INVx3 in LVT
     - 103.5 ps

The worst hold (+2.1 ps) and setup (+10.6 ps) stay as they were on those wires, and the edited drivers' own paths keep at least 58 ps of hold.
One net stays within 30 ps of the limit unedited: ``_00645_``, which a scan flop's QN drives (296.4 ps at SS, 158.0 ps at FF).

Detailed routing went 12,566, 1,920, 1,453, 23, 3, 3 and 0 violations (37 minutes at eight threads); with the flow's extraction setup +10.2 ps and hold +2.6 ps:

.. code-block:: text

   | Figure | Start | After threshold-voltage swaps | Before edits (global routes) | After edits (estimated) | Routed (extracted) |
   | setup WNS at SS (ps) | none | none | 0.3 | 0.3 | 10.2 |
   | hold WNS at FF (ps) | none | none | -1.9 | -5.0 | 2.6 |
   | cells resized | 6 |  cells swapped in place | 1 |  cells moved | 5 |  nets released | 12 |
   router violations by pass: 12566 1920 1453 23 3 3 0

``signoff run signoff/fce_lane.toml --record`` on it:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 348 s
   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed, 584 s
   PASS  ir           2 of 2 items passed, 604 s
   PASS  drc          3 of 3 items passed, 831 s
   PASS  mutants      2 of 2 items passed, 893 s
   figures: bench_rgba8_kilotile_cycles=2000 synth_cells=30903 die_area_um2=14041 core_area_um2=13533 cell_area_um2=5110.8 wire_length_um=2.989e+05 power_mw=20.671 period_ns=0.9804 setup_slack_ns=0.010192 hold_slack_ns=0.002633 timed_endpoints=24395 exceptions=7 excepted_endpoints=298 max_delays_ns=10.98
   SIGNOFF PASS fce_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane is signed off at 0.9804 ns: setup +10.2 ps, hold +2.6 ps, IR drop 0.44% on VDD and 0.50% on VSS, 20.67 mW.
Its figures are recorded in ``runs/signoff.csv`` and its pending rows are removed.
``make scan-shift-lane`` passed on it (235 s), and ``make measure-utilization`` gives 48.07%, ``make measure-slvt`` 10.45% SLVT, ``make measure-port-clock`` port registers within 14.5 ps of the mean at SS and 7.9 ps at FF.

.. image:: 021-lane.png
   :width: 480

The lane after round 3 (``scripts/layout_image.tcl`` on the routed database).

1.06 GHz round of the lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lane-1g06`` on round 3's database (threshold-voltage swaps at 0.943 ns with 10 ps of margin, the flow's extraction) swapped 159 cells and added, moved or rerouted none: setup from +0.8 ps to +10.0 ps, hold +2.6 ps unchanged.
(On the databases of rounds 1 and 2 the same round had swapped 165 and 175 cells.)

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        42 of 42 items passed
   figures: ... power_mw=21.167 period_ns=0.943 setup_slack_ns=0.01007 hold_slack_ns=0.002633 ... eco_disturbed_pct=0
   SIGNOFF PASS fce_lane_1g06: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lane's 1.06 GHz revision is signed off: setup +10.1 ps, hold +2.6 ps, IR drop 0.46% and 0.52%, 21.17 mW, SLVT 10.45% (``make measure-slvt REVISION=1g06``; the swaps went from RVT to LVT), no instance added or moved.
Its figures are recorded in ``runs/signoff.csv``.

The round's report had counted 57 nets as rerouted without release on round 1's database: the round takes the clock tree's non-default rules off, and the DEF then writes the same wires without their taper marks.
The comparison in ``scripts/eco_stage.py`` now ignores the marks; it counts 0 on that pair of databases, and a wire moved by one database unit on a copy of the DEF still counts.

Top
---

The top's own logic sat in one dense blob beside the order partition in run 019, where detailed routing stalled at 5 violations against the rails.
``flow/fce_top/config.mk`` now places at a target density of 0.50 (was 0.60), with two sites of padding on each side of every cell in global placement and one in detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Views
     - Own clk registers at SS (min / mean / max)
     - Global route (flow, 0.943 ns)
     - Hold buffers
     - Detailed routing
   * - 019
     - routed partitions of runs 015 and 018
     - 582.0 / 624.0 ps (spread 42 ps)
     - +2.4 ps setup, +10.0 ps hold
     - 2,640
     - 11,379, 3,045, 2,641, 298, 12, 5, stopped after 3 h 20 min
   * - 021, trial
     - the lane's round-1 global-route database and the order partition's
     - 590.9 / 640.9 / 652.4 ps (61.5 ps)
     - +3.3 ps setup, +10.0 ps hold, no overflow
     - 3,518
     - 7,545, 1,222, 855, 11, 5, 3, 3, 0 in 42 minutes
   * - 021
     - both partitions' base global-route databases
     - 613.3 / 644.5 / 669.5 ps (56.2 ps)
     - +0.6 ps setup, +10.0 ps hold, no overflow
     - 3,504
     - 7,288, 1,096, 784, 24, 1, 1, 0 in 34 minutes

The lower density spread the own logic over twice the width of the north row (the layout picture), which routes, but costs setup at the flow's 0.943 ns, 900 more hold buffers and a wider spread of the own registers' clock arrivals.
The lanes' clock pins are at 356.8 to 357.8 ps at SS and the order partition's at 403.8 ps.

The top now reads the partitions' base global-route views, so that it can start when they are globally routed and route beside them: the lane's round-2 edits had moved four values of its Liberty by at most 0.007 ps, and on views of the edited database every such round rebuilt the top from synthesis.
Sign-off times the top over the routed views.

TOPSIGNOFF

CI
--

The new machine's system interpreter refuses ``pip install`` (PEP 668), so ``.ci/run`` failed in its first second; it now installs pytest from Debian's packages when pip refuses.
``make ci`` then passed its 16 steps in 1,303 s on a clean clone with an empty HOME, beside this run's flows.
The top's function run was the whole critical path (1,299 s at one thread); at three threads the same CI passed in 1,030 s, again beside the flows.

Open
----

OPEN

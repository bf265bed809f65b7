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

``make top-final`` took the top to GDS with the routed partitions' layouts merged (the lane's round 3, the order partition's round), and ``make top-views TOP_VIEWS=$PWD/build/top_views_final TOP_VIEW_SOURCE=final`` wrote the routed views that sign-off reads.
The flow's own timing of the final database at 0.943 ns was -34.8 ps setup and -23.7 ps hold.

First sign-off run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/fce_top.toml`` with every ``fce_top`` pending row taken out, stopped once its findings were in:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 6 s
        error run: yosys exited with 1: .../layout/final.v:46333: ERROR: Cannot add cell `\clkbuf_clk_gate_0_delay_0' because a signal with the same name was already created at .../layout/final.v:15247.7-15247.32!
   FAIL  parasitics   0 of 3 items passed, 127 s
        fail SS: 88 of 22125 loaded nets have no or partial parasitics (unrouted or open?): clkbuf_pclk_own_branch_1, clkbuf_pclk_own_branch_3, clkbuf_pclk_own_gates, ...
   FAIL  electrical   11 of 13 items passed, 128 s
        fail slew/func/SS: 44 pins over; worst _13449_/Y 0.3962 ns (at most 0.32), _13432_/Y 0.3934 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed, 129 s
        fail setup/func/SS: -0.021736 ns (at least 0), lane2_axi_wready to u_lane2/axi_wready; 4 of 8268 endpoints miss
        fail hold/func/SS: -0.061957 ns (at least 0), u_lane1/done_slot[2] to u_status.lookup_slot[5]$_DFF_P_/D; 11 of 8123 endpoints miss
        fail hold/func/FF: -0.049547 ns (at least 0), u_lane1/done_slot[2] to u_status.lookup_slot[5]$_DFF_P_/D; 27 of 8123 endpoints miss
   FAIL  clocks       14 of 16 items passed, 509 s
        fail slew/func/TT: 69.27 ps (at most 60), u_table.cb_address_q[61]$_DFF_P_/CLK; 22 of 3095 pins over

``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and ``gatesim`` stopped on the same netlist error; ``placement``, ``grid``, ``design``, ``bench``, ``macros``, ``routing``, ``corners``, ``exceptions``, ``constrained``, ``sdc`` and ``coverage`` passed.

Causes, as read from the reports:

- The trunk script (``flow/fce_top/clock_trunk.tcl``) gave each buffer's output net the buffer's own name. In Verilog a wire and an instance of one name clash, so sign-off's netlist reading stopped, and the 88 trunk nets got no parasitics: the hold path above reaches lane 1's clock pin at 199 ps at SS through trunk nets of 0.87 fF each, where the flow puts the lanes' clock pins at 357 ps. The clock balance of the whole top was therefore timed without the trunk's wires, and the slack failures are read as a consequence.
- ``cfg_clear[20]`` and its neighbours are driven by an RVT INVx4 each into all four lanes. The partitions' views put no slew limit on their input pins, so the resizer saw only the driver's pin: 276 ps by the flow's placement estimate, 396 ps by the extraction.
- At density 0.50 the own registers' leaves of up to 30 sinks within 60 um span more wire: 69.3 ps at TT against 60 ps.

Flat timing of these databases on the flow's extraction (``make flat-timing``; the Verilog reader of ``sta`` took the netlist):

.. code-block:: text

   PASS setup/func/SS: worst      11.0 ps  u_status.lane_error[7]$_SDFF_PP0_/QN -> u_status.error_address[37]$_DFF_P_/D
   FAIL port_skew/u_order/clk: 918 port registers +5.6 to +37.0 ps from the mean, against 30.0 ps
   FAIL hold/func/FF: worst     -75.1 ps  u_lane0/beat_count[6][4]$_SDFFCE_PP0P_/QN -> u_table.cb_address_q[43]$_DFF_P_/SI
   FAIL port_skew/u_lane0/clk: 361 port registers -36.5 to -16.2 ps from the mean, against 30.0 ps   (shift mode, SS)

The hold miss is a scan stitch from a lane's last flop into the top's chain: the top's flow, which times the lanes through views written with ``scan_mode`` held low, showed +10.0 ps of hold, so the views' model of that path is a weakness to answer in the next round.
``make measure-port-clock`` gave the top's ``clk`` port registers 37.1 ps from the mean at SS (20.4 ps at FF), against 30 ps; ``make scan-shift-top`` could not compile the netlist, for the clash above.

Second top
~~~~~~~~~~

``flow/fce_top/clock_trunk.tcl`` now names each trunk net ``NAME_net``, ``flow/fce_top/config.mk`` repairs slew 30% below the limit (``SLEW_MARGIN``) and clusters at most 20 sinks within 40 um, and the top was rebuilt with them (commit 009b921).

The slew repair at placement found 133 violations at the 30% margin and inserted 123 buffers in 86 nets.
The smaller clock leaves brought the own ``clk`` registers to 625.1 / 640.6 / 651.2 ps at SS (spread 26.1 ps, against 56.2 ps) and 377.9 / 387.2 / 394.1 ps at FF; the lanes' clock pins stayed at 356.9 to 357.9 ps at SS and the order partition's at 404.3 ps.
At the flow's 0.943 ns: +11.4 ps setup and +9.9 ps hold with 3,431 hold buffers after the tree, +0.7 ps and +10.0 ps with 3,515 at global route, -21.1 ps and -3.1 ps on the final extraction (the first top: -34.8 ps and -23.7 ps).
Detailed routing went 7,137, 1,158, 857, 28, 1, 1 and 0 violations in 39 minutes; 18,693 own cells.

``signoff run signoff/fce_top.toml --record`` with the ``fce_top`` pending rows taken out:

.. code-block:: text

   PASS  parasitics, clocks, crossings, power, gatesim, lvs, routing, bench, coverage, sdc and 10 more
   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst _13440_/Y 0.3273 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.004756 ns (at least 0), scan_in[0] to u_table.storage[5].address[63]$_DFF_P_/SI; 4 of 8123 endpoints miss, by 0.01174 ns in all
   FAIL  equiv        5 of 6 items passed
        fail macros: 10 of 2069 macro inputs differ from the synthesised netlist: u_order/scan_in[0], u_order/scan_in[1], u_lane3/scan_in[0], u_lane3/scan_in[1], u_lane2/scan_in[0] and 5 more
   FAIL  rtl          4 of 6 items passed
        fail registers: 3 of 3087 registers' next states differ from the RTL: u_handshake.ack, u_handshake.active, u_handshake.result
        note: 3 registers of the final netlist have no partner: _17656_, _17657_, _17658_
   FAIL  ir           0 of 2 items passed
        fail drop/VDD: 1.0121 % (at most 1), 7.09 mV at u_order (354.78, 161.817)
        fail drop/VSS: 1.0366 % (at most 1), 7.26 mV at u_order (354.78, 161.433)
   ERROR mutants      0 of 1 items passed
        error run: Yosys cannot read the RTL: 7. Executing OPT_CLEAN pass (remove unused cells and wires).
   PASS  drc          3 of 3 items passed, 2245 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_rgba8_kilotile_cycles=2000 synth_cells=10797 die_area_um2=93928 core_area_um2=92468 cell_area_um2=2692.2 wire_length_um=2.3519e+05 power_mw=104.45 period_ns=0.9804 setup_slack_ns=0.016331 hold_slack_ns=-0.004756 timed_endpoints=20466 exceptions=12 excepted_endpoints=2632 max_delays_ns=10.98
   SIGNOFF FAIL fce_top (not signed off): 23 passed; failed: mutants, equiv, rtl, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record


Setup is met in every mode and corner (+16.3 ps), every trunk net has its parasitics, DRC and LVS are clean, the partitions are judged signed off (``levels``) and the die meets its area goal; ``--record`` wrote the top's figures, which were taken out of ``runs/signoff.csv`` again since the run failed. The remaining misses are:

- hold at FF by 4.8 ps on four paths from ``scan_in[0]`` into the table's scan chain;
- one driver at 327.3 ps of slew at SS, 7.3 ps over;
- static IR drop of 1.01% on VDD and 1.04% on VSS at the order partition's pins, against the top's 1% share: the first reading of the rebuilt grid (commit c96c320) by sign-off;
- ``equiv`` and ``rtl``: the partitions' ``scan_in`` pins, which the flow stitches after synthesis, are not declared as inserted (the ``[[inserted]]`` table names only the die's ``scan_in*`` and ``scan_out*`` ports), and three registers of the start handshake (``u_handshake``) have no partner in the final netlist, not yet read;
- ``mutants`` stopped in Yosys's reading of the RTL in this run, with four sign-off runs and the flows on the machine; the 1.06 GHz revision's run of the same group on the same RTL passed, and so did CI's (``make ci``, function at every level).

``make scan-shift-top`` passed on the rebuilt top with the routed partitions (1,562 s), and ``make measure-port-clock`` puts the top's own ``clk`` port registers within 16.8 ps of their mean at SS and 11.2 ps at FF (37.1 ps and 20.4 ps on the first top).

Flat timing of the rebuilt top with the routed partitions (``make flat-timing``, base revision):

.. code-block:: text

   PASS setup/func/SS: worst      16.3 ps  u_status.lane_error[7]$_SDFF_PP0_/QN -> u_status.error_address[37]$_DFF_P_/D
   FAIL port_skew/u_order/clk: 918 port registers -49.6 to -18.3 ps from the mean, against 30.0 ps      (func, SS)
   FAIL hold/func/FF: worst     -44.6 ps  u_order/u_line_queue.entries[373]$_DFFE_PP_/QN -> u_table.storage[6].address[44]$_DFF_P_/SI
   FAIL port_skew/u_lane0/clk: 361 port registers +17.4 to +37.7 ps from the mean, against 30.0 ps      (shift, SS)
   FAIL hold/shift/FF: worst     -35.6 ps  lane0_axi_rdata[125] -> u_lane0/beat_data[125]$_DFF_P_/D

In the 1.06 GHz revision at 0.943 ns (``make flat-timing REVISION=1g06``), flat setup at SS is met by 7.2 ps in the function mode, and hold misses at FF by the same 44.6 ps and 35.6 ps.
The lanes' port registers now sit within 20.6 ps of the flat mean in the function mode (37.0 ps before), and the order partition's 49.6 ps early.
The cause is in the views: the global-route views time each partition's tree on placement estimates, and give it more insertion delay than the routed views that sign-off and flat timing read:

.. list-table::
   :header-rows: 1

   * - Tree delay of the view (registers' mean arrival)
     - SS
     - TT
     - FF
   * - ``fce_lane``, global route / routed
     - 278.3 / 261.3 ps
     - 213.1 / 196.0 ps
     - 175.7 / 158.6 ps
   * - ``fce_order``, global route / routed
     - 232.0 / 197.0 ps
     - 184.0 / 151.3 ps
     - 156.1 / 124.7 ps

The top balanced its own registers against 17 ps too much at the lanes and 31 to 35 ps too much at the order partition, so the order partition's registers are early against the top's, and the flat hold misses are the paths between them, which the top's hold repair saw with the wrong skew.
Building the top over the global-route views let it route beside the partitions, but its clock balance needs the routed tree delay: the next round times the global-route views' trees with their global routes rather than the placement estimate, or builds the top over the routed views.

The top's 1.06 GHz round on the rebuilt top (``make top-1g06``, threshold-voltage swaps at 0.943 ns) and ``signoff run signoff/fce_top_1g06.toml`` met setup at 0.943 ns and failed as the base did (hold -4.8 ps on ``scan_in[0]``, the slew, ``equiv``, ``rtl``, ``ir``), and ``lvs`` and ``drc`` as well, on one item each: the GDS's ``fce_lane`` and ``fce_order`` cells were not drawn as in their library.
The cause was the configuration: ``signoff/fce_top_1g06.toml`` named the partitions' base layouts as the macros' GDS while the top's 1.06 GHz GDS merges their 1.06 GHz layouts.
``scripts/revision_configs.py`` now substitutes them (its ``--check`` failed on the old file), and ``signoff run signoff/fce_top_1g06.toml --only lvs`` then passed all 7 items of ``lvs`` and failed only on the pending row that had nothing left under it, which is removed; ``drc``, whose ``gds/cells`` item makes the same comparison, was not run again (47 minutes).

CI
--

The new machine's system interpreter refuses ``pip install`` (PEP 668), so ``.ci/run`` failed in its first second; it now installs pytest from Debian's packages when pip refuses.
``make ci`` then passed its 16 steps in 1,303 s on a clean clone with an empty HOME, beside this run's flows.
The top's function run was the whole critical path (1,299 s at one thread); at three threads the same CI passed in 1,030 s, again beside the flows.

Open
----

- The top: hold at FF by 4.8 ps on ``scan_in[0]`` into the table's chain, one slew of 327.3 ps, static IR drop of 1.01% and 1.04% at the order partition's pins, the partitions' ``scan_in`` pins in ``equiv`` and ``rtl``, three registers of ``u_handshake`` without partner in ``rtl``, and ``mutants``, which stopped in this run; then its clock balance against the routed views (flat timing: hold -44.6 ps at FF, the order partition's port registers 49.6 ps from the flat mean).
- The top's 1.06 GHz revision: the same items, and ``lvs`` on the merged partitions' cells.
- ``make signoff`` has not run end to end; its steps ran separately here, on one machine, in about four and a half hours from an empty ``build/`` to the second top's sign-off (lane to global route 15 minutes, lane routing 31 to 37 minutes per round, order partition to GDS 60 minutes, top to GDS 53 minutes, sign-off 13 to 25 minutes per level), with two extra lane rounds and one extra top.
- ``make handoff`` wrote the hand-off views of every level in both revisions from this run's routed databases (143 s), the top's among them although it is not signed off.

023: ``make signoff`` end to end from an empty build folder
===========================================================

``make signoff`` ran on a clean clone of commit 5d3007d on a new machine, with ``build/`` empty and nothing else running: every level from RTL to GDS, the ECO rounds, ``signoff run`` at each level in both revisions, and the project's own checks.
It took 7,684 s (2 h 8 min) from 09:47 to 11:56, against about four and a half hours for the separate steps of run 021; the top's detailed routing took 2,500 s at six threads beside the partitions' routing.

.. code-block:: text

   signoff: 30 passed, 4 failed

The partitions repeat run 021 figure for figure, and all four partition sign-offs gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS fce_lane: 28 passed          setup_slack_ns=0.010192 hold_slack_ns=0.002633 power_mw=20.671
   SIGNOFF PASS fce_lane_1g06: 29 passed     setup_slack_ns=0.01007  hold_slack_ns=0.002633 power_mw=21.167
   SIGNOFF PASS fce_order: 28 passed         setup_slack_ns=0.011414 hold_slack_ns=0.006088 power_mw=19.836
   SIGNOFF PASS fce_order_1g06: 29 passed    setup_slack_ns=0.010353 hold_slack_ns=0.006088 power_mw=20.422

The top, built with the fixes of run 022 and the clock-leaf split (commit 8ec8e7d; 5,480 hold buffers, the flow's setup +15.7 ps and hold +19.8 ps after the tree at 0.943 ns), passed every group but ``record``, which has no row for it until a run with ``--record``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 475 s
   PASS  drc          3 of 3 items passed, 2058 s
   ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for fce_top: run once with --record, and commit it
   figures: ... power_mw=104.6 period_ns=0.9804 setup_slack_ns=0.051275 hold_slack_ns=0.010128 ...
   SIGNOFF FAIL fce_top (not signed off): 28 passed; failed: record
   figures: ... power_mw=107.23 period_ns=0.943 setup_slack_ns=0.032575 hold_slack_ns=0.010128 ... eco_disturbed_pct=0
   SIGNOFF FAIL fce_top_1g06 (not signed off): 29 passed; failed: record

The leaf split removed run 022's one sign-off miss (clock-pin slew 61.4 ps at TT): ``clocks`` passes at both revisions.
``signoff run --record`` at ``fce_top`` and ``fce_top_1g06`` on these databases, after this run, wrote their rows to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS fce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fce_top_1g06: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

With those rows committed, every level is signed off in both revisions on run 023's databases.

The project's checks:

.. code-block:: text

   PASS utilization: fce_lane 48.07%, fce_order 56.97%
   PASS slvt: fce_lane 10.45%, fce_order 7.32%, fce_top 5.49% SLVT against at most 28%
   PASS channel: 6.480 um between lanes, 6.750 um between the rows, against at most 8.0 um
   PASS port_skew/clk: fce_top SS: port registers within 28.6 ps of the mean (FF 28.5 ps), against 30.0 ps
   SCAN PASS (lane, order, top)      XCHECK PASS

Flat timing, both revisions, with the levels' parasitics joined at the partitions' pins (every one of the 4,283 boundary nets with wire):

.. code-block:: text

   PASS setup/func/SS: worst  19.3 ps (0.943 ns: 1.7 ps)  lane3_axi_wready -> u_lane3/u_extract.read_entry[13]$_SDFFE_PP0P_/D
   PASS hold/func/FF:  worst   2.6 ps                      u_lane2/u_extract.g_sector[4].sector[56]/QN -> ...sector[5].sector[56]/SI
   PASS setup/shift/SS
   FAIL hold/shift/FF: worst  -6.3 ps (both revisions)     lane0_axi_rdata[178] -> u_lane0/beat_data[178]$_DFF_P_/D
   port registers within 19.7 ps of the flat mean in every mode and corner, against 30 ps

The shift-mode hold miss is on the lanes' input ports (lane 0 -6.3 ps, lane 1 -3.3 ps on ``axi_rdata[178]``, lanes 2 and 3 -4.5 and -3.3 ps on ``axi_wready``); the same path has +15.1 ps in the function mode.
The path's launch is the input budget, taken at the register nearest the clock's mean arrival (``at_mean_arrival``), which sits at 354.8 ps at FF in the shift mode; the capturing register's clock arrives at 415.5 ps.
The likely cause, not yet confirmed, is that the shift mode picks an earlier reference register than the top's hold repair saw, since the flow runs with no mode.
It stands in ``signoff/pending`` (``flat_timing``) with these figures.

.. image:: 023-top.png
   :width: 480

The routed top of this run (``scripts/top_image.tcl`` on ``6_final.odb``).

Open
----

- ``make signoff`` has not yet run again with the top's rows in ``runs/signoff.csv``; the next clean run should give SIGNOFF PASS at all six configurations.
- Flat hold at FF in the shift mode, -6.3 ps on the lanes' input ports.
- ``TABLE_DEPTH`` 32 leaves the partitions far above their cell estimates (``cells_estimate``).

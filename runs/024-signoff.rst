024: ``make signoff`` again from an empty build folder, and the shift mode's clock gates in flat timing
=====================================================================================================

``make signoff`` ran on a clean clone of commit 0042e83 on a new machine, with ``build/`` empty: every level from RTL to GDS, the ECO rounds, ``signoff run`` at each level in both revisions, and the project's checks.
It started at 15:49 and ended at 21:45, 21,347 s (5 h 56 min) against run 023's 7,684 s. The steps themselves took longer on this machine (the lane's final report and GDS 4,953 s, the top's scan shift simulation 4,825 s, the top's sign-off 8,017 s with 8,008 s in drc), and the release runs below shared its 15 cores from 18:31, which loaded the machine to about 23.

.. code-block:: text

   failed steps: flat-timing-1g06-shift-FF flat-timing-base-shift-FF
   signoff: 32 passed, 2 failed

Every level gave SIGNOFF PASS in both revisions, with run 023's figures repeated:

.. code-block:: text

   SIGNOFF PASS fce_lane: 28 passed          setup_slack_ns=0.010192 hold_slack_ns=0.002633 power_mw=20.671
   SIGNOFF PASS fce_lane_1g06: 29 passed     setup_slack_ns=0.01007  hold_slack_ns=0.002633 power_mw=21.167
   SIGNOFF PASS fce_order: 28 passed         setup_slack_ns=0.011414 hold_slack_ns=0.006088 power_mw=19.836
   SIGNOFF PASS fce_order_1g06: 29 passed    setup_slack_ns=0.010353 hold_slack_ns=0.006088 power_mw=20.422
   SIGNOFF PASS fce_top: 29 passed           setup_slack_ns=0.051275 hold_slack_ns=0.010128 power_mw=104.6
   SIGNOFF PASS fce_top_1g06: 30 passed      setup_slack_ns=0.032575 hold_slack_ns=0.010128 power_mw=107.23 eco_disturbed_pct=0

The top's ``record`` now finds the rows of commit d78f601 and passes; this is the first ``make signoff`` in which all six configurations give SIGNOFF PASS.
The two failed steps are the project's flat timing at FF in the shift mode, which the next section explains and answers.

Flat timing: the shift mode's hold miss was the check's, not the design's
-----------------------------------------------------------------------

With the scripts of commit 0042e83 the run repeated run 023's flat results exactly, the miss included:

.. code-block:: text

   FAIL hold/shift/FF: worst  -6.3 ps  lane0_axi_rdata[178] -> u_lane0/beat_data[178]$_DFF_P_/D
   clk: 8140 registers, latency 366.5 / 393.4 / 422.8 ps (min / mean / max)      (shift mode)
   clk: 30830 registers, latency 366.5 / 395.6 / 422.8 ps (min / mean / max)     (function mode)

The shift mode counted 8,140 of the 30,830 registers on ``clk``.
Cause: the kit's clock gate (``ICGx1``) gives its CLK-to-GCLK arc a second timing group, for the falling edge only, under the condition ``(ENA) + (!ENA * SE)``.
In the shift mode ``scan_en`` is held at 1 by case analysis, the condition holds, and OpenSTA takes the conditional group and drops the default one, so no rising edge passes any clock gate.
Every register behind a gate then had no active clock edge: its paths were not timed at all, and the input budgets' reference (``at_mean_arrival``, the register nearest the mean arrival) was chosen among the free registers alone.
The implementation flow is not affected, since it runs with ``scan_en`` free; sign-off reads the gate's Liberty without that condition (its own note on held-open gates).
The likely cause named in run 023, that the top's hold repair saw another reference, was wrong.

Commit 6f70096 makes the measurements read the sequential Liberty from a run-time copy without the condition, and adds a check that fails flat timing on any register clock pin that no active clock edge reaches.
On the placed netlists with the Liberty as shipped, the new check fails with 23,054 register clock pins without an active edge in the shift mode; with the copy, none.
``make test-measure`` has a new case, a top netlist with one register's clock on a constant, which the check fails.

Flat timing rerun with commit 6f70096 on this run's routed databases (``make flat-timing ... MEASURE_OUT=build/measure_024``), every mode and corner of both revisions:

.. code-block:: text

   PASS clocked/*: 0 register clock pins without an active clock edge (all eight)
   PASS setup/func/SS:  worst   19.3 ps (0.943 ns: 1.7 ps)  lane3_axi_wready -> u_lane3/u_extract.read_entry[13]$_SDFFE_PP0P_/D
   PASS hold/func/FF:   worst    2.6 ps (both revisions)    u_lane2/u_extract.g_sector[4].sector[56]$_DFF_P_/QN -> ...g_sector[5].sector[56]$_DFF_P_/SI
   PASS setup/shift/SS: worst 4068.8 ps                     apb_paddr[7] -> u_registers.meta_high[57]$_DFF_P_/D
   PASS hold/shift/FF:  worst    2.6 ps (both revisions)    the same path as in the function mode
   lane0_axi_rdata[178] -> u_lane0/beat_data[178] D at FF in the shift mode: +15.1 ps (was -6.3 ps), as in the function mode
   port registers within 19.7 ps of the flat mean at SS and 12.9 ps at FF, in both modes and revisions (547 a lane, 918 in the order partition)

The shift mode now counts every register, and its figures equal the function mode's.
With that, the project's flat timing passes in all eight mode, corner and revision pairs, and its ``signoff/pending`` row is removed.

The project's other checks
--------------------------

.. code-block:: text

   PASS utilization: fce_lane 48.07%, fce_order 56.97%
   PASS slvt: fce_lane 10.45%, fce_order 7.32%, fce_top 5.49% SLVT against at most 28%
   PASS channel: 6.480 um between lanes, 6.750 um between the rows, against at most 8.0 um
   PASS port_skew/clk: port registers within 14.5 ps (lane), 18.0 ps (order) of the mean at SS; fce_top 28.6 ps (clk) and 11.0 ps (pclk) at SS, 28.5 ps at FF, against 30 ps
   SCAN PASS fce_lane (2 chains, 2,940 shifts), fce_order (2 chains, 2,647 shifts), fce_top (12 chains, 2,942 shifts; simulation 4,825 s)
   XCHECK PASS
   handoff: fce_lane, fce_order, fce_top in build/handoff/base and build/handoff/1g06

The figures equal run 023's.

Release runs
------------

``signoff run --release`` at each level on run 024's databases, from the project's checkout at commit 6f70096 (the design, flow, constraints and configurations of commit 0042e83; 6f70096 changes only the project's measurements) with ``build/`` linked to this run's, each with its own ``--out``, four threads each (the top's 1.06 GHz run three); every one gave SIGNOFF PASS, and the commit that holds this record is tagged ``v1.0``:

.. code-block:: text

   SIGNOFF PASS fce_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fce_order: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fce_lane_1g06: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fce_order_1g06: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fce_top_1g06: 31 passed; not applicable: antenna, rebuilt, faults

Unlike the runs of ``make signoff``, which work in a clone outside the project's parent folder, the release runs compared the locked limits (``lock`` passes) and read every figure against ``runs/signoff.csv`` (``record`` passes).

Open
----

- ``TABLE_DEPTH`` 32 leaves the partitions far above their cell estimates (``cells_estimate`` in ``signoff/pending``).
- ``make signoff`` itself has not yet run with commit 6f70096's flat timing; its two shift-mode flat steps were rerun by hand on the same databases, as above.
- The run took 5 h 56 min on this machine beside the release runs; run 023 took 2 h 8 min alone on the machine before.

.. image:: 024-top.png
   :width: 480

The routed top of this run (``scripts/top_image.tcl`` on ``6_final.odb``).

020: the 1.06 GHz revision by threshold-voltage rounds
=======================================================

The 1.06 GHz revision is the base revision's routed database of each level after timing ECO rounds at 0.943 ns, with RTL, floorplan, pins, SRAMs and the clock tree unchanged and at most 2% of a level's instances added or moved.
This record holds the round table.
The order partition's round ran here; the lane's and the top's wait for their signed-off base databases, which run 019 did not reach.

Configurations
--------------

``signoff/fce_lane_1g06.toml``, ``signoff/fce_order_1g06.toml`` and ``signoff/fce_top_1g06.toml`` are generated from the base configurations by ``scripts/revision_configs.py`` (CI checks that they are up to date).
Each includes the same locked limits, reads the flow variant ``1g06``, sets the function mode's period to 943 ps, runs the power workload at 0.943 ns, and has a ``[frozen]`` table whose start is the level's base routed database, keeping logic, clock tree, pins, pin order and outline.
A goal holds the added and moved instances to 2% of the base database's (``eco_disturbed_pct``).
The port budgets are fractions of the period in the constraints, so the revision keeps the same fractions.

Round
-----

``make order-1g06`` runs ``scripts/eco_stage.py`` from the base revision's database (variant ``eco``) with ``eco/vt_swap.tcl``: each pass takes the paths under 10 ps of setup slack at SS and swaps, on each, every RVT cell to LVT, or the two slowest LVT cells to SLVT where no RVT cell is left, never a clock-network cell or a macro, checks the outline of every swap against the LEF, and undoes the pass's swaps on any hold path at FF that falls under the start's worst hold or 0.
The swaps are made before global routing opens, so no wire changes and no routing runs.
``repair_timing -sequence vt_swap`` was tried first and stopped with a segmentation fault in the global router's callback (``GlobalRouter::addDirtyNet``) on the database read from disk.

.. code-block:: text

   [INFO FLW-0975] threshold-voltage pass 1: 45 paths under 10 ps, 133 swaps, 0 undone for hold, setup WNS 10.1 ps, hold WNS 6.1 ps

The round ran at the state of commit 6629574, with ``CLK_PERIOD`` unset (the constraints' default of 943 ps).
That version of the report left the start column empty: the start figures come from the first try's table of ``repair_timing`` on the same database and constraints (worst -10.855 ps, endpoint TNS -22.4 ps, 45 endpoints).

Round table
-----------

Setup at SS and hold at FF at 0.943 ns; counts against the base database.

.. list-table::
   :header-rows: 1

   * - Level, round
     - Setup WNS / TNS (SS)
     - Hold WNS (FF)
     - Resized
     - Vt swapped
     - Added
     - Moved
     - Disturbed (of 2%)
     - SLVT share
     - Source
   * - fce_order, start
     - -10.9 / -22.4 ps (flow, 45 endpoints)
     - +6.1 ps (flow)
     -
     -
     -
     -
     -
     - 7.32%
     - run 018's database
   * - fce_order, round 1
     - +10.4 / 0 ps
     - +6.1 ps
     - 0
     - 133
     - 0
     - 0
     - 0%
     - 7.33%
     - ``signoff run signoff/fce_order_1g06.toml --record``
   * - fce_lane, start
     - +0.8 / 0 ps (flow)
     - +2.6 ps (flow)
     -
     -
     -
     -
     -
     - 10.45%
     - run 021's database after the lane's ECO round 3
   * - fce_lane, round 1
     - +10.1 / 0 ps
     - +2.6 ps
     - 0
     - 159
     - 0
     - 0
     - 0%
     - 10.45%
     - run 021, ``signoff run signoff/fce_lane_1g06.toml --record`` (SIGNOFF PASS)
   * - fce_top, start
     - -21.1 / -41.5 ps (flow)
     - -4.9 ps (flow)
     -
     -
     -
     -
     -
     - 5.42%
     - run 021's second top
   * - fce_top, round 1
     - met at 0.943 ns (sign-off)
     - -4.8 ps (sign-off, 4 paths from ``scan_in[0]``)
     - 0
     - 23
     - 0
     - 0
     - not recorded (``frozen`` passed)
     - 5.42%
     - run 021, ``signoff run signoff/fce_top_1g06.toml``: failed slack, electrical, equiv, lvs, rtl and ir (see run 021)
   * - fce_top, start (run 024)
     - +30.9 / 0.0 ps (flow, extracted)
     - +9.3 ps (flow, extracted)
     -
     -
     -
     -
     -
     - 5.49%
     - run 024's top, built by ``make signoff`` from an empty build/
   * - fce_top, round 1 (run 024)
     - +32.6 ps / 0.0 (sign-off)
     - +10.1 ps (sign-off)
     - 0
     - 0
     - 0
     - 0
     - 0%
     - 5.49%
     - run 024, ``make top-1g06`` (no swap needed at a 10 ps margin) and ``signoff run signoff/fce_top_1g06.toml`` (SIGNOFF PASS, 30 checks with ``frozen``)

The rows of run 021 are on its rebuilt databases; the order partition's round of that run repeats round 1 above figure for figure.
Flat timing of the whole hierarchy at 0.943 ns (run 021, ``make flat-timing REVISION=1g06``): setup met by 7.2 ps at SS in the function mode; the order partition's port registers up to 49.6 ps from the flat mean, as in the base revision.

Sign-off
--------

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        2 of 2 items passed
   figures: ... power_mw=20.422 period_ns=0.943 setup_slack_ns=0.010353 hold_slack_ns=0.006088 ... eco_disturbed_pct=0
   SIGNOFF PASS fce_order_1g06: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first run on this database failed ``power`` only: the workload ran at the design's 0.98 ns while the mode was signed off at 0.943 ns, and the configuration now passes the bench that period.
The second failed ``record`` only, for want of a recorded row; the third, with ``--record``, passed, and its figures stand in ``runs/signoff.csv``.
Power is 20.42 mW at 0.943 ns against 19.84 mW for the base at 0.9804 ns, IR drop 0.65%.
SLVT share by ``scripts/measure/slvt.tcl`` on both databases.
The layout is run 018's (``runs/018-order.png``), since no cell moved.

Open
----

- The lane's and the top's rounds, their sign-off, flat timing of the whole hierarchy at 0.943 ns in both modes at SS and FF, and the hand-off views of this revision.
- The hand-off SDC is the flow's, at 0.943 ns, in both revisions.

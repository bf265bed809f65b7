032: the top laid out anew with the error reporting and PROGRESS fixes
=====================================================================

Release 1.1 fixed the top's error reporting by a functional ECO on the released routed top, and missed its goal of at most 1% of the top's instances added or moved three times (runs 027 to 029).
A second fix was then needed in the same logic: ``PROGRESS`` showed the previous walk's count for about three ``pclk`` cycles after ``START``, followed a walk orphaned by ``presetn`` while a newer start waited, and loaded the old count when a start was answered with ``ABORTED`` out of ``CHECK``, so that a backend resuming behind ``PROGRESS`` could write tiles not yet allocated.
Rather than a second ECO on the ECO'd database, ``rtl/`` and ``tb/`` took release 1.1's patches (commit 73467ce), the bench gained ``+test=progress_start``, which failed 10 checks on that RTL, and the fix followed (commit 800bb8f): the ``pclk`` side clears ``PROGRESS`` at a taken ``START`` and loads the synchronized count only while ``req`` is high, or while ``BUSY`` is low after ``presetn``, and ``active`` stays low for an abort out of ``CHECK``.

The steps of ``make signoff`` (34) then ran from an empty build folder on a new machine, in two scripts on one build so that the partitions, whose RTL did not change, could start while the top's RTL was being fixed: the partitions' layout steps from 21:07:35, and the top and every sign-off and check from 21:19, with the top's routing waiting for the partitions' global routes (21:44) and its synthesis reading the fixed RTL.
The top's two sign-offs ran with ``--record``, since the new layout moves the top's figures in ``runs/signoff.csv``.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fce_lane: 29 passed         setup_slack_ns=0.010192 hold_slack_ns=0.002633 power_mw=20.671
   SIGNOFF PASS fce_lane_1g06: 30 passed    setup_slack_ns=0.01007  hold_slack_ns=0.002633 power_mw=21.167
   SIGNOFF PASS fce_order: 29 passed        setup_slack_ns=0.011414 hold_slack_ns=0.006088 power_mw=19.836
   SIGNOFF PASS fce_order_1g06: 30 passed   setup_slack_ns=0.010353 hold_slack_ns=0.006088 power_mw=20.422
   SIGNOFF FAIL fce_top: 29 passed; failed: levels  setup_slack_ns=0.037508 hold_slack_ns=0.005148 power_mw=84.859
   SIGNOFF FAIL fce_top_1g06: 30 passed; failed: levels  setup_slack_ns=0.012739 hold_slack_ns=0.005148 power_mw=86.914

   FAIL  levels       1 of 2 items passed
           fail fce_order: no run of its own has judged this GDS; see 'signoff help levels'
   signoff run signoff/fce_top.toml --only levels        PASS  levels  2 of 2 items passed
   signoff run signoff/fce_top_1g06.toml --only levels   PASS  levels  2 of 2 items passed

The partitions repeat run 024's figures exactly, since their RTL, flow and thread counts are unchanged.
The top's sign-off passed every other check (slack, clocks, crossings, equivalence, gate simulation, IR, DRC, LVS, mutants, coverage and the planted fault among them) and failed ``levels`` on the order partition alone.
The check looks for a passing report on the same GDS when the top's run begins, and the order partition's sign-off wrote its report at 00:44, 7 minutes after the top's sign-off had started at 00:37: the driver of this run started the top's sign-off once the order partition's ECO round had passed, where ``scripts/signoff.sh`` waits for the partitions' sign-offs too.
Run alone afterwards, ``levels`` passes at both tops, but neither top has given SIGNOFF PASS in one run, so the design of commit 800bb8f is not signed off; the miss stands in ``signoff/pending`` (``top_signoff_run``).
The top's figures in ``runs/signoff.csv`` were written by these runs (``--record``).

Top before and after
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024 (release 1.0)
     - Run 032
   * - Synthesized cells
     - 10,781
     - 10,955
   * - Placed cells
     - 21,184
     - 21,549
   * - Setup slack at SS (ps)
     - +51.3
     - +37.5 (``u_status.lane_error[7]`` to ``u_status.order_address[35]``)
   * - Hold slack at FF (ps)
     - +10.1
     - +5.1 (``lane0_axi_rdata[178]`` to ``u_lane0``)
   * - Port skew, clk, SS (ps)
     - 36.2 (release 1.1)
     - 30.8 against 49.02
   * - IR drop VDD / VSS
     - 0.55% / 0.74%
     - 0.28% / 0.31%
   * - Worst data slew at SS (ps)
     - 284.3
     - 259
   * - Power (mW)
     - 104.6
     - 84.9
   * - 1.06 GHz round
     - no swap
     - 23 swaps, 0 added or moved, +12.7 ps at SS in the round's own extraction

Project checks
--------------

.. code-block:: text

   flat timing   base func SS  setup +21.0 ps   func FF  hold +2.6 ps   shift SS and FF pass, every register clocked
                 1g06 func SS  setup  +3.4 ps   1g06 func FF, shift SS and FF pass
                 partition port registers within 26.4 ps of the flat mean
   port clock    fce_top clk: 27.0 ps (SS), 25.3 ps (FF) from the mean, against 30.0 ps; pclk 13.2 and 6.5 ps
   scan shift    lane, order and top pass (top: 2,942 shifts, 12 chains, 0 errors, 3,314 s of simulation)
   xcheck        every level passes (top: 19 register reads, 0 errors)
   SLVT          lane 10.45%, order 7.32%, top 5.01% (1.06 GHz: 10.45%, 7.33%, 5.01%)
   utilization   lane 48.07%, order 56.97%; channels 6.48 and 6.75 um
   hand-off      make handoff of both revisions passes

Steps and times
---------------

.. code-block:: text

   step                       s
   grt-order                2,103
   flow-lane                2,210
   route-top                7,608    from 21:44, beside the partitions' routing
   eco-lane                 7,126
   eco-lane-1g06              781
   flow-order               8,929
   eco-order                  768
   eco-order-1g06             758
   signoff-lane / -1g06     1,374 / 1,475
   signoff-order            1,184
   flow-top                   597    from 00:25
   views-top                  155
   eco-top-1g06             1,230    23 threshold-voltage swaps, nothing added or moved
   flat timing, scan shift, xcheck, measurements, hand-off: all passed by 02:10
   signoff-top              5,926 s of drc alone; verdict at 02:27

The partitions' routing was slower than in run 030 (flow-order 8,929 s against 6,917 s), because three detailed routers of about 13 GB each, the top's function run and a CI run shared the machine's 15 cores.

The layout picture is ``runs/032-top.png``.

Checks written for this run
---------------------------

``+test=progress_start`` on commit 73467ce (the RTL before the fix) and on commit 800bb8f:

.. code-block:: text

   73467ce  +test=progress_start   BENCH FAIL: 10 failures in test progress_start   (tb/bench.sh: 16 passed, 1 failed)
     short walk after a long one: PROGRESS above the new walk's 4 lines in 2 of 77 reads after START, first 32 at read 1
     START cut 0 clk edges after the write, after ABORTED: register 048 reads 00000006, expected 00000000
     START during an orphaned walk: PROGRESS above the new walk's 2 lines in 306 of 311 reads after START, first 5 at read 1, highest 32
   800bb8f  +test=progress_start   BENCH PASS   (tb/bench.sh: 17 passed, 0 failed)
     highest read 4 during the 4-line walk, 0 in each of the six cut starts, 2 in 311 reads behind the orphaned walk

Sign-off's function run of ``fce_top`` on commit 800bb8f (``--only lock,design,bench,mutants,coverage,faults``) passed: 12 runs, 100% of 1,135 lines and 541 branches, mutants 28 of 30 and 20 of 20 in control, and the planted fault ``progress_after_start`` caught by ``+test=clk_reset,progress_start`` with 10 failures.

Weaknesses of the new run: when the ``clk`` side accepts a start cannot be seen at the ports, so the cuts at 0 and 1 edges count as before acceptance by the two-flop synchronizer on ``req``, the cut at 2 edges falls on the configuration copy itself, and only the cut at the first metadata read is certainly after acceptance.
The surfaces are the existing cases (32, 4 and 6 lines), and the walk behind the orphaned walk re-walks two lines that the orphaned walk has already expanded, so only its line count and ``STATUS`` are checked there.

CI on commit 800bb8f, in a clean clone with an empty HOME, at ``nice 15`` beside this run: 17 of 17 steps passed in 2,295 s (``floorplan-order`` 4 s on the placed order partition, and the bad order floorplan caught on its seven planted faults).

Open
----

- A whole sign-off run of ``fce_top`` and ``fce_top_1g06`` that gives SIGNOFF PASS, started after the partitions' sign-offs: not made.
- ``make signoff`` as one invocation from an empty folder: not run with this design; its step list ran as two scripts.
- The five hours asked for ``make signoff`` are not met on this machine (``signoff/pending``).

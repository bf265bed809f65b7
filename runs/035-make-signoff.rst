035: one make signoff run of commit e50cfe3, stopped before the tops' sign-offs ended
===================================================================================

No single ``make signoff`` run had given SIGNOFF PASS at every level for the design of commit 800bb8f: run 032 ran its 34 steps as two scripts, and its tops passed only when their sign-offs were repeated (run 033).
This run is one invocation of ``make signoff`` on a clean clone of commit e50cfe3, whose design sources, flow and configurations are those of commit 800bb8f, with ``build/`` empty, started at 07:14:17.
The throughput simulations of run 034 (up to nine threads at low priority) and one ``make ci`` ran beside it.

Steps that ended
----------------

.. code-block:: text

   step                       s       ended
   grt-order                2,103    07:49
   flow-lane                2,197    07:50
   eco-lane                 7,605    09:57
   signoff-lane             2,219    10:34    SIGNOFF PASS fce_lane: 28 passed
   flow-order              10,374    10:42
   route-top               12,524    10:43
   eco-lane-1g06              810    10:48
   eco-order                  730    10:54
   signoff-lane-1g06        2,176    11:24    SIGNOFF PASS fce_lane_1g06: 29 passed
   signoff-order            1,918    11:26    SIGNOFF PASS fce_order: 28 passed
   eco-order-1g06             757    11:38
   signoff-order-1g06       1,213    11:59    SIGNOFF PASS fce_order_1g06: 29 passed
   flow-top                   444    12:06
   views-top                  143    12:08
   flat timing, base           397, 390, 466, 431 (func SS, func FF, shift SS, shift FF)    12:37
   flat timing, 1g06 func SS  394    12:43
   flat timing, 1g06 func FF  405    12:50
   scan-shift-lane, -order    401, 310    12:20
   eco-top-1g06               839    12:22

   at 12:52 still running: signoff-top, signoff-top-1g06, scan-shift-top, flat-timing-1g06-shift-SS;
   not started: xcheck, the four measurements, flat-timing-1g06-shift-FF, handoff

   signoff-top so far       25 checks passed, lvs (1,817 s) and ir among them, none failed; drc running
   signoff-top-1g06 so far  24 checks passed, none failed; drc and lvs running

.. code-block:: text

   fce_lane        setup +10.2 ps  hold +2.6 ps  20.671 mW  IR 0.498%  34,529 cells  DRC 0
   fce_lane_1g06   setup +10.1 ps  hold +2.6 ps  21.167 mW  IR 0.517%
   fce_order       setup +11.4 ps  hold +6.1 ps  19.836 mW  IR 0.622%  32,031 cells  DRC 0
   fce_order_1g06  setup +10.4 ps  hold +6.1 ps  20.422 mW  IR 0.646%

The partitions repeat run 032's sign-off figures exactly.
Their phase of the run, with the top routed beside them, took 4 h 45 min against about 3 h 18 min in run 032: the order partition's flow took 10,374 s against 8,929 s, and the top's routing ended 24 minutes later.

Result
------

The run was stopped after 12:52, 5 h 38 min after its start, with 23 of its 34 steps passed, none failed, and the tops' sign-offs still running, so it gives no verdict for ``fce_top`` and ``fce_top_1g06`` and no summary line.
The design is therefore still not signed off, and ``signoff/pending`` keeps ``make_signoff_run``; ``make_signoff_time`` takes this run's times.

In the clone's location ``signoff`` found no locked limits, so each partition's ``lock`` check was not applicable (28 and 29 checks passed, against 29 and 30 in run 032).
A ``make signoff`` run that is to stand must run in a checkout where ``signoff`` finds the locked limits, as run 032's did.

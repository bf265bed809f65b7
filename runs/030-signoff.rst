030: ``make signoff`` with release 1.1, from an empty build folder
=================================================================

``make signoff`` (53 steps) ran on a clean clone of commit f8181ad on a new machine, with ``build/`` empty, from 21:17:48.
Release 1.0's part ran through: every level from RTL to GDS, the ECO rounds, ``signoff run`` at all six configurations, flat timing of both revisions, the scan shift, the four-state check, the measurements and the hand-off.
Release 1.1's part did not: the ECO stage of ``r11`` was killed by the kernel for want of memory, and the sign-off of ``r11_1g06`` had not ended when this record was written.
So this run is not the clean ``make signoff`` that the release asks for; it shows that release 1.0 rebuilds to the same figures, that the ECO stage of ``r11_1g06`` rebuilds to run 029's figures, and why the script ran out of memory.

Release 1.0: six times SIGNOFF PASS, run 024's figures repeated
--------------------------------------------------------------

.. code-block:: text

   SIGNOFF PASS fce_lane: 28 passed        setup_slack_ns=0.010192 hold_slack_ns=0.002633 power_mw=20.671
   SIGNOFF PASS fce_lane_1g06: 29 passed   setup_slack_ns=0.01007  hold_slack_ns=0.002633 power_mw=21.167
   SIGNOFF PASS fce_order: 28 passed       setup_slack_ns=0.011414 hold_slack_ns=0.006088 power_mw=19.836
   SIGNOFF PASS fce_order_1g06: 29 passed  setup_slack_ns=0.010353 hold_slack_ns=0.006088 power_mw=20.422
   SIGNOFF PASS fce_top: 29 passed         setup_slack_ns=0.051275 hold_slack_ns=0.010128 power_mw=104.6
   SIGNOFF PASS fce_top_1g06: 30 passed    setup_slack_ns=0.032575 hold_slack_ns=0.010128 power_mw=107.23

``lock`` is not applicable in a clone outside the project's parent folder, as in runs 023 and 024; ``record`` passed at the tops.
The project's checks on these databases passed with run 024's figures: flat timing in all eight mode, corner and revision pairs (setup +19.3 ps, and +1.7 ps at 0.943 ns, at SS; hold +2.6 ps at FF; 0 unclocked register pins), the scan shift of the lane, the order partition and the top, the four-state check, utilization, SLVT, channels, port clock (the top within 28.6 ps of the mean at SS) and both hand-offs.

Steps and times
---------------

.. code-block:: text

   step                       s      ends (s from start)
   grt-order                1,844      1,844
   flow-lane                1,922      1,922
   eco-lane                 5,409      7,331    lane routing, final report and GDS
   flow-order               6,917      8,761
   route-top                9,403      9,403    the top routed beside the partitions
   signoff-lane / -1g06     1,108 / 1,162
   signoff-order / -1g06      994 /   769
   flow-top                   393     12,045    waits for every partition step
   views-top                  171     12,216
   eco-bench                  119     12,336
   eco-top-1g06               940     13,156
   eco-top-r11              1,889     14,225    FAIL: killed in detailed routing
   scan-shift-top           3,347     16,376
   handoff                    522     17,047
   signoff-top              6,037     18,253
   signoff-top-1g06         5,836     20,101
   eco-top-r11-1g06         6,069     20,323    synth 163, plan 377, layout 3,102, repair 1,924, final 368, report 121

Release 1.0's part took 20,101 s (5 h 35 min) on this machine, against 2 h 8 min for run 023 on the machine before and 5 h 56 min for run 024 beside its release runs; the lane's round alone took 5,409 s.
The five hours asked for both releases cannot be reached on this machine with these steps: release 1.0's own critical path (the lane's round, the top's routing, the top's sign-off) is longer.

The ECO stage of ``r11``: out of memory
---------------------------------------

.. code-block:: text

   eco_layout.log: Completing 80% with 1470 violations.  elapsed time = 00:16:53, memory = 12344.70 (MB).
   kernel: Out of memory: Killed process 17871 (openroad.bin) total-vm:13651056kB, anon-rss:13142092kB

When the released tops' routed databases were ready, ``scripts/signoff.sh`` started at once both tops' sign-offs (7 to 8 GB each), flat timing (2.9 GB), the scan shift of the top (1.4 GB) and the two ECO stages, whose detailed routing holds about 13 GB each.
Together they needed more than the machine's 47 GB, and the kernel killed the ``r11`` router.
Every ``r11`` step that reads its database then failed at once (scan shift, four-state check, four flat timing steps), and the ``r11`` sign-off that the script started after the released top's was stopped, since it would have read a database that was being rebuilt.

With this record, ``scripts/signoff.sh`` runs the two ECO layouts one after the other (the ``r11_1g06`` stage waits until the ``r11`` stage has left its status), which by the sum of the figures above keeps the peak near 36 GB (an estimate, not a measurement).
That order has not yet run end to end.
``make top-eco-r11`` was started again on its own in the clone once the ``r11_1g06`` stage had finished; it had not finished when this record was written.

Release 1.1 at 1.06 GHz: the ECO rebuilds to run 029's figures
-------------------------------------------------------------

``eco.rpt`` of ``make top-eco-r11-1g06`` from the rebuilt 1.06 GHz top:

.. code-block:: text

   equivalence: PASS equivalence of the database to the patched synthesis (0 endpoint or clock failures, 0 scan problems)
   cells added (hold buffers among them)   351 (44)
   cells removed                           72
   cells resized                           17
   cells moved                             0
   added and moved against 1% of the placed cells   351 of 212 (1.66%)
   nets rerouted (DEF against the source)  806
   router violations left                  0
   func: setup WNS at SS   30.9 -> 11.9     hold WNS at FF   9.3 -> 5.3
   SLVT share              5.49% -> 5.51%

Every figure equals run 029's, so the stage repeats from committed files on a new machine.
The layout picture of the rebuilt ``r11_1g06``, with the changed cells marked, is ``runs/030-r11_1g06.png``.
Its sign-off (``signoff-top-r11-1g06``), flat timing, scan shift, four-state check and hand-off had started when this record was written, and have no result here.

Port clock at the ECO'd top: a miss of the project's own bar
------------------------------------------------------------

``make measure-port-clock`` measured only release 1.0's databases, although the README said that ``REVISION`` chose the revision for all the measurements.
With this record it takes the top of the revision named, at that revision's period (the partitions' own trees at the base revision only), and ``make signoff`` gains ``measure-port-clock REVISION=r11`` and ``r11_1g06`` (55 steps).
Run on its own on this run's databases:

.. code-block:: text

   REVISION=1g06      PASS clk SS 28.6 ps, pclk SS 11.0 ps, clk FF 28.5 ps, pclk FF 9.5 ps, against 30.0 ps
   REVISION=r11_1g06  PASS port_skew/clk: fce_top SS: port registers within 28.1 ps of the mean, against 30.0 ps
                      PASS port_skew/pclk: fce_top SS: port registers within 11.5 ps of the mean, against 30.0 ps
                      FAIL port_skew/clk: fce_top FF: port registers within 30.5 ps of the mean, against 30.0 ps
                      PASS port_skew/pclk: fce_top FF: port registers within 9.3 ps of the mean, against 30.0 ps

   FF, 1g06:     clk: 2650 registers, latency 366.5 / 383.2 / 422.8 ps; +28.5 ps u_table.cb_address_q[48]
   FF, r11_1g06: clk: 2657 registers, latency 369.1 / 385.2 / 425.7 ps; +30.5 ps u_table.cb_address_q[48]

The released register ``u_table.cb_address_q[48]`` is clocked 4.1 ps later at FF after the ECO, and the mean of all registers 2.0 ps later; the ECO added 7 registers to the count and 5 clock buffers (406 to 411).
Which of the ECO's clock changes moves that register was not traced here.
Sign-off's own port-skew item passed at this database in run 029 (36.2 ps against 47.15 ps, as sign-off measures it); the project's bar, the lesser of 5% of the period and 30 ps, is stricter than the locked limit, and stays as it is.
The miss is listed in the README; ``r11`` has not been measured, since its database had not been rebuilt when this record was written.

Open
----

- ``make signoff`` end to end with release 1.1, with the ECO layouts in sequence: not run.
- ``r11``: the ECO stage, sign-off, scan shift, four-state check, flat timing and port clock on the rebuilt database: not run to the end.
- ``r11_1g06``: sign-off, flat timing, scan shift, four-state check and hand-off on the rebuilt database: started, no result.
- The project's port-clock bar at ``r11_1g06`` FF: 30.5 ps against 30.0 ps, cause not traced.
- The 1% goal stays open (``signoff/pending``).

033: the top's sign-off after the partitions'
=============================================

Run 032 laid out the design of commit 800bb8f and signed off both partitions in both revisions, but both tops gave SIGNOFF FAIL on ``levels``, because their sign-offs began before the order partition's sign-off had written its report.
This run repeated the two top sign-offs on run 032's databases, unchanged, once the four partition reports (``fce_lane``, ``fce_order`` and their ``_1g06`` revisions) stood in the same parent folder as the top's run folders, as ``scripts/signoff.sh`` orders them.
Both ran side by side at ``-j 7`` with ``--record`` on commit 631c8f3, whose design sources, flow and configurations are those of commit 800bb8f.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fce_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS fce_top_1g06: 31 passed; not applicable: antenna, rebuilt, record

   PASS  levels  fce_lane: .../so/lane/report.json says PASS
   PASS  levels  fce_order: .../so/order/report.json says PASS
   PASS  drc     3 of 3 items passed, 4888 s      (fce_top_1g06: 4951 s)
   PASS  ir      drop/VSS: 0.73857 % (at most 1), 5.17 mV at u_order (354.78, 161.433)
   PASS  power   total: 104.7 mW on the run test=workload, mode func, corner TT
           note: each fce_order counts with the 19.84 mW of its own run

Every figure of the layout is run 032's: setup +37.5 ps at SS and hold +5.1 ps at FF at 0.9804 ns, setup +12.7 ps at 0.943 ns, 21,549 placed cells, DRC and LVS clean.
Function checks repeat run 032's as well (12 runs, 100% of 1,135 lines and 541 branches, mutants 28 of 30 and 20 of 20, the planted fault ``progress_after_start`` caught).

Power and IR drop of run 032
----------------------------

Sign-off adds each partition's power from that partition's own sign-off report, and feeds the same current into the top's grid at the partition's pins.
In run 032 the order partition's report did not yet exist, so the top's power and IR figures left out the order partition, without a failed item.
This run counts it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 032
     - Run 033
     - Run 024 (release 1.0)
   * - Power, ``fce_top`` (mW)
     - 84.86
     - 104.70
     - 104.6
   * - Power, ``fce_top_1g06`` (mW)
     - 86.91
     - 107.34
     - not compared
   * - IR drop VDD / VSS, ``fce_top``
     - 0.28% / 0.31%
     - 0.55% / 0.74%
     - 0.55% / 0.74%
   * - IR drop VDD / VSS, ``fce_top_1g06``
     - not recorded
     - 0.57% / 0.76%
     - 0.57% / 0.76%

The difference in power is exactly the order partition's own 19.84 mW (20.42 mW at 0.943 ns), and the worst drop again lies at the order partition's pins, as in run 024.
``--record`` wrote the two power figures to ``runs/signoff.csv``. The figures of run 032 in ``runs/032-signoff.rst`` stand as that run gave them, and the README now gives this run's.

The test behind the PROGRESS fix
--------------------------------

Run 032 listed three weaknesses of ``+test=progress_start``: only one of its cut starts was certainly after the ``clk`` side had taken the start, the start behind the orphaned walk re-walked lines that were already expanded, and only three surfaces were used.
Commit 6e9c94a changes the testbench alone:

- every ``PROGRESS`` read from a ``START`` on is held to the new walk's metadata lines whose read data had come back by the edge that ends the read's setup phase, so an older count below the new line count fails as well
- three walks are cut by ``rst_n`` at points that the ports show to be after acceptance (the first lane write, 20 of the 48 lines of ``lines_rgba8`` back, a write response in the third line), and ``PROGRESS`` must keep a count between the lines that the pick has passed and the lines back
- the start behind the orphaned walk expands ``basic_rgba8`` placed 0x140000 bytes above the orphaned surface, so its 475 tile writes and rewrites go through the monitor and the memory compare

.. code-block:: text

   tb/bench.sh on 6e9c94a          17 passed, 0 failed      (+test=progress_start 2,168 ms)
   tb/bench.sh on f9a288e          17 passed, 0 failed      (+test=progress_start 3,825 ms)
   73467ce RTL, 6e9c94a testbench  BENCH FAIL: 29 failures in test progress_start   (10 with the test of 800bb8f)
     START cut 0 clk edges after the write: PROGRESS above the new walk's 0 lines in 11 of 11 reads after START
     walk cut at a write response in its third line: PROGRESS above the new walk's 6 lines in 2 of 20 reads, first 48
     START during an orphaned walk: PROGRESS ahead of the new walk's metadata lines back in 308 of 362 reads

Commit f9a288e then gave the loading of a case and of the overlaid case one task, and sign-off's function checks ran again on it, on the same RTL and netlists (``--only lock,design,bench,mutants,coverage,gatesim``, with ``faults`` at the top):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench, gate simulation
     - Lines, branches
     - Mutants, all and control
   * - ``fce_top``
     - 16 and 24 items pass
     - 1135/1135, 541/541
     - 28/30, 20/20
   * - ``fce_top_1g06``
     - 16 and 24 items pass
     - not run
     - not run
   * - ``fce_lane``
     - 15 and 24 items pass
     - 412/412, 243/243
     - 30/30, 19/20
   * - ``fce_order``
     - 15 and 24 items pass
     - 370/370, 162/162
     - 30/30, 20/20

At the top the planted fault ``progress_after_start`` is caught by ``+test=clk_reset,progress_start`` with 29 failures (10 in run 032's sign-off).

The late cuts bound ``PROGRESS`` from below by the tiles seen at a lane at least 12 ``clk`` edges before the cut, because the count trails the pick by about one ``pclk`` period.
That allowance is the testbench's, and the late cuts land at the same points at every seed.

CI on commit 27903fc, in a clean clone with an empty HOME and nothing else running: 17 of 17 steps passed in 1,658 s (``function-fce_top`` 807 s with the longer ``progress_start``).
On commit 82ea2c1, the same way: 17 of 17 in 1,698 s (``function-fce_top`` 815 s).

Not run
-------

- ``make signoff`` as one invocation from an empty folder: run 032 ran its step list as two scripts on one build, and this run repeated its last two sign-offs.
- The project's own checks (flat timing, scan shift, four-state check, measurements, hand-off) were not repeated, since the databases are run 032's, where they passed.
- The whole top sign-offs ran on the testbench of commit 631c8f3; only the function checks above ran with the testbench of commit f9a288e. The same checks on commit 6e9c94a had given the same figures.
- The layout picture of these databases is ``runs/032-top.png``.

037: make signoff's failing items on the design of commit d594b6d
==================================================================

``make signoff`` of commit 9cbda4e, from a clean checkout, failed on items that ``signoff/pending`` does not cover:

- ``power`` and ``ir`` at ``fce_lane_1g06``, ``fce_order_1g06`` and ``fce_top_1g06``: ``power.workload`` named the run ``test=workload``, which the bench no longer has;
- ``record`` at ``fce_lane_1g06``: cell area 5,366.3 um2, 302 excepted endpoints and 31,777 synthesized cells against the figures of the lane before its mend;
- ``clocks`` at ``fce_top`` and ``fce_top_1g06``: six ``scan_head`` registers 66.0 ps after the mean of the 78 registers on port paths at SS, against 49.0 ps (47.2 ps at 0.943 ns);
- ``record`` at ``fce_top``: setup slack 15.7 ps against the recorded 37.5 ps;
- ``slack`` at ``fce_order``: setup -5.1 ps at SS from ``lreq_tile_addr[11]`` to ``request_tile[11]``.

This run found the causes, mended them and ran the steps of ``make signoff`` again from an empty build folder on a new machine (commits ab6941a, 43b8fd0 and 0da14d1).
It ran the steps by hand, in the order and with the thread counts of ``scripts/signoff.sh``, so that the top could be taken back to its tree and its routing after each change; it is not one ``make signoff`` invocation.

Causes and changes
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Cause
     - Change
   * - 1.06 GHz ``power`` and ``ir``
     - The rate walk joined the workload run (``+test=workload,rate``), and the configurations of the revision still named ``test=workload``.
     - ``scripts/revision_configs.py`` reads the name that sign-off gives the workload run from each level's design file, and fails unless exactly one run is named ``*workload*``; the three configurations now name ``test=workload,rate +period_ns=0.943`` (commit ab6941a).
   * - ``fce_order`` setup
     - The order partition's RTL and flow are again those of commit 800bb8f, but ``make signoff`` had stopped applying ``eco/order_base.edits`` when the pick changed (commit 0b6d722) and did not apply it again when the pick was restored.
     - The round applies the 13 threshold-voltage swaps again (commit ab6941a): setup -5.3 ps before them, +11.2 ps after, in the round's own timing.
   * - ``fce_lane`` and ``fce_lane_1g06`` record
     - The lane of commit d594b6d was never recorded.
     - Both sign-offs ran with ``--record``.
   * - Top ``clocks``
     - Global placement put six of the ten ``scan_head`` registers at the west edge beside the ``scan_in`` pins and the ``clk`` port, and the tree builder reached them over a leaf of their own, 143 um from the rest of the own registers' tree: 49.6 ps after the mean of the 68 registers on port paths that the flow's timing finds, once the tree was built.
     - After global placement the ten heads go to the centroid of the ``clk`` registers (``flow/fce_top/after_global_place.tcl``, commit 43b8fd0): the same registers then lie within -6.9 and +13.0 ps of that mean after the tree, and the own registers' spread at SS falls from 634.7 to 703.7 ps to 646.6 to 673.6 ps.
   * - Top record
     - The setup slack followed the layout.
     - Both top sign-offs ran with ``--record``.
   * - Flat timing (found in this run)
     - With the heads moved, the top's first routed layout passed both top sign-offs, but ``make flat-timing`` at SS found lane 2's port registers 32.7 ps after the mean of every register, against the project's 30 ps: the router had taken the lane tree's west arm from the hub on M6 and the east arm on M4, and lanes 2 and 3 took the clock 9.2 and 6.5 ps after lane 0.
     - The top's clock nets route on M5 and M6 (``flow/fce_top/route_global_before.tcl``, commit 0da14d1), where both arms run on M6. This moved the miss rather than ending it: beside the west arms run the trunk and signal wires, whose coupling (4.5 and 2.4 fF from the trunk on the first west arm, against none east) gives lanes 0 and 1 the clock 11 to 14 ps after lanes 2 and 3, and lanes 2 and 3's port registers lie up to 30.6 ps before the mean. Listed as ``flat_port_skew``.

Steps
-----

From 15:31 on a new machine, in a clone of commit 9cbda4e with ``build/`` a link to an empty cache folder; later commits were pulled as they landed, each stage rerunning only where its inputs' content changed.
The partitions' steps and thread counts are those of ``scripts/signoff.sh`` (lane 8, order 4); their flows did not change during the run.

.. code-block:: text

   step                          s      note
   flow-lane                  1,184    lane to global route
   eco-lane                   3,314    lane's round on its global routes (eco/lane_rate.edits: 1 resize, 2 swaps), routed: 0 router violations
   eco-lane-1g06                426    5 threshold-voltage swaps at 0.943 ns
   signoff-lane               1,775    SIGNOFF PASS fce_lane: 28 passed, --record
   signoff-lane-1g06          1,796    SIGNOFF PASS fce_lane_1g06: 29 passed, --record
   grt-order                  1,097
   flow-order                 3,815
   eco-order                    416    eco/order_base.edits: 13 swaps, setup -5.3 to +11.2 ps
   eco-order-1g06               684
   signoff-order              1,009    SIGNOFF PASS fce_order: 29 passed (record as run 032's)
   signoff-order-1g06           684    SIGNOFF PASS fce_order_1g06: 30 passed (power on test=workload,rate)
   top to the tree, 9cbda4e's   906    six scan heads at the west edge (above)
   top to the tree, 43b8fd0     550
   top routed, 43b8fd0        3,388    first routed top: both top sign-offs pass, flat timing fails (above)
   top routed, 0da14d1        3,001    after a global route alone (200 s) that showed both arms on M6
   flow-top                     315    the top's GDS with the partitions' routed layouts
   eco-top-1g06                 427    no swap needed
   signoff-top                4,851    SIGNOFF PASS fce_top: 30 passed, --record
   signoff-top-1g06           4,788    SIGNOFF PASS fce_top_1g06: 31 passed, --record

The project's checks on the top of commit 0da14d1: scan shift at the top 2,738 s (3,073 shifts, 12 chains, 0 errors; lane and order passed on the same partitions), four-state check, port clock, hand-off and flat timing at FF pass; flat timing at SS fails as above; ``make measure-utilization`` fails on the lane (50.45% against 48% within a point, ``utilization_lane``), and passes on the order partition (56.97%).

Results
-------

.. code-block:: text

   level           verdict                 setup (SS)   hold (FF)   power       IR drop   other
   fce_lane        SIGNOFF PASS, 28 passed   +6.2 ps     +0.7 ps    20.85 mW    0.50%     36,514 placed cells, 0 router violations
   fce_lane_1g06   SIGNOFF PASS, 29 passed   +9.4 ps     +0.7 ps    21.39 mW    0.52%     0% added or moved
   fce_order       SIGNOFF PASS, 29 passed  +11.4 ps     +6.1 ps    19.83 mW    0.62%     32,031 placed cells, as run 032
   fce_order_1g06  SIGNOFF PASS, 30 passed  +10.4 ps     +6.1 ps    20.42 mW    0.65%     0% added or moved
   fce_top         SIGNOFF PASS, 30 passed  +31.5 ps    +16.7 ps   105.30 mW    0.74%     port skew 10.2 ps (49.0), 21,337 placed cells
   fce_top_1g06    SIGNOFF PASS, 31 passed  +12.8 ps    +16.7 ps   108.11 mW    0.76%     no swap, 0% added or moved

The top's worst setup path is now ``scan_in[6]`` to ``scan_head[6]``, the moved head's input across the channel, within its port budget.
On the top's first routed layout (commit 43b8fd0, default clock layers) both top sign-offs had also passed: setup +47.8 ps and +10.4 ps at 0.943 ns, hold +2.6 ps, port skew 11.3 ps; the records above are those of the layout of commit 0da14d1.

``--record`` wrote the lane's, the lane revision's and both tops' figures to ``runs/signoff.csv``; the order partition's recorded figures held.

.. code-block:: text

   flat timing (make flat-timing), top of commit 0da14d1
     base func SS   setup +26.6 ps; port registers: lane 0 -18.6 to +26.8, lane 1 up to +29.2,
                    lane 2 -30.1 to +15.2, lane 3 -30.6 to +14.8, order -4.4 to +26.9 ps; FAIL (30.0)
     base func FF   hold +3.8 ps; every partition's port registers within 21.4 ps; pass
     shift SS, FF   as func; 1g06 func SS setup +10.9 ps, port registers as base; FAIL at SS, pass at FF
   first routed top (commit 43b8fd0): lane 2 -12.6 to +32.7 ps at SS, FAIL; FF pass

   port clock      top clk within 9.0 ps (SS) of its mean, pclk 15.5 ps; lane 20.4 ps, order 18.0 ps
   scan shift      lane 2 chains, 6,014 flops, 3,071 shifts; order 2 chains, 5,166 flops; top 12 chains, 3,073 shifts; 0 errors
   SLVT            lane 9.05%, order 7.32%, top 5.03% (1.06 GHz: 9.05%, 7.33%, 5.03%)
   utilization     lane 50.45% against 48% +/- 1, FAIL; order 56.97%, pass

CI (``make ci``) passed 17 of 17 steps in 1,100 s on a clean clone of commit 0da14d1 with an empty HOME, beside this run's top routing and sign-offs.

Not done
--------

- No single ``make signoff`` invocation ran on this design; the steps ran by hand as above, and the top's sign-offs ran on the flow of commit 0da14d1 before the comment in ``flow/fce_top/route_global_before.tcl`` was corrected, which changes no command.
- Flat timing's port skew at SS is not met (``flat_port_skew``): the new lane's own port registers span 45 ps, so the 30 ps bound leaves about 7 ps for the differences between lanes, and the top's lane tree gives 11 to 14 ps.
- A trial, in a copy of this run's build, added to the top's global-route hook an ``assign_ndr -ndr CTS_NDR_0`` (the tree builder's double-spacing rule) on the 14 nets named ``clkbuf_clk_trunk_*net`` and ``clkbuf_clk_lane_*_net``, and routed the top again (0 router violations).
  Flat timing then passed at SS and FF: lanes' port registers within -26.0 to +22.0 ps of the mean at SS, the order partition's -2.5 to +28.9 ps; -18.7 to +24.8 ps at FF.
  That top was not signed off, so the rule is not in the flow of this run.
- The lane's utilization stays over its target (``utilization_lane``).

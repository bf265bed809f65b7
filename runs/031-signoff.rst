031: ``make signoff`` with both releases, from run 030's databases
==================================================================

``make signoff`` (55 steps) ran on a clone of commit c52e93f whose ``build/`` held run 030's databases (release 1.0 at both revisions and the ECO'd ``r11_1g06`` top), from 03:36:58.
Every flow stage whose inputs had not changed was kept by content, so this run rebuilt only the ECO'd ``r11`` top, whose stage run 030 had lost for want of memory, and ran every ``signoff run`` and every project check again.
It is the first run of the script with release 1.1's steps from start to end, with the two ECO layouts in sequence (commit a4c6b14) and the ECO'd tops' scan shift simulations side by side (commit c52e93f).
It is not the run from an empty build folder that the release asks for; by its step times that run would take about 6 h 56 min on this machine (below).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS fce_lane: 28 passed        setup_slack_ns=0.010192 hold_slack_ns=0.002633 power_mw=20.671
   SIGNOFF PASS fce_lane_1g06: 29 passed   setup_slack_ns=0.01007  hold_slack_ns=0.002633 power_mw=21.167
   SIGNOFF PASS fce_order: 28 passed       setup_slack_ns=0.011414 hold_slack_ns=0.006088 power_mw=19.836
   SIGNOFF PASS fce_order_1g06: 29 passed  setup_slack_ns=0.010353 hold_slack_ns=0.006088 power_mw=20.422
   SIGNOFF PASS fce_top: 29 passed         setup_slack_ns=0.051275 hold_slack_ns=0.010128 power_mw=104.6
   SIGNOFF PASS fce_top_1g06: 30 passed    setup_slack_ns=0.032575 hold_slack_ns=0.010128 power_mw=107.23
   SIGNOFF OPEN fce_top_r11 (not signed off): 30 passed; open: goals
                                           setup_slack_ns=0.029941 hold_slack_ns=0.005389 power_mw=104.67 eco_disturbed_pct=1.6569
   SIGNOFF OPEN fce_top_r11_1g06 (not signed off): 30 passed; open: goals
                                           setup_slack_ns=0.011853 hold_slack_ns=0.005348 power_mw=107.31 eco_disturbed_pct=1.6569
   OPEN  goals  2 of 3 items passed
         fail eco_disturbed_pct: 1.6569 (at most 1) [open: three tries (runs 027, 028): ...]

Release 1.0's six configurations give run 024's figures again, as in run 030, and release 1.1's two give run 029's: every check passes but the goal of at most 1% of the top's instances added or moved, which stands in ``signoff/pending`` after three tries.
``make signoff`` counts a step as passed only on SIGNOFF PASS, so it ended with 51 steps passed and 4 failed: the two ECO'd tops' sign-offs (SIGNOFF OPEN) and the two port-clock measurements of the ECO'd tops (below).
The whole run took 15,281 s (4 h 15 min).
``lock`` is not applicable in a clone outside the project's parent folder, as in runs 023, 024 and 030.

The ECO of ``r11``: run 029's figures again
-------------------------------------------

``eco.rpt`` of ``make top-eco-r11`` (6,576 s on four threads, beside both released tops' sign-offs):

.. code-block:: text

   equivalence: PASS equivalence of the database to the patched synthesis (0 endpoint or clock failures, 0 scan problems)
   cells added (hold buffers among them)   351 (44)
   cells removed                           72
   cells resized                           0
   cells moved                             0
   added and moved against 1% of the placed cells   351 of 212 (1.66%)
   nets rerouted (DEF against the source)  806
   router violations left                  0
   func: setup WNS at SS   49.6 -> 29.9     hold WNS at FF   9.3 -> 5.4
   SLVT share              5.49% -> 5.51%
   run times: synth 116 s, plan 236 s, layout 2946 s, repair 2510 s, final 794 s

Every figure equals run 029's, and the layout picture that the stage draws (``runs/031-r11.png``, changed cells marked) is the same file, byte for byte, as ``runs/029-r11.png``.
While ``r11`` routed beside both released tops' sign-offs, flat timing and the top's scan shift, the highest of the three readings of ``free`` taken (04:49, 05:19, 05:49) was 35 GB used of 47, with the router at 12.4 GB and each sign-off at 7.5 GB.
``r11_1g06``'s stage waited for ``r11``'s, as the script now orders them, and was then kept from run 030 (24 s), whose figures equal run 029's; so the sequence of two rebuilt ECO layouts, and its memory, has still not run.

The project's checks
--------------------

.. code-block:: text

   flat timing, r11       PASS setup/func/SS 19.3 ps, hold/func/FF and hold/shift/FF 2.6 ps, setup/shift/SS 3,953.8 ps;
                          partition port registers within 19.9 ps of the flat mean (against 30.0 ps)
   flat timing, r11_1g06  PASS setup/func/SS 1.7 ps, hold 2.6 ps in both modes, the same paths as release 1.0's
   scan-shift-top         r11 and r11_1g06: shifts 2942, chains 12, errors 0, SCAN PASS (3,631 s and 3,608 s)
   xcheck-r11, -r11-1g06  XCHECK PASS (register reads 19, errors 0)
   handoff-r11            pass (378 s)
   port clock, r11        PASS clk SS 28.0 ps, pclk SS 11.5 ps, pclk FF 9.3 ps
                          FAIL port_skew/clk: fce_top FF: port registers within 30.6 ps of the mean, against 30.0 ps
   port clock, r11_1g06   PASS clk SS 28.1 ps, pclk SS 11.5 ps, pclk FF 9.3 ps
                          FAIL port_skew/clk: fce_top FF: port registers within 30.5 ps of the mean, against 30.0 ps
   release 1.0's checks   flat timing in all eight pairs, scan shift of the three levels, xcheck, utilization,
                          SLVT, channels, port clock and hand-off: pass, with run 030's figures

The project's own port-clock bar (the lesser of 5% of the period and 30 ps from the mean of all registers) is missed at FF at both ECO'd tops, by 0.6 ps at ``r11`` and 0.5 ps at ``r11_1g06``; sign-off's own port-skew item, against the locked limit of 5% of the period, passed at both (above).

Where the port registers' clock moved
-------------------------------------

``make measure-clock-shift`` (commit 3b5abbd, run on this run's databases after the ECO stages) sets each ECO'd top's clock arrivals beside those of the released top it came from.
At FF, ``r11`` against ``base`` (``r11_1g06`` against ``1g06`` gives the same figures to 0.1 ps):

.. code-block:: text

   clk: 2629 registers in both, 28 added, 21 removed
   clk: latency shift of the registers in both -35.4 / +2.1 / +5.5 ps (min / mean / max)
   clk before: mean of all registers 383.2 ps, port registers -16.7 to +28.5 ps from it, furthest u_table.cb_address_q[48]$_DFF_P_ (+28.5 ps)
   clk after: mean of all registers 385.2 ps, port registers -16.1 to +30.6 ps from it, furthest u_table.cb_address_q[48]$_DFF_P_ (+30.6 ps)
   clk: the network above u_table.cb_address_q[48]$_DFF_P_, arrival before / after / shift / own share, ps
     129.1    129.1    +0.0    +0.1  clkbuf_clk_own_branch_0/Y  sinks 1 -> 1
     132.9    133.8    +0.9    +0.9  clkbuf_clk_own_delay_0/A
     148.2    149.8    +1.6    +0.7  clkbuf_clk_own_delay_0/Y  sinks 1 -> 1
     ...
     288.5    290.3    +1.8    +0.0  clkbuf_clk_registers_delay_1/Y  sinks 1 -> 1
     288.6    290.4    +1.8    +0.0  clkbuf_clk_own_registers/A
     302.1    304.1    +2.0    +0.3  clkbuf_clk_own_registers/Y  sinks 1 -> 2
     302.7    305.0    +2.4    +0.3  clkbuf_0_clkbuf_clk_own_registers_net/A
     317.0    319.5    +2.6    +0.2  clkbuf_0_clkbuf_clk_own_registers_net/Y  sinks 2 -> 2
     338.2    340.7    +2.5    -0.0  clkbuf_1_1_0_clkbuf_clk_own_registers_net/Y  sinks 15 -> 15
     379.2    384.3    +5.1    +2.5  clkbuf_leaf_1_clkbuf_clk_own_registers_net_twin/A
     408.2    413.3    +5.1    -0.0  clkbuf_leaf_1_clkbuf_clk_own_registers_net_twin/Y  sinks 10 -> 5
     411.7    415.8    +4.1    -1.0  u_table.cb_address_q[48]$_DFF_P_/CLK

The 4.1 ps comes from three places, none of them a change to a released clock cell:

- +2.5 ps on the wire from ``clkbuf_1_1_0_clkbuf_clk_own_registers_net`` into the leaf buffer, which every leaf under that net shares (+2.2 to +2.6 ps at seven leaves);
- +0.9 ps on the wire from ``clkbuf_clk_own_branch_0`` into the top's delay chain, and +0.7 ps at the next buffer from the slower edge; this moves every register of the top's own tree alike, and so the mean as well;
- +0.8 ps where the new clock gate's buffer joins the net of ``clkbuf_clk_own_registers`` (1 sink to 2).

The leaf itself lost five of its ten sinks in the ECO, which gives back 1.0 ps.
Both wires keep their sinks, so their delay grew from capacitance alone.
A one-off reading of the two databases' SPEF files (not a committed script) puts it on coupling to the ECO's new wires: the net of ``clkbuf_clk_own_branch_0`` gained 1.83 fF of coupling to ``u_status.first_address[46]`` (a register the patch adds) and the net of ``clkbuf_1_1_0`` gained 2.8 fF in all, from ``oerr_addr[22]`` (0.73 fF), ``eco_net_309`` (0.57 fF), ``u_status.first_address[21]`` (0.54 fF) and others.
Nothing in the ECO stage keeps its new wires off the tracks beside released clock wires, and the coupling above shows that the router used them; a next try would keep the tracks beside the released clock nets free for the ECO's nets, and hang the new gate below ``clkbuf_clk_own_registers``.
Neither was tried here.

Steps and times
---------------

.. code-block:: text

   step                         s       note
   flow stages, kept           8 to 43     (content unchanged)
   signoff-lane / -1g06     1,198 / 1,285
   signoff-order / -1g06    1,016 / 1,065
   flow-top, views-top         10 /    0    waits for every partition step
   eco-top-1g06                12           kept
   flat-timing, 8 released  494 to 598      one after the other
   scan-shift-top           3,568
   eco-top-r11              6,576           rebuilt
   eco-top-r11-1g06            24           kept
   signoff-top              6,676           drc 6,661 s
   signoff-top-1g06         6,748           drc 6,731 s
   eco-top-r11 ... handoff-r11   xcheck 177 / 140, flat timing 8 steps 428 to 597, port clock 148 / 119, hand-off 378
   scan-shift-top-r11 / -r11-1g06   3,631 / 3,608    side by side
   signoff-top-r11          6,002           drc 5,754 s; ended 07:50:32
   signoff-top-r11-1g06     5,981           drc 5,740 s; ended 07:51:28

The released top's views were ready at 04:19:01, and the last sign-off of release 1.1 ended at 07:51:28, 12,747 s later; most of it is the ``r11`` ECO stage (6,576 s) followed by the ECO'd tops' sign-offs (about 6,000 s each, nearly all of it drc).
In run 030, from an empty folder, the released top's views were ready after 12,216 s.
A run of both releases from an empty folder would so take about 24,960 s (6 h 56 min) on this machine, an estimate from the two runs' step times, against the five hours asked; the thread counts that the released databases depend on are pinned, and release 1.0's part took 2 h 8 min on the machine of run 023.
The item stands in ``signoff/pending`` as the project's own row ``make_signoff_time``.

Open
----

- ``make signoff`` of both releases from an empty build folder: not run; about 6 h 56 min on this machine by the estimate above, against five hours.
- The 1% goal: 351 cells added at both revisions (1.66%), best 1.56% (run 028); three tries, in ``signoff/pending``. ``signoff run --release`` admits no open item, so release 1.1 is not released.
- The project's port-clock bar at FF: 30.6 ps (``r11``) and 30.5 ps (``r11_1g06``) against 30.0 ps. The cause is traced above; the two fixes named there were not tried.
- The repair stage's hold-buffer delays are constants (18 ps a buffer at SS, 10 ps at FF), as before.

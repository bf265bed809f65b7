019: the lane's closing ECO, and the top routed on the lowered die
===================================================================

Run 015's lane missed two sign-off limits at 0.9804 ns: clock-pin slew at TT on one clock leaf (62.9 ps against 60 ps on 5 of the 30 sinks of ``clkbuf_leaf_7_u_extract.g_sector[5].sector_clk``, a BUFx12 in LVT) and data slew at SS on one net (333.4 ps against 320 ps on 17 of the 52 loads of ``net4942``, driven by the placement buffer ``place4946``, a BUFx6f in LVT).
This run answers both by resizing their drivers, and routes the top over the partitions' routed views.
The lane's RTL is that of commit 0b23e2b and its flow that of commit 1ea4102; the top's RTL is that of commit 3517021.

Choosing the edits
------------------

Sign-off's own parasitics and constraints of run 015, loaded in an STA session of the routed database, gave the worst pin slew with each candidate driver on the present wires:

.. list-table::
   :header-rows: 1

   * - Edit
     - Leaf, TT
     - Leaf, SS
     - net4942, SS
     - Hold WNS, FF
   * - none (run 015)
     - 62.9 ps
     - 69.8 ps
     - 333.4 ps
     - +4.3 ps
   * - SLVT swap of both drivers
     - 61.3 ps
     - 66.6 ps
     - 322.6 ps
     - +4.3 ps
   * - leaf BUFx16f (LVT), place4946 BUFx12f (LVT)
     - 59.7 ps
     - 64.1 ps
     - 300.3 ps
     - +4.3 ps
   * - leaf BUFx24 (LVT)
     - 58.5 ps
     - 61.8 ps
     -
     - +4.3 ps
   * - leaf BUFx24 (SLVT), place4946 BUFx12f (LVT)
     - 57.8 ps
     -
     - 300.3 ps
     - +4.3 ps

Both misses come from the wire as much as from the driver, so a threshold-voltage swap alone, which would need no routing, does not reach the limits.

ECO rounds on the routed database
---------------------------------

Three rounds on run 015's routed database did not route clean:

1. BUFx16f for the leaf and BUFx12f for the placement buffer (the round of commit 76469b6): detailed routing stopped with DRT-1231 (no access point) on ``u_extract.staging[183]/SE``, a pin of a scan-enable net that was not released, and was still routing when its run was stopped.
2. The leaf split (its far 15 sinks moved to a copy of the buffer at their centre) and BUFx12f: DRT-1231 again on the same pin; with that net released the router went 528, 395, 394, 202 and then 197 violations for the remaining passes of 64. Most were metal spacing at clock pins of the 57 nets under the tree builder's non-default rule: read back from disk those wires have lost their taper marks, and the router took the double spacing at every pin.
3. The same edits with the non-default rules taken off before routing, and the nets with violations released and routed once more: DRT-1231 again; 186, 63 and then 62 violations, on which the router spent no more time, then 464, 79, 70 and 62 after the second routing. The 62 were shorts of the rerouted nets (30 on ``net4942``, 15 on the split's new net, one a load) with neighbours that were not released. Setup +11.7 ps and hold +0.4 ps on the flow's extraction; the split cost 3.9 ps of hold. The round took 107 minutes at six threads.

The round keeps both fixes (non-default rules off, nets with violations routed once more) and runs a copy of its scripts, since openroad reads a script as it runs it and an edit of ``eco/route.tcl`` broke the second round at its end.

ECO on the global-route database
--------------------------------

The fourth round makes the last row of the table's edits on run 015's global-route database (``make lane-eco ECO_FROM_GRT=1``): it builds the global routes again as the flow's step does (the incremental router does not take over the stored routes and stopped with GRT-0116), resizes both drivers, legalizes them with every other cell locked, and writes the variant ``eco``'s global-route database, which the flow's own detailed routing, fill and final steps then take to GDS.
The edits left setup at +11.4 ps and hold at +4.3 ps on the flow's timing with the routed parasitics (2 cells resized, 1 moved, 4 nets released).
Detailed routing of the whole lane took 121 minutes at eight threads in run 015.
At six threads here its passes went 12,634 (34 min) and 2,011 (35 min) violations, and the third was at 1,514 when the session's runs were stopped, so this round has no routed result and no sign-off run.

Top
---

The top was rebuilt from RTL over views of run 015's lane and run 018's order partition (``build/top_views_run019``, routed databases, one corner a session) at six threads beside the lane's rounds.
With routed views the trunk put the own ``clk`` registers at 582.0 to 624.0 ps at SS (a spread of 42 ps, against 63 ps in run 017), the lanes' clock pins at 355.7 to 356.7 ps and the order partition's at 425.7 ps at SS.

.. code-block:: text

   [INFO FLW-0943] cts: setup WNS 24.1 ps, hold WNS 9.9 ps, 2204 hold buffers
   [INFO FLW-0943] grt: setup WNS 2.4 ps, hold WNS 10.0 ps, 2640 hold buffers

Slack is the flow's, at 0.943 ns.
Global routing had no overflow.
Detailed routing went 11,379, 3,045, 2,641, 298, 12 and 5 violations in its first six passes (35, 55, 50, 30, 13, 8 and 3 minutes), and its seventh pass, on the router's stubborn tiles, had run 30 minutes without a result when the session's runs were stopped, 3 hours 20 minutes into detailed routing; run 014's top took 124 minutes to 0.
The five violations after the fifth pass (``5_route_drc.rpt-5.rpt``) are two M2 shorts and three spacing and end-of-line errors against the rails, all in the top's own logic at 165 to 196 um by 159 to 170 um, where placement packed the table's storage beside the order partition.
So the top has no routed database, sign-off run, flat timing or hand-off views on this floorplan.

Open
----

- The lane's fourth round is to be run again (``make lane-eco`` with the settings in ``scripts/signoff.sh``, about two hours at six threads) and signed off; then the lane's 1.06 GHz round.
- The top's own logic is packed where detailed routing stalls; the placement density there, or a region for the table's storage, is the next thing to change before routing it again. Its detailed routing alone took longer than three hours at six threads beside the lane's.

.. image:: 019-top.png
   :width: 640

The top after placement (``make top-image``): lanes 0 to 3 along the south edge, the order partition at the east end of the north row, the top's own logic west of it under the ``cb_`` pins, and the port-buffer strips along the die edges.

012: order partition with its high-fanout net split
===================================================

Run 009's sign-off of the order partition failed ``electrical`` on one net, so this run rerouted the partition with that net split, and ran ``signoff run signoff/fce_order.toml`` on the result.
The RTL is that of commit 0b23e2b and the flow that of commit dcae154.
The run restarted from the global-route database of run 009, whose inputs are unchanged, and detailed routing ran at five threads beside two other routing runs.

The net
-------

In run 009, 24 loads of one net reached 326 ps of slew at FF against the library's 320 ps.
The net is driven by ``place3410`` (BUFx10) and has 126 loads over about 60 um.
At the same loads, placement estimated 147 ps of slew and global routing 223 ps, so a repair driven by either estimate does not find the net.
``flow/fce_order/route_detail_before.tcl`` runs before detailed routing.
It splits every signal net with more than 110 loads: the half of the loads farthest from the driver gets a buffer of the driver's size, placed at their centre.
Global routing is then updated for the touched nets.
Only this net has more than 110 loads:

.. code-block:: text

   [INFO FLW-0971] net3406 from place3410: 62 of 125 loads on fce_split_0 (BUFx10_ASAP7_75t_L) at (113.5, 62.6) um

An ECO on the routed database was tried first: the edit, the touched nets' wires destroyed, an incremental global route and detailed routing.
The router's first pass counted 521,416 violations at 30% of the die both when every net kept its guides and when only the touched nets did, and the ECO was stopped each time.
The cause was not found, so the edit was moved before detailed routing.

Results
-------

Detailed routing took 104 minutes, from 9,570 violations after the first pass to 0 after the eighth.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - This run
   * - Setup WNS at 0.9804 ns (sign-off)
     - +5.2 ps
     - +5.9 ps
   * - Hold WNS at FF (sign-off)
     - +5.2 ps
     - +4.6 ps
   * - Worst slew at FF
     - 326 ps
     - under 320 ps (``electrical`` passes)
   * - Clock-pin slew at TT
     -
     - 40.3 ps
   * - Port skew
     - 10.2 ps
     - 9.8 ps
   * - Cells
     - 31,612
     - 31,613
   * - Utilization
     - 56.38%
     - 56.39% (``make measure-utilization``)
   * - SLVT share
     - 9.35%
     - 9.35% (``make measure-slvt``)
   * - Power, workload
     - 19.70 mW
     - 19.70 mW
   * - IR drop
     - 0.63%
     - 0.63%

Sign-off
--------

The first run passed every check, ``record`` among them, but failed ``electrical`` on its pending row alone: nothing failed under ``fce_order:electrical``, so the row was removed.
The second run, with no pending row for the partition, signed it off:

.. code-block:: text

   SIGNOFF PASS fce_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Among the 28 are slack in both modes at SS, TT and FF (+5.9 ps setup, +4.6 ps hold), clocks, electrical, sdc, constrained, exceptions, crossings, structure, equivalence, RTL match, gate simulation, coverage, mutants, routing, DRC (0 violations), LVS, power, IR drop and record.
The figures stayed within 2% of those recorded from run 009, so ``runs/signoff.csv`` is unchanged.

.. image:: 012-order.png
   :alt: fce_order routed with the split net

009: order partition to GDS and its first sign-off run
======================================================

This run took the order partition from RTL to GDS with the flow of commit 77fa890 and the RTL of commit 0b23e2b (the order partition's RTL is unchanged since run 004), and then ran ``signoff run signoff/fce_order.toml`` on the result.
Synthesis to routing ran at seven threads and the final stage at four.

Constraints
-----------

The reset release bound of run 008 counted the tree's latency on the launch side only, because the input delay of ``rst_n`` was taken from a register at the mean arrival while the ``set_max_delay`` ignored clock latency.
The input delay of ``rst_n`` now counts from the clock's edge, so both sides leave the tree out, as sign-off asks of an asynchronous input's bound.
After the tree the bound has +223 ps (``u_reset_sync.u_stage1/SETN``), against -14.3 ps in run 008.

Routing
-------

Global routing had no overflow, with M2 the fullest layer at 56.1% and M5 and M6 under 20%.
Detailed routing took 73 minutes, most of it in its first three passes:

.. code-block:: text

   pass 0   14,006 violations   21.0 min
   pass 1    2,305              22.6 min
   pass 2    1,779              17.2 min
   pass 3        6
   pass 4        0              total 73.1 min

Two thirds of the first pass's violations were on M2 beside the cells' pins (end-of-line keep-out 4,332, shorts 1,333, rechecks 2,589).
The lane's global routing now keeps part of M2 and M3 for pin access (``flow/common/route_global_before.tcl``), since its first pass would be as long.
The order partition was not routed again with that setting.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (run 008)
     - Routed, flow's report
     - Sign-off, at 0.9804 ns
   * - Setup WNS at SS
     - -14.3 ps
     - -2.7 ps (at 0.943 ns)
     - +5.2 ps
   * - Hold WNS at FF
     - +10.0 ps
     - +5.2 ps
     - +5.2 ps
   * - Register latency at SS (mean)
     - 232 ps
     - 218 ps
     - 218 ps
   * - Port registers from the mean, SS
     - -7.5 to +6.3 ps
     - -7.2 to +10.2 ps
     - 10.2 ps (port skew)
   * - Cells
     - 31,539
     - 31,612
     - 31,612 placed, 30,427 synthesized
   * - Utilization
     - 56.32%
     - 56.38% (``make measure-utilization``)
     - 68.8% (sign-off's own figure, which counts other cells)
   * - Router violations
     -
     - 0
     - 0, and DRC clean
   * - Power, workload
     -
     -
     - 19.70 mW (9.76 mW in the SRAMs)
   * - IR drop
     -
     -
     - 0.63% (4.4 mV), limit 2%

Sign-off
--------

The run passed 26 checks, among them slack in both modes at SS, TT and FF, clocks, sdc, constrained, exceptions, crossings, structure, equivalence, RTL match, gate simulation, coverage, mutants, routing, DRC, LVS, power and IR drop.
It failed two:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 24 pins over; worst _40014_/C 0.326 ns (at most 0.32)
   ERROR record       runs/signoff.csv has no row for fce_order

- ``electrical``: all 24 pins are loads of one net, driven by ``place3410`` (BUFx10) with a fanout of 126.
  A trial swap of that buffer to SLVT on the routed database gained only 2.5 ps, since the net's wire and pin load set its slew.
  The net needs splitting, which is an ECO with placement and routing, not made yet.
- ``record``: the partition had no recorded figures. A second run with ``--record`` writes them.

.. image:: 009-order.png
   :alt: fce_order routed

Not checked
-----------

The view of the order partition that the top reads comes from this database with its extracted parasitics, one corner a session.
The SLVT share of the routed partition is 9.35% (``make measure-slvt``), under the 28% limit.

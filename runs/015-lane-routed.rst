015: lane with budgets from the top's path and a scan-enable tree, routed and signed off
========================================================================================

Run 013's sign-off of the lane failed ``slack`` (setup -36.4 ps on 26 ``axi_rdata`` inputs through up to four hold buffers, hold -8.0 ps at FF) and ``electrical`` (339 ps of slew on one scan-enable net of 56 loads).
This run rebuilt the lane from RTL with the flow of commit 1ea4102 (RTL of commit 0b23e2b, unchanged), routed it to GDS and ran ``signoff run signoff/fce_lane.toml``.
Synthesis to the tree ran at eight threads; detailed routing ran at eight beside the order partition's routing, the top's trials and a CI run, with the machine's load between 13 and 46.

Port budgets
------------

Every port had kept 75% of the period outside the lane, so ``axi_rdata`` kept about 245 ps inside, of which the hold buffers that the FF corner asked for took up to 150 ps at SS.
The lane's AXI4 pins sit a few um above the top's die pins and their port buffers, and run 014 measured that path at about 30 ps at SS (``lane3_axi_rdata[127]`` through ``input970``).
The AXI4 ports now keep 60% outside and 40% inside, and the dispatch, completion, configuration and scan ports, which cross the channel from the order partition or the top's logic, keep 75% outside.
The derivation stands in the specification's Port budgets section.

Scan-enable tree
----------------

``flow/common/scan_enable_tree.tcl`` runs after global placement.
It removes the placer's buffers on ``scan_en``, clusters the 5,775 loads by bisection into groups of at most 24, drives each group from a BUFx4f at its centre, joins the groups in a second level, marks the tree's nets don't-touch so that later repairs leave them, and fails the flow if the tree's slew exceeds 160 ps at SS.

.. code-block:: text

   [INFO FLW-0942] scan tree: scan_en, 5775 sinks, 153 buffers of placement removed, 272 buffers in 2 levels
   [INFO FLW-0945] scan tree: worst slew 113.9 ps at SS

Flow
----

Slack is the flow's own, at 0.943 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Hold buffers
     - Cells
   * - Placement
     - +52.8 ps
     - +8.5 ps
     - 
     - 31,325 (45.27%)
   * - Clock tree
     - +4.8 ps
     - +8.7 ps
     - 3,144
     - 
   * - Global route
     - +0.2 ps
     - +7.9 ps
     - 3,303
     - 
   * - Final
     - +3.4 ps
     - +4.3 ps
     - 3,303
     - 

Detailed routing took 128 minutes on the loaded machine, from 12,968 violations after the first pass to 0 after the seventh (1,795, 1,363, 36, 4, 4, 0).
The first attempt at it was stopped 30 minutes in by a process-group kill aimed at the order partition's run, and the flow stamps then showed every step out of date because ORFS lists the results folder among its settings (fixed in commit a32f694).

Sign-off
--------

``signoff run signoff/fce_lane.toml`` on the routed database at 0.9804 ns passed 25 checks, among them routing, DRC, LVS, equivalence, crossings, gate simulation, bench, coverage, mutants (30 of 30, 19 of 20 in control), power (20.67 mW) and IR drop (0.50%).
Slack is met: setup +11.5 ps (``cfg_clear[51]`` into ``clear_color[51]``) and hold +4.3 ps, against -36.4 ps and -8.0 ps in run 013, and ``slack`` failed only because its pending row had nothing left under it.
The scan-enable tree left no slew miss.
Two items fail:

.. code-block:: text

   fail slew/func/TT: 62.929 ps (at most 60), u_extract.g_sector[5].sector[227]$_DFF_P_/CLK; 5 of 5753 pins over
   fail slew/func/SS: 17 pins over; worst _43102_/A1 0.3334 ns (at most 0.32), _43062_/A 0.3331 ns (at most 0.32)

The first is one clock leaf of 30 sinks (``clkbuf_leaf_7_u_extract.g_sector[5].sector_clk``, BUFx12), the second one net of 52 loads that the placement repair drove from a BUFx6f (``place4946``).
Port registers sit within 17.1 ps of the mean at SS (limit 49.0 ps), and the clock-pin slew is otherwise within 60 ps at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - This run
   * - Setup WNS at SS, 0.9804 ns
     - -36.4 ps (26 endpoints)
     - +11.5 ps
   * - Hold WNS at FF
     - -8.0 ps (2 endpoints)
     - +4.3 ps
   * - Worst data slew at SS
     - 338.7 ps (scan enable, 12 pins)
     - 333.4 ps (``place4946``, 17 pins)
   * - Worst clock-pin slew at TT
     - 57.1 ps
     - 62.9 ps (5 pins)
   * - Port registers from the mean at SS
     - 22.5 ps
     - 17.1 ps
   * - Hold buffers, routed
     - 3,434
     - 3,303
   * - Utilization (``make measure-utilization``)
     - 48.14%
     - 48.06%
   * - SLVT share (``make measure-slvt``)
     - 12.61%
     - 10.44%
   * - IR drop
     - 0.51%
     - 0.50%

ECO round
---------

Both misses are to be fixed on the routed database by the ECO stage (``make lane-eco``, ``eco/lane_base.edits``): the clock leaf's driver becomes a BUFx16f and ``place4946`` a BUFx12f, with hold repaired where it fails and the released nets routed again.
Seventeen minutes into its first routing pass the router stopped with ``[ERROR DRT-1231] Pin u_extract.staging\[183\]$_DFF_P_/SE does not have access point`` on a scan-enable tree net that the round had not released; the stage released that net (``fce_scan_en_tree_0_114_net``) and started routing again.
The round was still routing when this record was written, so its result and the sign-off run on it are not part of this record.

Not checked
-----------

- ``make flat-timing``, the scan shift simulation and ``make xcheck`` were not run on this database.

.. image:: 015-lane.png
   :width: 480

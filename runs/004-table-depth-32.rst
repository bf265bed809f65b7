004: both partitions at TABLE_DEPTH 32
========================================

Commit 8777622 set ``TABLE_DEPTH`` to 32, which halves the lane's slots and the order partition's slot masks.
The first synthesis at the new depth came out 4% smaller for the lane and 11% smaller for the order partition, so both cores were cut before placement: lane 110.16 x 122.85 um, order 153.63 x 71.01 um.
Since run 003 the flow also joins every added cell to the supply nets after global placement, after the repair and after the tree.

Both partitions ran side by side at four threads each with the flow of commit 0e10e76 and the core sizes above.
The lane RTL was read from the working tree a minute before commit db5dc0b, the order RTL at commit 8777622.
A top-level run shared the machine and slowed the lane's floorplan steps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - fce_lane
     - fce_order
   * - Core
     - 110.16 x 122.85 um
     - 153.63 x 71.01 um
   * - Cells at synthesis
     - 31,331
     - 30,429
   * - SLVT at synthesis
     - 17.2%
     - 15.7%
   * - Cells placed (flops)
     - 31,298 (5,744)
     - 30,236 (5,136)
   * - SLVT placed
     - 10.6%
     - 9.8%
   * - Cell area placed
     - 4,836 um2
     - 4,262 um2
   * - Utilization placed
     - 45.10%
     - 54.66%
   * - Setup WNS / TNS at SS
     - +33.6 / 0.0 ps
     - +28.0 / 0.0 ps
   * - Hold WNS at FF
     - +9.8 ps
     - +10.0 ps
   * - Hold buffers from placement
     - 415
     - 372
   * - Global placement overflow
     - 0.099
     - 0.099
   * - Flow time, RTL to placement
     - 19.1 min
     - 13.8 min

Both partitions meet the trial gate, the lane by 13.6 ps and the order partition by 8.0 ps.
The worst paths are still port paths:

.. code-block:: text

   fce_lane (slack ps, levels)
      33.6   4  axi_rid[2]  ->  beat_hot[1]$_SDFF_PP0_/D
      35.0   4  done_status[0]$_SDFF_PN1_/QN  ->  done_status[0]
      36.7   3  aw_addr[46]$_DFF_P_/QN  ->  axi_awaddr[46]
     519.3  read  u_sector_lo.u_macro/rd_out[42]  ->  u_extract.g_sector[3].sector[42]$_DFF_P_/D
   fce_order
      28.0   4  read_addr[19]$_DFFE_PP_/QN  ->  axi_araddr[19]
      32.0   4  order_idle$_SDFF_PP1_/QN  ->  order_idle
     176.8  read  u_line_lo.u_macro/rd_out[94]  ->  u_line_lo.u_macro/wd_in[94]

The lane's ``axi_rid`` still decodes through four levels before ``beat_hot``, against the rule that every partition input is registered next to its pin.
It meets the gate here, but it uses port budget that the top may need.

The placed utilization leaves 2.9 points for the lane and 1.3 points for the order partition before their routed targets of 48% and 56%.
The order partition's allowance is the smaller of the two, and each point above 56% routed would call for about 1 um more core height.

The floorplan check passed both databases, 20 checks each.

Not checked
-----------

Nothing was routed, so the routed utilization and the DRC count are still to come, and hold after the tree is open (run 005).

002: resized cores and repair to +25 ps
=========================================

Run 001 left both partitions at zero slack and the order partition far under its utilization target.
This run used the cores sized from run 001 (lane 110.16 x 128.52 um, order 170.10 x 71.01 um) and a placement repair that aims 25 ps past zero.
Both partitions ran side by side at four threads each, with the flow of commit 77fe0c0 and the RTL of commit 2afb1fc (lane) and 2c6984d (order).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - fce_lane
     - fce_order
   * - Cells at synthesis
     - 32,741
     - 34,346
   * - SLVT at synthesis
     - 21.0%
     - 15.8%
   * - Cells placed (flops)
     - 32,721 (6,369)
     - 34,151 (5,718)
   * - SLVT placed
     - 13.9%
     - 10.0%
   * - Utilization placed
     - 45.96%
     - 53.49%
   * - Setup WNS / TNS at SS
     - +22.0 / 0.0 ps
     - +15.8 / 0.0 ps
   * - Hold WNS at FF
     - +8.7 ps
     - +10.1 ps
   * - Global placement overflow
     - 0.100
     - 0.099
   * - Flow time, RTL to placement
     - 14.3 min
     - 13.3 min

The lane meets the trial gate with 2 ps to spare.
The order partition misses it by 4.2 ps on one path, and the next worst is +23.3 ps:

.. code-block:: text

   fce_order (slack ps, levels)
      15.8   4  axi_awaddr[45]$_DFFE_PP_/QN  ->  axi_awaddr[45]
      23.3   4  axi_awaddr[13]$_DFFE_PP_/QN  ->  axi_awaddr[13]
      25.3   4  read_addr[48]$_DFFE_PP_/QN  ->  axi_araddr[48]
   fce_lane
      22.0   4  aw_addr[51]$_DFF_P_/QN  ->  axi_awaddr[51]
      25.8   4  axi_rid[0]  ->  beat_hot[15]$_SDFF_PN0_/D
      29.4   5  ar_addr[50]$_DFF_P_/QN  ->  axi_araddr[50]

The repair had brought every endpoint to +25 ps at global placement, and legalization took 9 ps from ``axi_awaddr[45]``.
The order partition's margin is raised to 35 ps in run 003.
The lane's ``axi_rid`` paths still pass through four levels before their first register.

Hold is repaired at FF with ideal clocks, so the tightest paths are the SRAM write data (``beat_data`` to ``wd_in``) and inputs registered at the pin, at +8.7 to +10 ps.
Placement put 400 hold buffers in each partition, mostly on those paths.
The lane's utilization leaves about 2 points for the clock tree, the hold buffers after it and the routing repairs, and the order partition's about 2.5.

The floorplan check passed both placed databases, 19 checks each:

.. code-block:: text

   PASS utilization: 45.96% against 48% (placed window -6.0 to +0.5 points)
   PASS pin_edges: 834 pins, 0 off their edge
   PASS chain/0: 3183 flops (at most 4000), last beat_count\[0\]\[14\]$_SDFFCE_PP0P_, ends at scan_out[0]
   check_floorplan fce_lane (placed): 19 passed, 0 failed
   PASS utilization: 53.49% against 56% (placed window -6.0 to +0.5 points)
   PASS chain/0: 2858 flops (at most 4000), last line_meta\[45\]\[5\]$_DFFE_PP_, ends at scan_out[0]
   check_floorplan fce_order (placed): 19 passed, 0 failed

Not checked
-----------

Nothing was routed, so there is no DRC count and no routed utilization.
Hold after the clock tree is not known: the SRAM inputs will need more buffers once the tree's skew is in.

003: order partition repaired to +35 ps
=========================================

Run 002 left the order partition 4.2 ps short of the trial gate on one output path, ``axi_awaddr[45]``, which legalization had moved 9 ps below the repair's 25 ps margin.
This run raised the order partition's setup margin to 35 ps and changed nothing else in its floorplan.
The flow's hashes changed with the handling of the project's own settings, so the run started again from synthesis, with the same RTL (commit 2c6984d) and the flow of commit 6052323.
It ran at four threads beside a CI run of the lane.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - Cells at synthesis
     - 34,346
     - 34,346
   * - Cells placed (flops)
     - 34,151 (5,718)
     - 34,153 (5,718)
   * - SLVT placed
     - 10.0%
     - 10.1%
   * - Utilization placed
     - 53.49%
     - 53.49%
   * - Setup WNS / TNS at SS
     - +15.8 / 0.0 ps
     - +27.1 / 0.0 ps
   * - Hold WNS at FF
     - +10.1 ps
     - +10.2 ps
   * - Repair and legalization
     - 4.1 min
     - 3.8 min
   * - Flow time, RTL to placement
     - 13.3 min
     - 12.3 min

The order partition now meets the gate by 7 ps, with the same cell area (4,797 um2) and 0.1 point more SLVT.
Its worst paths are still the metadata port's address outputs, from the register's QN through an inverter, the port buffer and the wire to the north edge:

.. code-block:: text

   (slack ps, levels)
      27.1   4  axi_awaddr[45]$_DFFE_PP_/QN  ->  axi_awaddr[45]
      33.5   4  read_addr[63]$_DFFE_PP_/QN  ->  axi_araddr[63]
      35.0   5  oerr_addr[20]$_DFF_P_/QN  ->  oerr_addr[20]

   SRAM paths (slack ps, kind)
     261.0  read  u_line_hi.u_macro/rd_out[0]  ->  u_line_hi.u_macro/wd_in[2]
     167.2  read  u_line_lo.u_macro/rd_out[150]  ->  u_line_lo.u_macro/wd_in[150]
      13.3  hold  read_data[146]$_DFF_P_/QN  ->  u_line_hi.u_macro/wd_in[146]

The floorplan check passed all 19 checks again.

Not checked
-----------

The SRAM read slack rests on the kit's typical view with the 10% derate, so it is an estimate, as every figure that rests on these views.
Nothing was routed.

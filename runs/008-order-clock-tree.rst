008: order partition clock tree
===============================

This run took the order partition through the clock tree with the flow of commit 1212b64, which places each SRAM clock buffer beside the SRAM's clock pin.
The RTL is that of commit ccc87c4, and placement came out as in run 004 (30,236 cells, 54.66%, +28.0 ps).
All steps ran at six threads.

The order partition has no clock gates, so its 5,136 registers form a single tree and the latency balancer had nothing to do.
Both SRAMs were hung on buffers fed from drivers 71 and 73 ps ahead of the mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
   * - Register latency at SS (min / mean / max)
     - 224 / 232 / 242 ps
   * - Register latency at FF (min / mean / max)
     - 129 / 135 / 144 ps
   * - Port registers from the mean, SS / FF
     - -7.5 to +6.3 / -4.8 to +5.0 ps
   * - Register clock-pin slew at SS
     - 46.0 ps
   * - Setup WNS / TNS at SS
     - -14.3 / -30.8 ps
   * - Hold WNS at FF
     - +10.0 ps
   * - Hold buffers inserted after the tree (in the block)
     - 1,091 (1,463)
   * - Cells
     - 31,539
   * - Utilization
     - 56.32%
   * - Step time
     - 5.2 min

.. code-block:: text

   setup  u_reset_sync.u_stage1/SETN        -14.3  (rst_n, max delay 943 ps)
   setup  request_meta[48]$_DFF_P_/D         -4.8
   hold   u_slots.index_of[31][6]$_DFFE_PP_/SI  +10.0

The reset release fails for the reason given in run 006: the bound counts the input delay from the register at the mean, so the tree's 232 ps fall on the launch side only.
The ``request_meta`` endpoints are the worst register paths, 4.8 ps short after the repair.
Utilization after the tree is 56.32%, just above the routed target of 56% given in run 004.

Not checked
-----------

Global and detailed routing of the order partition were not run, and slew at typical was not read.

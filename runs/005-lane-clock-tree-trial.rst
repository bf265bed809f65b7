005: clock tree trial on the lane
===================================

This run tried the clock tree step on the lane's placement of run 002 with the stock ORFS tree settings, to see the hook that reads the SDC again after the tree at work.
It is a trial ahead of the clock tree work, not a result of the placement flow.
The tree step ran at four threads in 5.1 minutes.

The lane's RTL gates its clock in 34 places, with ICGx1 cells whose SE is ``scan_en``.
The tree builder found 34 clock nets below the root and 34 sinks on its macro tree (the gates and the SRAMs), and built the stock H-tree with BUFx24 characterization.

After the tree the hook set ``clock_tree_built``, read ``constraints/fce_lane.sdc`` again, so that the port delays count from the register nearest the mean arrival, and repaired setup and hold at both corners.
That repair found 28 setup and 3,352 hold endpoints in violation and inserted 4,509 hold buffers.

The tree step's own report (``4_cts_final.rpt``) is written before the hook runs, so its -395 ps comes from the SDC of before the tree.
Timed again on the written database with the SDC read after the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
   * - Setup WNS / TNS at SS
     - -152.7 / -867 ps
   * - Hold WNS / TNS at FF
     - -81.7 / -16,100 ps
   * - Clock skew (setup)
     - 309 ps, latency from 148 ps at a clock gate to 427 ps at a flop

.. code-block:: text

   setup  u_reset_sync.u_stage1/SETN                -152.7
   setup  u_extract.u_head_gate.u_cell/ENA           -89.8
   setup  beat_hot[15]$_SDFF_PN0_/D                  -29.2
   hold   alloc_addr[40]$_DFF_P_/D  (from disp_tile_addr[40])  -81.7

The spread of the tree is the problem: registers at the pins are clocked well away from the mean arrival that the port budgets count from, so input registers clocked late miss hold and the reset release misses its bound.
The clock gates sit early in the tree and their enables lose about 90 ps.
The closing notes' measures are the next step for the tree: the SRAMs' clock pins off the macro tree, clock wires estimated on M5, and the gated branches balanced against the free ones.

Not checked
-----------

Nothing after the tree was routed, and the tree settings were the stock ones.
These figures do not judge the placement flow, whose gate is the placed slack.

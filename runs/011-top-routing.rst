011: top level over the partitions' routed views
================================================

This run took the top from RTL through the clock tree and global routing over views of the lane and the order partition with built trees, and started detailed routing.
The order partition's views come from its routed database of run 009 with extracted parasitics, and the lane's from its global-route database of run 010 with estimated parasitics, since the lane's detailed routing was still running.
The lane's LEF, written from that database, equals the one of its routed database in its pins and size.
The RTL is that of commit 0b23e2b and the flow that of commit e4a8c11, with the global-route setting of commit abaff2d.
Every step ran at four threads, and global and detailed routing at eight.

A trial on placed views
-----------------------

A first pass on views of the placed partitions stopped in the clock tree step, for two reasons:

- A placed partition has no tree, so its view's clock pin carried every flop's clock pin, 503 fF.
  The tree builder then drove each partition's clock pin as one sink, and balanced the top's registers against that slew with 519 delay buffers (2.2 ns).
  A placed view now carries the input load of one buffer (1.5 fF).
- ``write_timing_model`` gives a partition with a tree the tree delay of its gates and SRAM buffers, 187 to 235 ps at SS in the lane, against a register mean of about 300 ps.
  The top's tree builder balanced the lanes' clock pins by that figure, so the lanes' registers came about 70 ps after the top's, and hold repair on the lanes' pass-through AXI4 inputs stopped at its buffer limit (``RSZ-0060``).
  A view with a tree now gives its clock pin the registers' mean arrival at that corner (283 ps at SS for the lane's global-route database), and the repair may use half the design in buffers.

The top's scan outputs were also given a top flop each at the west edge (``flow/fce_top/scan.tcl``), since lane 3's scan output missed its output budget in run 007.
The written netlist then joined each partition's scan net to the die pin of the same name, which sign-off's ``structure`` check found as ten outputs with two drivers; the partition nets are now renamed.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global routing
   * - Register latency at SS (min / mean / max)
     - 558 / 634 / 676 ps
     - 583 / 654 / 697 ps
   * - Partitions' clock pins at SS
     - lanes 328 to 351 ps, order 459 ps
     -
   * - Delay buffers
     - 74 on clk, 4 on pclk
     -
   * - Hold buffers
     - 9,371 (5,610 after the tree)
     - 9,961
   * - Own cells
     - 24,411
     - 25,006
   * - Setup WNS / TNS at SS (0.943 ns)
     - -70.1 / -385 ps
     - -100.4 / -155 ps
   * - Hold WNS / TNS at FF
     - -13.0 / -13 ps
     - -50.5 / -3,077 ps

The lanes' clock pins need about 350 ps of tree from the west clock pin to lane 3, 480 um away, so the top's own registers were delayed to about 650 ps to meet them.
With that much latency on both sides of every interface, the 5% derates alone take about 30 ps from each.
The tree is balanced at SS, and at FF the lanes' registers come later relative to the top's, so the lanes' pass-through AXI4 inputs miss hold by up to 50 ps while their setup has almost no slack:

.. code-block:: text

   setup  u_lane3/scan_in[1]          -100.4  (scan_in[7], 400 um from the west pins)
   setup  u_lane3/scan_in[0]           -39.8
   setup  u_lane3/axi_arready           -7.1
   hold   u_lane3/axi_wready           -50.5
   hold   u_lane3/axi_rdata[70]        -26.1

A trunk along the channel between the rows with few, strong buffers, and a top flop at the start of each far scan chain as at its end, are the fixes for the next pass.

Global routing
--------------

With the stock 25% layer reserve, global routing overflowed 16 edges in the port-buffer strip under lane 3's AXI4 pins, at 7% usage over the die, and the flow stopped (``GRT-0116``).
The top now keeps a 10% reserve (``flow/fce_top/route_global_before.tcl``), and global routing had no overflow.

Checks on the global-route database
-----------------------------------

Sign-off's early run on the global-route database passed lock, placement (taps), exceptions, constrained and sdc, and a run of crossings, structure and macros on the same database, with the partitions' views from their routed databases, passed all three.
The crossings between ``clk`` and ``pclk`` are listed by scheme in ``signoff/fce_top.toml``.
The scan shift simulation of the global-route netlist with the routed partitions' netlists shifted all 12 chains clean (``make scan-shift-top``, 2,941 shifts, 35 minutes): chains 0 to 7 through the lanes with 2,876 or 2,877 flip-flops each, including the top flop at each chain's end, chains 8 and 9 through the order partition with 2,568, chain 10 with the top's 2,635 ``clk`` flip-flops and chain 11 with its 446 ``pclk`` flip-flops.

.. image:: 011-top.png
   :alt: fce_top after global routing

Not run
-------

Detailed routing started at eight threads. Its first pass left 13,014 violations after about 33 minutes and its second 3,446 after about 32 more.
It had not finished when this record was written, so the top has no routed database, no GDS and no sign-off run, and neither the scan shift simulation nor flat timing has run on a routed top.

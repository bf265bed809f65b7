017: top clock trunk, placement without early hold repair, and scan heads, to global route
========================================================================================

This run rebuilt the top from RTL through global routing on the lowered floorplan (die 483.84 x 194.13 um) three times, over the partitions' views written from their global-route databases of runs 015 and 016 (RTL of commit 3517021), one corner a session.
It judges the top's new clock distribution, its placement repair and its scan chains at global route.
It does not reach detailed routing or sign-off, because the partitions' routed views came too late for a top route in this session.
Each trial ran at four threads beside the partitions' detailed routing.

Clock trunk
-----------

Run 014's tree was the builder's own: lane 3's clock pin saw 268 ps of slew at SS over a 200 um wire, the port registers of lanes 2 and 3 and of the order partition sat up to 63.7 ps from the flat mean, and the top added 9,961 hold buffers.
``flow/fce_top/clock_trunk.tcl`` now builds the distribution before the builder runs, finding pins and cells by query:

1. A chain of BUFx12 from the ``clk`` pin along the channel between the rows, one every 60 um, to a hub above the middle of the lanes' clock pins (6 buffers).
2. From the hub, a binary tree along the channel whose mirrored arms have equal length and equal buffers, down to one buffer beside each lane's clock pin (8 buffers).
3. From the hub's input, a branch to the order partition's clock pin, and a branch to the top's own registers, where one root takes the clock gates and one the free registers. ``pclk`` gets its own root.
4. After the builder has grown trees below the own roots and the clock gates, delay chains on the branches balance each partition's clock pin plus its view's insertion delay against the mean of the own registers, and the gated branches of the own logic against each other, in up to three passes.

.. code-block:: text

   [INFO FLW-0966] clock trunk: channel 131.49 to 138.24 um, 6 trunk buffers from the clk port to 246.1 um
   [INFO FLW-0967] clock trunk: 4 lane clock pins through 8 lane tree buffers
   u_lane0    slow             357.6           278.3     635.9                    -2.1                         23.5
   u_lane3    slow             356.6           278.3     634.9                    -3.1                         23.5
   u_order    slow             403.4           232.0     635.4                    -2.5                         26.4
   u_order    fast             249.2           156.1     405.3                   +21.0                         26.4

The columns are the clock pin's arrival, the view's insertion delay, their sum, the sum against the own registers' mean, and the pin's slew (``build/flow/reports/asap7/fce_top/base/fce_trunk.rpt``, third trial).

Placement repair
----------------

In the first trial the placement repair added 3,541 hold buffers before the tree.
With ideal clocks the partitions' views still carry their own insertion delay (278 ps at SS in a lane), so every path into a partition looks short by that much, and those buffers answered paths that the tree then balanced.
The top now repairs only setup after global placement (``flow/fce_top/repair.tcl``) and hold once, after the tree.

Of the 2,798 hold buffers that the second trial added after the tree, 988 sat between registers of the table's storage, 147 on ``cb_aw_addr`` into its port registers, 133 on the metadata read data into the order partition and 56 between the status and sequencer registers.
These come from the spread of the own registers' clock, not from the partitions.

Scan heads
----------

The second trial's worst setup endpoints at global route were the partitions' ``scan_in`` pins (``u_lane3/scan_in[1]`` at -62.9 ps, ``scan_in[0]`` at -31.0 ps, ``u_order/scan_in[1]`` at -3.3 ps), driven from the die's west edge across up to 400 um within the port budget.
Each partition chain now starts on a top flop beside the west scan pins, as it already ended on one, so that wire becomes a register-to-register path (``flow/fce_top/scan.tcl``).
The placement check traces both flops of every partition chain.

Results
-------

Slack is at the flow's 0.943 ns, with the partitions' global-route views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Trunk (trial 1)
     - No early hold repair (trial 2)
     - Scan heads (trial 3)
   * - Own cells after placement
     - 
     - 17,980
     - 14,439
     - 14,404
   * - Setup WNS after placement
     - 
     - +27.3 ps
     - +27.2 ps
     - +88.0 ps
   * - Setup / hold WNS after the tree
     - 
     - -44.0 / +5.3 ps
     - -43.9 / +4.9 ps
     - +12.4 / +10.0 ps
   * - Setup / hold WNS at global route
     - 
     - -64.0 / +3.9 ps
     - -61.0 / +2.3 ps
     - +8.8 / +5.5 ps
   * - Hold buffers at global route
     - 9,961 (routed)
     - 6,416
     - 3,040
     - 3,865
   * - Worst partition clock-pin slew
     - 268 ps at SS (lane 3)
     - 26.4 ps
     - 26.4 ps
     - 26.4 ps
   * - Partition pin plus insertion against the own mean, SS / FF
     - up to 63.7 ps (flat, routed)
     - -15.9 to -14.9 / +5.3 to +12.7 ps
     - -15.1 to -14.1 / +5.8 to +13.3 ps
     - -3.1 to -2.1 / +13.6 to +21.0 ps
   * - Own registers' clock latency, SS / FF (min to max)
     - 
     - 638 to 669 / 383 to 411 ps
     - 636 to 670 / 382 to 412 ps
     - 621 to 684 / 372 to 432 ps
   * - Global-route overflow
     - 16 edges
     - 0
     - 0
     - 0

Global routing used 8.1% of the top's resources, M2 the most at 13.7%.

.. image:: 017-top.png
   :width: 640

Open
----

- The third trial's own registers spread over 63 ps at SS, against 34 ps in the second, with the chains' new head flops at the west edge among the latest. The spread is what costs hold buffers inside the table.
- The placement check failed ``own_logic`` on the third trial by one register (``u_status.lookup_slot[2]``) that legalization left 0.2 um over the order partition's west edge. The pull into the north row now keeps a 3 um margin: a fourth placement (104 registers and clock gates pulled, setup +96.7 ps) passed all 23 items of ``make top-check``.
- The trunk's insertion delay is 636 ps at SS, because the own registers and the order partition are delayed to the lanes' clock pin plus their 278 ps. Flat timing, clock-pin slew at TT and the port-register spread against the flat mean are to be measured on the routed top.
- No detailed routing, sign-off, IR drop or flat timing was run on this floorplan.

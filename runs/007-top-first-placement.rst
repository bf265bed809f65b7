007: top level placed over the partitions' views
================================================

This is the first run of the top flow: ``fce_top`` with its own logic, port buffers and scan chains, and the four lanes and the order partition as macros.
The views came from the placed partitions of run 004, and the top's RTL was that of commit 8777622 (``TABLE_DEPTH`` 32).
The flow was that of commit d497e7a, at six threads, with make targets ``top-views`` to ``top-place``.

.. image:: 007-top.png

Floorplan
---------

The die is sized from the partitions' LEFs by ``scripts/top_floorplan.py`` and is 483.84 x 217.89 um.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Parts
     - um
   * - Width
     - west strip 10.8, four lanes of 112.32, three gaps of 6.48, east strip 4.32
     - 483.84
   * - Height
     - south strip 6.48, lane 125.01, channel 6.75, order partition 73.17, north strip 6.48
     - 217.89

The lanes and the order partition start on a 10.8 um grid in x.
Their M5 straps then fall on the top's 5.4 um strap pitch and phase, and their south and north pins on the top's M3 and M5 tracks.
The gap of 6.48 um is the narrowest from 2 um up that keeps every lane on that pitch.
The channel is the least of 6 um rounded up to the 2.16 um grid of rows and M4 tracks.
The order partition sits over the middle of the lane row, so the dispatch bus reaches lane 0 and lane 3 about equally.

The lane row sets the width.
In the north row, 151 um lie west of the order partition for the top's logic, and the 166 um east of it stay empty.
The top's registers fill a block of about 72 x 57 um against the order partition's west edge.
The top's cells and taps cover 6.9% of the core outside the partitions.

Each of the 3,420 AXI die pins lies on the layer and track of the partition pin it serves, straight below a lane or above the order partition.
A port buffer stands next to each die pin, in the 6.48 um strip between the edge and the partition.
The 146 AXI outputs that a partition ties to a constant, such as the low address bits, go straight to their die pins.
The ``cb_`` pins are on the north edge west of the order partition, and the register, reset and scan pins on the west edge, with ``clk`` at the channel.

The grid has M1 and M2 rails, M5 and M6 straps as in the partitions, and M7 straps of 0.544 um every 10.8 um from the south to the north edge.
Each lane takes 253 vias from M7 to its M6 supply pins for each net, and the order partition 195 (VDD) and 210 (VSS).
The V6 arrays use a cut pitch of 0.078 um.
``make top-feed-points`` lists 523 feed points for each net, where M8 straps every 20 um (VDD at 5 um, VSS at 15 um into each step) cross the M7 straps.

Partition views
---------------

Each view is written in an OpenROAD session with one corner loaded, from the partition's placed database and its own SDC, without the driving cell on the clock port.
The first views broke the top's timing in two ways, and a third fault showed in the early sign-off.

* ``write_timing_model`` gave the bare clock net of a placed partition as its clock tree path, 2.9 to 6.8 ns, and the timer subtracted it from every capture at a partition. Setup read -2,715 ps and hold -2,886 ps, and hold repair stopped at its buffer limit. A view of a partition without a clock tree now carries a tree path of zero, to match its arcs, which count from an ideal clock.
* The views modelled ``rst_n`` by the partitions' test-mode bypass, a setup of 504 to 946 ps, because that path is longer than the one to the synchronizer. The views are now written with ``scan_mode`` held low, and ``rst_n`` has a setup of 21 ps, the path to the partition's synchronizer. The top's SDC bounds ``rst_n`` to every synchronizer, the partitions' pins included, to one period, and the bypass to 10 ns.
* Outputs that a partition ties inside had no arc and left 152 die outputs and 6 of the top's register inputs unconstrained. The view now gives each such pin the tie's function.

.. list-table::
   :header-rows: 1

   * - Figure
     - First views
     - Final views
   * - Setup WNS at SS after global placement
     - -2,714.6 ps (``scan_in[9]`` into ``u_order``)
     - -20.0 ps after detailed placement
   * - Hold WNS at FF
     - -2,886.4 ps, repair stopped (RSZ-0060)
     - +9.7 ps
   * - ``rst_n`` to ``u_lane3``
     - -264.5 ps against one period
     - +106.4 ps
   * - Unconstrained endpoints, early sign-off with views
     - 152
     - 0

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Own cells at synthesis (flops, clock gates)
     - 10,797 (3,095, 51)
   * - Own cells placed
     - 14,462
   * - Of which port buffers
     - 3,445
   * - Taps
     - 8,121
   * - Own cell area placed
     - 2,282 um2
   * - SLVT placed
     - 6.4%
   * - Setup WNS / TNS at SS
     - -20.0 / -20.0 ps
   * - Hold WNS at FF
     - +9.7 ps
   * - Global placement overflow
     - 0.099
   * - Flow time, views to placement
     - 14.7 min

The one failing path is a scan output, from the last flop of lane 3's second chain to ``scan_out[7]`` on the west edge, about 460 um away:

.. code-block:: text

   (slack ps, levels)
     -20.0   5  u_lane3/scan_out[1]  ->  scan_out[7]
      12.2   5  u_lane3/scan_out[0]  ->  scan_out[6]
      26.8   5  scan_in[7]  ->  u_lane3/scan_in[1]

   worst setup path by interface
   lane axi inputs             217.6   1  lane2_axi_rid[2]  ->  u_lane2/axi_rid[2]
   lane axi outputs            207.4   2  u_lane2/axi_awaddr[46]  ->  lane2_axi_awaddr[46]
   metadata axi                280.4   2  u_order/axi_araddr[19]  ->  meta_axi_araddr[19]
   colour backend              305.7   3  u_table.cb_stall$_SDFF_PP1_/QN  ->  cb_stall
   partition to partition      390.2   3  u_order/disp_tile_addr[50]  ->  u_lane0/disp_tile_addr[50]
   partition to top            295.3   6  u_lane3/done_valid  ->  u_table.waiting[31]$_SDFF_PP0_/D
   top to partition            389.4   2  u_handshake.cfg_format[0]$_SDFFE_PP0P_/QN  ->  u_lane3/cfg_format[0]
   top to top                  106.8  12  u_status.lane_error[1]$_SDFF_PP0_/QN  ->  u_status.error_address[63]$_DFF_P_/D

The scan port keeps 50% of the period outside, so the top has about 280 ps for the wire after the lane's 158 ps clock-to-output.
Repair reached -23.6 ps and could go no further, because the placement estimate gives every net the average wire of M2 to M7.
With the wire of M6, where the channel's long nets will run, the same path reads +94 ps, an optimistic bound since every net then gets it.
Lane 3's scan pins at the west end of its north edge would take about 85 um off the path.
Hold is tightest on the ``cb_`` inputs, whose minimum input delay is zero.

Chain 10 has 2,645 flops of the ``clk`` domain and chain 11 has 446 of the ``pclk`` domain, with 5,042 um of chain wire.
``make top-check`` passed all 13 checks, and ``make test-top-check`` saw each of its 10 planted faults rejected by its own check.

Early sign-off
--------------

``make top-early`` ran the configuration as committed, in which the partitions have no views yet:

.. code-block:: text

   PASS  constrained  12 of 12 items passed
           note: there is no Liberty yet for fce_lane (no lib given), fce_order (no lib given)
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL fce_top (not signed off): 5 passed

A copy of the configuration under ``build/`` with the partitions' LEF and Liberty views judged the paths through the partitions as well:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 97 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   SIGNOFF PARTIAL fce_top (not signed off): 5 passed

Not checked
-----------

Nothing was routed, and there is no clock tree at the top or in the views.
The views carry ideal clocks inside the partitions, so the top's clock tree must wait for views from partitions with their trees.
Global placement estimated 10% of its routing tiles over capacity.
A global route of the placed database in a separate session, with the platform's layer adjustment of 0.25 and no timing, ended with no overflow after three extra iterations, at 6.1% of the routing resources and 227,761 um of wire.
The partitions' arcs take the top's 5% derate on top of their own.
The placed partitions came from the shared work home, and the lane's RTL there was read from a working tree, as run 004 states.

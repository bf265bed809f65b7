Integration
===========

These notes are for the team that places Taconite-FCE in the render backend and the die.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Connects to
     - Note
   * - ``lane0_axi_*`` to ``lane3_axi_*``
     - L2 slices 0 to 3
     - Lane k receives only tiles whose address bits 10 and 9 equal k, so lane k must reach the slice that owns that interleave.
   * - ``meta_axi_*``
     - the metadata path to memory
     - Two-beat bursts of 64-byte lines, ID 0.
   * - ``cb_aw_valid``, ``cb_aw_ready``, ``cb_aw_addr``
     - the color backend's write-address channel toward its write queue
     - Observed only; the engine drives neither handshake signal.
   * - ``cb_stall``
     - the color backend's write queue
     - The queue must commit no write while it is high, and must hold back any write whose address transferred in the three cycles before it rose.
   * - ``apb_*``, ``irq``
     - the driver's register bus
     - APB4 on ``pclk``.
   * - ``scan_*``
     - the chip's scan controller
     - ``scan_en`` and ``scan_mode`` low in function.

Every die port is timed against a BUFx4_ASAP7_75t_R driver and a 4 fF load, with the budgets of :doc:`specification`.

Ordering that the system must keep
----------------------------------

The engine orders a backend write against its own write-back only when the write's address transfers no earlier than one cycle before the tile is allocated.
A backend write that lands on a tile before the engine has allocated it becomes part of the compressed or cleared data that the engine then reads and overwrites.
The system must therefore keep the color backend off every tile of a surface until the walk has passed it.
``PROGRESS`` gives the number of metadata lines that the pick has passed, and every tile of those lines has been allocated or left alone, so a backend that resumes line by line behind ``PROGRESS`` is safe.

Errors and recovery
-------------------

After ``TILE_WRITE_ERROR``, ``META_WRITE_ERROR`` or ``ABORTED``, tiles of the surface may hold data that no longer agrees with their metadata code.
The driver must redraw the surface, or at least the tiles and lines named, before it is sampled or walked again, because a second walk decodes raw pixels as block records and reports no error.
After ``TILE_READ_ERROR``, ``META_READ_ERROR`` or ``CODE_ERROR`` nothing was written to the failed tiles and their codes are unchanged, so the walk can be repeated once the cause is removed.

Resets
------

``rst_n`` must also reset the L2 slices' interfaces, the metadata path and the color backend, as AXI4 requires of the subordinates that the engine drives.
It must stay low for at least two ``clk`` cycles, and ``presetn`` for at least two ``pclk`` cycles.
At power-on, ``rst_n`` must stay low until ``presetn`` has been low for two ``pclk`` edges, or the first status read may show ``ABORTED``.
A reset of the ``clk`` domain alone aborts a running walk, which is reported once the ``clk`` domain is out of reset.
A reset of the ``pclk`` domain alone lets a running walk finish.

Clock
-----

``clk`` enters at one pin on the die's west edge and ``pclk`` at another beside it.
The top's trunk runs from the ``clk`` pin along the channel between the rows to a hub over the lanes, and from the hub through mirrored, equally buffered arms to a buffer beside each lane's clock pin; branches from the hub's input feed the order partition's clock pin and the roots of the top's own registers (``flow/fce_top/clock_trunk.tcl``).
The partitions' clock pins are balanced against the top's own registers with the insertion delay that the partitions' routed views give, which is their registers' mean arrival from the clock pin:

.. list-table::
   :header-rows: 1

   * - Partition view
     - SS
     - TT
     - FF
   * - ``fce_lane``
     - 261.3 ps
     - 196.0 ps
     - 158.6 ps
   * - ``fce_order``
     - 197.0 ps
     - 151.3 ps
     - 124.7 ps

These are the routed views of run 021 (``build/top_views_final``, written by ``make top-views TOP_VIEW_SOURCE=final``).
The top itself is built over the partitions' global-route views, whose trees, timed on placement estimates, are 17 ps later at the lanes and 31 to 35 ps later at the order partition; run 021 found the top's clock balance off by that much in flat timing, and it is not yet corrected.
After the top's tree in run 021, the top's own ``clk`` registers sat 625.1 to 651.2 ps (mean 640.6 ps) from the die pin at SS and 377.9 to 394.1 ps at FF, and the lanes' clock pins at 356.9 to 357.9 ps at SS, so a lane's registers are clocked about 618 ps after the die pin at SS.
The chip's clock must therefore reach ``clk`` about 640 ps ahead of the registers it talks to at SS, or the die-pin budgets below move by the difference.
These are the flow's figures at the tree; sign-off's and flat timing's figures of the routed top are in the run records.

Port timing
-----------

Every die port is constrained against a BUFx4_ASAP7_75t_R driver and a 4 fF load, and the budgets outside the engine are those of :doc:`specification`, Port budgets, counted from the mean clock arrival at the registers.
The same fractions of the period hold in both revisions: 520 ps of the 980 ps period (500 ps of 943 ps) for the lanes' AXI4 ports, 436 ps (420 ps) for the metadata ports, 395 ps (380 ps) for the ``cb_`` ports, and 5 ns of ``pclk`` for APB.
Every die port meets a port buffer in the 6.48 um strip between the die edge and the blocks behind it.

Power
-----

``VDD`` and ``VSS`` are carried on M7 straps across the whole die, 0.544 um wide, a pair every 10.8 um, joined to the partitions' M6 supply pins and to the top's own M5 and M6 grid.
The chip feeds them from its M8 straps where those cross the M7 straps; sign-off feeds the top at the crossings of a pair of M8 straps every 20 um (``make top-feed-points``, ``signoff/fce_top.sources.toml``).
Of the specification's 3% static IR-drop budget the partitions take 2% and the top 1%, since the drops add; the partitions read 0.50% (lane, run 021) and 0.62% (order partition, runs 018 and 021), and the top 1.04% (run 021, against its 1%).

Revisions
---------

Two revisions are delivered from one netlist, floorplan, pin set, SRAM set and clock tree:

.. list-table::
   :header-rows: 1

   * - Revision
     - Period
     - Databases (flow variants)
     - Sign-off configuration
   * - Base, 1.02 GHz
     - 0.9804 ns
     - ``fce_lane`` and ``fce_order``: ``eco``, the partitions' closing ECO rounds; ``fce_top``: ``base``
     - ``signoff/LEVEL.toml``
   * - 1.06 GHz
     - 0.943 ns
     - ``1g06`` at every level: the base database after threshold-voltage swaps
     - ``signoff/LEVEL_1g06.toml``, which adds a ``[frozen]`` check against the base database

The 1.06 GHz revision differs from the base only in the threshold voltage of some cells: the lane's round swapped 159 cells and the order partition's 133 (run 021), with no cell added or moved and no wire changed; the top's round is not yet signed off.
Both revisions' cells have the same outlines and pins, so the two GDS differ only in the cells' implant layers.

Delivered views
---------------

``make handoff`` writes ``build/handoff/base`` and ``build/handoff/1g06``, each with a folder a level holding its GDS, netlist, SPEF and SDC, and for the partitions the LEF and a Liberty view at SS, TT and FF (one corner a session, written without a driver on the clock port).
The SDC in the hand-off is the one that the flow wrote with the database, at the flow's period of 0.943 ns in both revisions; the sign-off period of the base revision is set by ``CLK_PERIOD=980.4`` on the committed constraints in ``constraints/``.

Estimates that rest on typical-only views
-----------------------------------------

The SRAM macros (``fakeram_256x128`` in the lanes, ``fakeram7_64x256`` in the order partition) have a typical Liberty view only.
Their timing at SS and FF is that view with twice the derate of the cells (10% early and late), their power is the typical view's, and their hold need of about 50 ps at every corner is met with buffers on their inputs.
Figures that include them (the SRAMs' access paths, macro power, the IR drop around them) are estimates until characterized views are available.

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

These are the routed views of release 1.0 (run 024, ``build/top_views_final``, written by ``make top-views TOP_VIEW_SOURCE=final``), the same in both revisions.
The top is built over the partitions' views estimated on their global routes, whose tree delays lie 9 ps above the routed views' at SS and 4 to 6 ps above at FF, and is signed off over the routed views.

The chip's clock must allow for the insertion delay from the ``clk`` and ``pclk`` die pins to the registers.
Measured on the released databases (run 024) with the die pins driven by a BUFx4_ASAP7_75t_R, the registers' arrivals are:

.. list-table::
   :header-rows: 1

   * - Registers, from the die pin
     - SS
     - TT
     - FF
   * - ``clk``, every register of the die (30,830), min / mean / max
     - 598.1 / 634.9 / 663.4 ps
     - 450.1 / 482.7 / 509.6 ps
     - 366.5 / 395.6 / 422.8 ps
   * - ``clk``, the top's own registers (2,650), mean
     - 626.8 ps
     - 471.2 ps
     - 383.2 ps
   * - ``pclk``, every register (448), min / mean / max
     - 318.4 / 327.6 / 340.2 ps
     - 238.5 / 245.7 / 257.8 ps
     - 192.9 / 199.0 / 211.0 ps

The die's registers are taken from flat timing of the whole hierarchy (``make flat-timing MODE=func CORNER=SS``, ``TT`` and ``FF``), the top's own from sign-off of the top; both revisions share the clock tree and give the same figures.
The chip's clock must therefore reach ``clk`` about 635 ps at SS (483 ps at TT, 396 ps at FF) ahead of the registers that the engine talks to, or the die-pin budgets below move by the difference.

Port timing
-----------

Every die port is constrained against a BUFx4_ASAP7_75t_R driver and a 4 fF load, and the budgets outside the engine are those of :doc:`specification`, Port budgets, counted from the mean clock arrival at the registers.
The same fractions of the period hold in both revisions: 520 ps of the 980 ps period (500 ps of 943 ps) for the lanes' AXI4 ports, 436 ps (420 ps) for the metadata ports, 395 ps (380 ps) for the ``cb_`` ports, and 5 ns of ``pclk`` for APB.
Every die port meets a port buffer in the 6.48 um strip between the die edge and the blocks behind it.

Power
-----

``VDD`` and ``VSS`` are carried on M7 straps across the whole die, 0.544 um wide, a pair every 10.8 um, joined to the partitions' M6 supply pins and to the top's own M5 and M6 grid.
The chip feeds them from its M8 straps where those cross the M7 straps; sign-off feeds the top at the crossings of a pair of M8 straps every 20 um (``make top-feed-points``, ``signoff/fce_top.sources.toml``).
Of the specification's 3% static IR-drop budget the partitions take 2% and the top 1%, since the drops add.
Release 1.0 (run 024) reads 0.44% on ``VDD`` and 0.50% on ``VSS`` in the lane, 0.62% and 0.52% in the order partition, and 0.55% and 0.74% at the top; the 1.06 GHz revision reads 0.46% and 0.52%, 0.65% and 0.54%, and 0.57% and 0.76%.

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

The 1.06 GHz revision differs from the base in the threshold voltage of some cells: the lane's round swapped 159 cells and the order partition's 133, and the top's round needed no swap, with no cell added or moved at any level (release 1.0, run 024).
Swapped cells keep their outlines and pins, so the two GDS differ in the cells' implant layers and in the wires that the rounds' routing redrew, which sign-off's frozen check counts as 56 nets in the lane, none in the order partition and 110 at the top.

Besides the handshake, the top has one crossing from ``pclk`` to ``clk``, the acknowledge of the error report (``flags_taken``), through the project's synchronizer.

Delivered views
---------------

``make handoff`` writes one folder a revision, ``build/handoff/base`` and ``build/handoff/1g06``, with a folder a level (``fce_lane``, ``fce_order``, ``fce_top``).
Each level's views come from the routed database that the revision's sign-off configuration names (see Revisions), and the partitions' LEF and Liberty views are those that the top was signed off over (``build/top_views_final`` in the base revision, ``build/top_views_1g06`` in the 1.06 GHz revision).
The step writes only in its own folder (``HANDOFF_OUT``) and took 304 s at 4 threads on the databases of run 024.
Each revision's folder holds the files below, with LEVEL the level and REVISION ``base`` or ``1g06``, and its ``README.rst`` lists every file by name.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``LEVEL/LEVEL.gds``
     - layout; the top's contains the partitions' layouts
   * - ``LEVEL/LEVEL.odb``
     - routed OpenROAD database (the flow's ``6_final.odb``)
   * - ``LEVEL/LEVEL.v``
     - netlist
   * - ``LEVEL/LEVEL.spef``
     - parasitics of the routed layout
   * - ``LEVEL/LEVEL.lef``
     - abstract for placement and routing
   * - ``LEVEL/LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF
   * - ``LEVEL/LEVEL.REVISION.func.sdc``
     - sign-off constraints in function: ``clk`` at the revision's period (980.4 ps or 943.0 ps), ``scan_en`` and ``scan_mode`` held at 0
   * - ``LEVEL/LEVEL.REVISION.shift.sdc``
     - sign-off constraints in scan shift: ``clk`` at 10 ns, ``scan_en`` and ``scan_mode`` held at 1
   * - ``fce_top/partitions/``
     - LEF and the SS, TT and FF Liberty views of ``fce_lane`` and ``fce_order`` that the top was signed off over
   * - ``readback.txt``
     - the read-back line of every SDC
   * - ``logs/``
     - logs of the sessions that wrote the top's own views and wrote and read back each SDC
   * - ``README.rst``
     - list of the revision's files

Every Liberty view, the top's own and the partitions', is written one corner a session from the constraints in the flow's mode, in which ``scan_en`` is free, without a driver on the clock port and with ``scan_mode`` held at 0, so that ``rst_n`` is modelled by its path to each synchronizer.

Each SDC is written from the committed constraints with the mode and period that sign-off sets for that mode (``SIGNOFF_MODE`` and ``CLK_PERIOD``), read by the timer on the routed database with its SPEF, the kit's SS Liberty and the clock tree marked as built, and then written out by the timer.
It is therefore self-contained and needs none of the sign-off's own files.
In both modes the top's ``pclk`` runs at 10 ns.
The flow's SDC is not delivered, because it leaves ``scan_en`` and ``scan_mode`` free with the flow's multicycle paths on them and runs ``clk`` at 0.943 ns in both revisions.

Port budgets count from the clock pin of one register (``-reference_pin``), which is chosen at SS as the register whose clock arrival lies nearest the mean arrival of all the level's registers at SS.
SS is used because the budgets' maximum delays bound setup, which is tightest there.
The timer that reads the SDC computes that pin's arrival at each corner itself, so the budgets follow the clock tree at TT and FF as well, and only the choice of register comes from SS.
Sign-off picks its register at each corner separately, so at TT and FF the delivered budgets can differ from the signed-off ones by the offset of the SS register from the mean arrival at that corner, which the project's scripts do not measure.

Every written SDC is read back in a fresh session on the level's netlist in the hand-off, with the partitions' views at the top, and the step fails unless ``clk`` has the revision's period (10 ns in shift), the top's ``pclk`` has 10 ns, and ``scan_en`` and ``scan_mode`` are held by case analysis at 0 in function and at 1 in shift.
The step also fails on an SDC that sources another file, on any warning or error while the SDC is read (a name that matches nothing, for example), and on a missing file.
``make test-handoff`` shows the read-back failing on wrong periods, wrong or missing case analysis, unknown names and commands, and missing files.

Estimates that rest on typical-only views
-----------------------------------------

The SRAM macros (``fakeram_256x128`` in the lanes, ``fakeram7_64x256`` in the order partition) have a typical Liberty view only.
Their timing at SS and FF is that view with twice the derate of the cells (10% early and late), their power is the typical view's, and their hold need of about 50 ps at every corner is met with buffers on their inputs.
Figures that include them (the SRAMs' access paths, macro power, the IR drop around them) are estimates until characterized views are available.

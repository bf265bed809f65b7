Taconite-FCE
============

Taconite-FCE expands compressed and fast-cleared color surfaces in place, ahead of sampling or display, in the render backend of a desktop GPU.
The driver programs a surface over APB (base, pitch, size, format and clear color) and starts the engine.
A sequencer walks the surface one metadata line at a time.
The order partition fetches each line, picks the tiles that need work and hands them to four lane partitions by address.
A lane fills a cleared tile with the clear color, or reads a compressed tile, rebuilds its 4x4 blocks from a base pixel and per-channel deltas, and writes the whole tile back.
Once every tile of a line has its write response, the line is rewritten with those tiles marked expanded.
While a tile is in flight, a table at the top stalls any write that the color backend sends to it.

The chapters that follow give the formats (:doc:`formats`), everything seen at the ports and registers (:doc:`interface`), the partitions and their buses (:doc:`partitions`), and the logic of each level (:doc:`top`, :doc:`order`, :doc:`lane`).

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Macros
     - Utilization target
   * - ``fce_lane``
     - ``u_lane0`` to ``u_lane3``
     - slot descriptors, AXI4 manager, sector buffer, extractor, rebuild, write-back
     - 2 x fakeram_256x128
     - 48%
   * - ``fce_order``
     - ``u_order``
     - metadata AXI4 manager, line buffer, tile pick, dispatch, line completion, rewrite
     - 2 x fakeram7_64x256
     - 56%
   * - ``fce_top``
     - top
     - APB registers, start handshake, sequencer, in-flight table, color-backend port, reset synchronizers, port buffers, scan links
     - none
     -

Both partitions are hardened once, and the four lanes are copies of one block.
Signal routing uses M1 to M6 inside a partition and M1 to M7 at the top, where clock nets route on M5 and M6.
Utilization is standard-cell area, taps included and filler and decap excluded, over the core area less the macro footprints, measured on the routed database.
The sign-off tool's own ``utilisation_pct`` counts the macros as well, so both figures are reported.

The sizing parameter is ``TABLE_DEPTH``, the number of in-flight table entries, accepted from 32 to 96 in multiples of 4.
Each lane owns ``TABLE_DEPTH/4`` entries and as many buffer slots.
The plan's estimates were 20,000 cells per lane, 21,000 in the order partition and about 14,000 at the top with its port buffers, 111,000 in all at 64 entries.
The first synthesis gave about 33,000 cells for each partition, so every accepted depth lands well above 111,000 and the smallest comes nearest.
``TABLE_DEPTH`` is therefore 32.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized at 32 entries
     - Placed at 32 entries
     - Routed
     - Runs
   * - ``fce_lane``, each of four
     - 20,000
     - 30,903
     - 31,104
     - 34,596
     - 013
   * - ``fce_order``
     - 21,000
     - 30,427
     - 30,236
     - 31,613
     - 012
   * - ``fce_top``, own logic and port buffers
     - 14,000
     - 10,797
     - 18,219
     - 25,006
     - 011, 014
   * - all levels
     - 111,000
     -
     - 172,871
     -
     -

Most of the growth from placed to routed cells comes from hold buffers, of which each lane has 3,434, the order partition 1,536 and the top 9,961.
Routed, the levels hold 4 x 34,596 + 31,613 + 25,006 = 195,003 cells.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 0b23e2b.
The partitions' outlines below meet their utilization targets on the routed databases (``make measure-utilization``), and the top's follows from them, the channels and the port-buffer strips.
The order partition and the die were lowered after the freeze, as given under Floorplan.

.. list-table::
   :header-rows: 1

   * - Level
     - Die width x height (um)
     - Die area (um2)
     - Core (um)
     - Utilization
   * - ``fce_lane``
     - 112.32 x 125.01
     - 14,041
     - 110.16 x 122.85
     - 48.14% (run 013; 48.52% in run 010)
   * - ``fce_order``
     - 155.79 x 73.17
     - 11,399
     - 153.63 x 71.01
     - 56.39% (run 012; 56.38% in run 009)
   * - ``fce_top``
     - 483.84 x 217.89
     - 105,424
     - 481.68 x 215.73
     - 6.48 um between lanes, 6.75 um between the rows

Storage dominates both partitions.
A held bit costs a flip-flop and, where no clock gate serves its group, a hold multiplexer, and the lane keeps two 1,536-bit tile registers and the order partition the codes and addresses of its read-ahead lines.

Throughput
----------

A lane writes one 256-bit beat per cycle, so it finishes an RGBA8 tile every 8 cycles and the four lanes together one every 2 cycles.
Each lane owns ``TABLE_DEPTH/4`` table entries, so at that rate a lane's entry must serve a new tile every ``2 x TABLE_DEPTH`` cycles (Little's law), 64 cycles at the 32 entries of this design, 128 at 64 and 192 at 96.
This is the covered round trip.
An entry is held from its tile's allocation to its release, the tile's lifetime, and the order partition can allocate it again 2 cycles after the release at the earliest, since a completion passes the order partition's completion register and then its dispatch register.
The lifetime plus these 2 cycles must therefore stay within ``2 x TABLE_DEPTH``.

The lifetime is the L2 slice's read latency R and write-response latency W plus the engine's own cycles.
R is counted at a lane's AXI4 port from the AR transfer to the first R beat, and W from the last W beat to the B transfer.
The table gives the lifetime of a compressed RGBA8 tile of three sectors, the longest in that format, when its lane's write channel is free.
Its figures were measured at the ports in simulation of the RTL.
Allocation and release do not appear at the ports, so their offsets from AR and B are taken from ``cb_stall`` by the hit rule of :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Interval
     - Cycles
   * - Allocation to AR
     - 2
   * - AR to first R beat
     - R
   * - First to last R beat
     - 2
   * - Last R beat to first W beat
     - 12
   * - First to last W beat
     - 7
   * - Last W beat to B
     - W
   * - B to release
     - 2
   * - Lifetime
     - 25 + R + W

The AW transfer comes 3 cycles after the last R beat, within the 12.
The engine's own 25 cycles and the 2 cycles of reuse leave R + W = ``2 x TABLE_DEPTH - 27`` of the covered round trip: 37 at the 32 entries of this design, 101 at 64 and 165 at 96.
The workload of the testbench runs at R = 19 and W = 18.
The lane's sector buffer serves the tile being filled ahead of arriving read beats, so a later tile's beats never delay a sector that the extractor needs (:doc:`lane`, Sector buffer).
The pick, however, holds the tiles of every other lane back while a tile of a full lane waits in its window (:doc:`order`, Tile pick), and at some latencies inside the covered round trip that costs the rate.
At 32 entries every measured walk keeps one RGBA8 tile every two cycles up to R + W = 35 and at 37, while at 36 the walks on 7 of the 30 surfaces miss, by up to 14.6 cycles per 1,000 tiles.
At 64 and 96 entries walks miss one cycle below the covered round trip as well, at 100 and 164, where sums were measured only from 95 and from 159 up.
The design therefore misses the rate inside the covered round trip.

A cleared tile has no read and lives 20 + W cycles, so it does not bind.
A tile that waits for its lane's write channel behind earlier tiles lives longer by that wait, which costs nothing while the channel is busy.

The rate was measured at 32, 64 and 96 entries, on the RTL with ``TABLE_DEPTH`` changed alone.
Each surface held 4,096 RGBA8 tiles (1,024 x 4), each tile cleared or compressed in one to three sectors.
The 30 surfaces were drawn at random with cleared shares of 1/4, 1/2 and 3/4, and at 25%, 60% and 90% with one, three or one to three sectors, with two lane-skewed mixes, three patterns of runs of cleared and compressed tiles, and two uniform surfaces.
Each sum ran at five splits from R = 2 to W = 2 (fewer, with R down to 0, below R + W = 12), with every ready high and the metadata port answering reads in 19 cycles and writes in 18.
A walk keeps the rate when the middle half of its tiles (2,048), taken in the order of their last W beats, is written within 4,098 cycles, which is two cycles a tile and one tile's share more.

.. list-table::
   :header-rows: 1

   * - ``TABLE_DEPTH``
     - Sums of R + W
     - Walks
     - Cycles per 1,000 tiles
   * - 32
     - 2 to 35, and 37
     - 4,800
     - 2,000.0 on every walk
   * - 32
     - 36
     - 150
     - 31 walks on 7 surfaces miss, the slowest at 2,014.6
   * - 64
     - 95 to 99
     - 750
     - 2,000.0 on every walk
   * - 64
     - 100, 101
     - 300
     - 36 and 14 of 150 walks miss, the slowest at 2,009.8 and 2,020.0
   * - 96
     - 159 to 163
     - 750
     - 2,000.0 on every walk
   * - 96
     - 164, 165
     - 300
     - 26 and 30 of 150 walks miss, the slowest at 2,007.8 and 2,018.1
Depths other than 32, 64 and 96 were not measured.

A compressed RGBA8 tile of at most three sectors passes the sector buffer's single port six times, three writes and three reads, against eight write beats, so the port is at most 75% busy at the full write rate.

The sustained workload of the testbench runs an RGBA8 surface of cleared and compressed tiles at these latencies, and prints the cycles per 1,000 tiles in steady state.
The target is 2,000 at most.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Use
   * - ``u_order/u_line_lo``, ``u_line_hi``
     - fakeram7_64x256
     - 64 x 256
     - line buffer, bytes 0 to 31 and 32 to 63 of each line
   * - ``u_laneN/u_sector_lo``, ``u_sector_hi``
     - fakeram_256x128
     - 256 x 128
     - sector buffer, bits 127 to 0 and 255 to 128 of each sector

Each macro sits behind a wrapper (``fce_sram_64x256``, ``fce_sram_256x128``) with a behavioural model of the project's own in ``models/``, because the kit ships no model for fakeram7_64x256 and its model of fakeram_256x128 ORs writes.
A read returns the old contents of the word in the cycle after the access, a write replaces the word, and the output holds while the macro is not enabled.
Power for IR drop is 3 mW per fakeram_256x128 and 2 mW per fakeram7_64x256.
The views are typical only, so sign-off derates them by 10%.
The kit's cells are about 1.5 times slower at SS than at TT, so the design allows about 320 ps for an SRAM read at SS rather than the derated 240 ps, registers every SRAM output before heavy logic, and keeps hold margin at the SRAM inputs at FF.
Every figure that rests on these views is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Function mode
     - Shift mode
   * - ``clk``
     - ``clk``
     - 0.980 ns (1.02 GHz base revision), 0.943 ns (1.06 GHz revision)
     - 10 ns
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Modes are ``func`` and ``shift``.
Uncertainty is 30 ps for setup and 8 ps for hold in both.
Sign-off times SS (0.63 V, 100 C) with maximum RC for setup and FF with minimum RC for hold, with a 5% on-chip-variation derate early and late on cells and nets.

``rst_n`` resets the ``clk`` domain and, as AXI4 requires, the subordinates that the engine drives.
``presetn`` resets the ``pclk`` domain.
The raw reset reaches every partition, and each partition and the top has its own two-flop synchronizer (``fce_reset_sync``) built from DFFASRHQNx1 cells that stay off the scan chains.
It asserts asynchronously and releases on the clock.
The logic behind it uses the synchronized reset synchronously, because no ASAP7 scan flip-flop has an asynchronous reset, so every AXI4 valid is low from the first clock edge after ``rst_n`` falls.

The configuration registers live in the ``pclk`` domain.
A start crosses to ``clk`` by a four-phase request and acknowledge that rests at both sides' reset values, so a reset on either side never creates a walk.
The ``clk`` domain copies the configuration when it accepts a request, and only when idle, so the configuration is a qualified crossing.
Status comes back through synchronizers: level flags one bit each, the line count in Gray code, and the first error address qualified by its flag.
The outcome of a reset of each domain alone is given in :doc:`interface`.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Die-pin budget outside the engine (func)
     - At 0.943 ns
     - At 0.980 ns
   * - ``lane0_axi_*`` to ``lane3_axi_*``
     - 53.0% of the ``clk`` period
     - 500 ps
     - 520 ps
   * - ``meta_axi_*``
     - 44.52%
     - 420 ps
     - 436 ps
   * - ``cb_*``
     - 40.28%
     - 380 ps
     - 395 ps
   * - ``apb_*``, ``irq``
     - 5 ns of ``pclk``
     -
     -
   * - ``scan_*``
     - 50% of 10 ns in shift
     -
     -

The base revision keeps the same fractions of its period.
Every die port is driven by a BUFx4_ASAP7_75t_R and loaded with 4 fF.

Every partition port is registered inside the partition next to its pin.
Each partition port's share of the period follows from the path that the top measures outside it.
A port that faces a die pin gets what is left after the die-pin budget, the top's port buffer and wire, and 3% for the spread between the top's clock and the partition's port registers (the 30 ps target of the flat timing), rounded down to 5%.
The top's port buffer and wire took 30 ps (3%) at SS in run 014, from ``lane3_axi_rdata[127]`` through ``input970`` (BUFx2_ASAP7_75t_L, 23.9 ps) to the lane's pin, with the top's hold buffers left out, since a balanced tree needs none there.
A port between two partitions, or between a partition and the top's logic, crosses the channel, and each side keeps 25%, which leaves half the period (490 ps at 0.9804 ns) for the top's wires and buffers.
In run 014 the longest of these, the dispatch bus from the order partition to lane 0, arrived 465 ps after the mean clock arrival, hold buffers included.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Outside the partition
     - Inside
   * - Lane ``axi_*``
     - 53% die pin + 3% port buffer + 3% clock = 59%
     - 40%
   * - Order ``axi_*``
     - 44.52% die pin + 3% port buffer + 3% clock = 50.52%
     - 45%
   * - Lane ``disp_*``, ``done_*``, ``cfg_*``, order ``disp_*``, ``done*``, ``lreq_*``, status, ``cfg_*``
     - 25% in the other partition or the top's logic + 50% for the top
     - 25%
   * - ``scan_*`` (function mode)
     - 75%
     - 25%
   * - Every port (shift mode)
     - 75%, and 50% of 10 ns for ``scan_*``
     -

A top path then meets its budget when its port buffer, wire and clock spread stay within the 6% (59 ps) that the AXI4 shares leave, or within the half period between partitions.
The ``cb_`` address is captured in a register of the top next to the north-edge pins, where 40.28% outside and the top's 10% leave half the period for the capture.

The trial netlist must reach a placed setup slack of +20 ps or better against 0.943 ns at SS, with scan flip-flops, clock gates, OCV, uncertainty and the SRAM derate in.
Its worst path then needs at most 923 ps, which leaves 57 ps of the 980 ps base period for the clock tree and routing before the netlist is frozen.

Floorplan
---------

The die is a rectangle of two rows.
The south row holds lanes 0 to 3 from west to east, with at most 8 um between them.
Each lane's AXI4 pins are on its south edge, directly above its die pins.
The two sector SRAMs stand at the lane's west and east edges, mirrored so that their pin edges face a central datapath column.
The extractor and rebuild stages sit in that column with the R and W channel registers below it, and the slot descriptors and completion logic sit along the lane's north edge, where its pins to the order partition and the table are.

The north row holds the top's own logic at its west end and the order partition at its east end, at most 8 um above the lanes.
The order partition is as low as its SRAMs allow: the two 33.25 x 46.8 um line SRAMs stand over the core's full height, and the width holds its logic at 56% utilization.
It starts on the 10.8 um grid nearest lane 3's east edge, 7.56 um short of it, and the top's logic fills the 226.8 um of the north row to its west.
The APB, clock and scan pins are on the west edge beside the top's logic, and the ``cb_`` pins on the north edge above the table.
The order partition's metadata pins are on its north edge at the die edge, over the column between its SRAMs.
Its dispatch and completion pins are on its south edge at the west end of that column, nearest lane 0, and its line-request, status, configuration, clock and scan pins on its west edge, which faces the top's logic.
The west SRAM stands 10 um off the west edge, so those pins face a strip of interface registers.
The clock enters on the west edge and runs along the channel between the rows to the partitions' clock pins.
A row of port buffers lies between each die edge and the blocks behind it.

Sizes come from the routed cell area and the utilization targets.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Die area (um2)
     - Limit (um2)
   * - ``fce_lane``
     - 112.32 x 125.01
     - 110.16 x 122.85
     - 14,041
     - 14,050
   * - ``fce_order``
     - 234.36 x 49.41
     - 232.20 x 47.25
     - 11,580
     - 11,700
   * - ``fce_top``
     - 483.84 x 194.13
     - 481.68 x 191.97
     - 93,928
     - 97,000

The order core's height is 175 rows of 0.27 um (47.25 um), which holds the SRAM's 46.8 um with 0.45 um to spare, and its width follows from the 4,397 um2 of standard cells routed in run 012 at 56% of the area beside the SRAMs (55.95%).
The die's height is the 6.48 um south port-buffer strip, a lane, a channel of 6.75 um, the order partition and the 6.48 um north strip.
Its width is the four lanes, three gaps of 6.48 um, 10.8 um on the west for the clock and APB port buffers and 4.32 um on the east.
Lanes and the order partition start on a 10.8 um grid, so that their 5.4 um strap pitch lines up with the top's.

Power
-----

Each partition has M1 and M2 rails and straps on M5 and M6, and its supply pins are its M6 straps.
The top adds M7 straps over the whole die, joined to the partitions' M6 pins and to its own cells' grid.
The top is fed where the chip's M8 straps cross its M7 straps, one VDD and VSS pair every 20 um or wider, and its sign-off configuration names those points as sources.
The specification's 3% static IR drop is shared out as 2% inside a partition and 1% at the top, because the drops of the levels add.

Test
----

Scan is muxed-D.
Flip-flops are swapped for SDFH cells and stitched by location in the flow, two chains per partition of at most 4,000 flip-flops each, with no chain crossing a clock domain and none through a reset synchronizer.
The top links the partitions' chains and its own to ``scan_in`` and ``scan_out``; a register of the top in the RTL starts each partition chain, and one of the top's flip-flops ends it.
``scan_mode`` takes every reset from the reset pins.
A simulation shifts a pattern through every chain.

Revisions
---------

The netlist is frozen and signed off at 1.02 GHz.
The 1.06 GHz revision is reached by timing ECO rounds on each level's routed database, with the RTL, floorplan, pins, SRAMs and clock tree unchanged.
Cells may be resized and their threshold voltage swapped freely, but across all rounds at most 2% of a level's instances are added or moved, and SLVT stays at most 28% of each level's cells.
The RTL is therefore pipelined for 0.943 ns from the start.

Interface
=========

The engine is seen from outside through six interfaces: two clocks with their resets, the APB register port, the metadata AXI4 manager, four lane AXI4 managers, the color-backend write-address monitor and the scan port.
This chapter gives what is seen at each of them, cycle by cycle where it matters, and the outcome wherever two requests can meet on one address or resource.
The data formats are in :doc:`formats`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 0.980 ns (base revision) or 0.943 ns.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low, asynchronous assertion.
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - Reset of the ``pclk`` domain, active low, asynchronous assertion.

Each partition has its own two-flop synchronizer for ``rst_n``.
The logic behind it uses the synchronized reset synchronously, so every output of the ``clk`` domain takes its reset value at the first rising edge of ``clk`` after ``rst_n`` falls.
The reset values are: every AXI4 ``valid`` and ``ready`` output low, ``cb_stall`` high.
``rst_n`` must stay low for at least two ``clk`` cycles, and ``presetn`` for at least two ``pclk`` cycles.
At power-on, ``rst_n`` must not rise before ``presetn`` has been low for two ``pclk`` edges, because the ``pclk`` side's start request takes its reset value only at a ``pclk`` edge, and a request that the ``clk`` side finds high when it leaves reset is reported as ``ABORTED``.
Logic leaves reset on the third rising edge of its clock after the reset input rises.

``rst_n`` also resets the L2 slices, the metadata port's subordinate and the color backend, as AXI4 requires of the interfaces that the engine drives.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``apb_paddr``
     - in
     - 12
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
   * - ``apb_pwdata``
     - in
     - 32
   * - ``apb_pstrb``
     - in
     - 4
   * - ``apb_prdata``
     - out
     - 32
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
   * - ``irq``
     - out
     - 1

The port is an APB4 completer on ``pclk``.
``apb_pready`` is high in the access phase of every access, so each access takes two cycles, and is low while the ``pclk`` domain is in reset, when no access completes.
An access whose setup phase ends before the ``pclk`` domain leaves reset (one started in the first ``pclk`` cycle after ``presetn`` rises) completes once it has left reset and is never refused.
Only the low 12 address bits are decoded, and bits 1 and 0 are ignored.
``apb_pstrb`` selects the bytes written.
``apb_pslverr`` is high in the access phase of an access that is refused: an address with no register, a write to a read-only register, a write to a configuration register while ``STATUS.BUSY`` is set, and a start that cannot be taken.
A refused write changes nothing, and a refused read returns zero.
``irq`` is a registered level in the ``pclk`` domain, high while any bit of ``STATUS`` that is also set in ``IRQ_ENABLE`` is set.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x46434501
     - Block identifier and revision.
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - Bit 0 ``START``: writing 1 starts a walk. Reads return 0.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - Walk state and results, below.
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bits 7 to 1 enable the ``STATUS`` bits of the same number onto ``irq``. Bit 0 reads 0.
   * - 0x010
     - ``SURFACE_BASE_LO``
     - RW, config
     - 0
     - Surface address bits 31 to 8. Bits 7 to 0 read 0.
   * - 0x014
     - ``SURFACE_BASE_HI``
     - RW, config
     - 0
     - Surface address bits 63 to 32.
   * - 0x018
     - ``META_BASE_LO``
     - RW, config
     - 0
     - Metadata address bits 31 to 6. Bits 5 to 0 read 0.
   * - 0x01C
     - ``META_BASE_HI``
     - RW, config
     - 0
     - Metadata address bits 63 to 32.
   * - 0x020
     - ``SURFACE_PITCH``
     - RW, config
     - 0
     - Bytes from one tile row to the next, bits 31 to 8. Bits 7 to 0 read 0.
   * - 0x024
     - ``SURFACE_SIZE``
     - RW, config
     - 0
     - Bits 15 to 0 width in tiles, bits 31 to 16 height in tiles.
   * - 0x028
     - ``FORMAT``
     - RW, config
     - 0
     - Bits 1 to 0: 0 RGBA8, 1 RGBA16F, 2 R32, 3 reserved. Other bits read 0.
   * - 0x030
     - ``CLEAR_LO``
     - RW, config
     - 0
     - Clear color bits 31 to 0.
   * - 0x034
     - ``CLEAR_HI``
     - RW, config
     - 0
     - Clear color bits 63 to 32, used by RGBA16F only.
   * - 0x040
     - ``ERROR_ADDR_LO``
     - RO
     - 0
     - Address of the first error, bits 31 to 0.
   * - 0x044
     - ``ERROR_ADDR_HI``
     - RO
     - 0
     - Address of the first error, bits 63 to 32.
   * - 0x048
     - ``PROGRESS``
     - RO
     - 0
     - Metadata lines of the current or last walk that the tile pick has passed. A taken start clears it.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
     - Surface after it
   * - 0
     - ``BUSY``
     - A start is taken. Clears when the walk's end is reported. Read-only.
     -
   * - 1
     - ``DONE``
     - The walk ended normally.
     - as the other bits say
   * - 2
     - ``ABORTED``
     - The walk was cut by a reset of the ``clk`` domain.
     - must be redrawn
   * - 3
     - ``TILE_READ_ERROR``
     - A lane read returned an error response on any beat. The tile is not written and keeps its code.
     - may be walked again
   * - 4
     - ``TILE_WRITE_ERROR``
     - A lane write returned an error response. The tile keeps its code.
     - must be redrawn
   * - 5
     - ``META_READ_ERROR``
     - A metadata read returned an error response on any beat. The line is dropped without dispatch or rewrite.
     - may be walked again
   * - 6
     - ``META_WRITE_ERROR``
     - A metadata rewrite returned an error response.
     - must be redrawn
   * - 7
     - ``CODE_ERROR``
     - A valid tile has a reserved metadata code, or a compressed code with more sectors than its format allows. The tile is left alone and keeps its code.
     - may be walked again

Bits 7 to 1 are sticky and cleared by writing 1.
A surface marked "must be redrawn" holds tiles whose memory and metadata code no longer agree: a tile write that failed may have overwritten part of the compressed data, a failed rewrite leaves expanded tiles marked compressed, and an abort can cut a tile or a rewrite in the middle.
Walking such a surface again decodes raw pixels as block records and reports no error, so the driver must redraw the surface, or the tiles named by the error, before reading or walking it.
After the other errors a walk can be repeated, since nothing was written to the failed tiles and their codes are unchanged.

``ERROR_ADDR`` is loaded with the address of an error when the error's ``STATUS`` bit is set while bits 7 to 3 are all clear, so it keeps the first error since software last cleared them.
The address is the tile's address for tile errors and code errors, and the metadata line's address for metadata errors.
When errors of several sources arise in one ``clk`` cycle, the address of the first of lane 0, lane 1, lane 2, lane 3 and the order partition is kept.
Among errors of tiles in flight at the same time, which one counts as first is free.

Starting a walk
~~~~~~~~~~~~~~~

A write of 1 to ``CTRL.START`` is taken when ``STATUS.BUSY`` is clear and ``FORMAT`` is not 3, and is refused with ``apb_pslverr`` otherwise.
Taking it sets ``BUSY``.
The ``clk`` domain copies the configuration registers when it accepts the start, which it does only while no walk is running, and clears its own error state at the same time.
The configuration registers cannot change while ``BUSY`` is set, so the copy is exact.
When the walk ends, ``BUSY`` clears in the same ``pclk`` cycle as ``DONE`` or ``ABORTED`` is set.

A width or height of zero gives a walk with no traffic that ends with ``DONE``.

Resets of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_n`` low while a walk runs
     - All AXI4 traffic stops at the first ``clk`` edge. The walk is not resumed or restarted. Once ``rst_n`` is high again, the ``pclk`` side clears ``BUSY`` and sets ``ABORTED``. Registers keep their values.
   * - ``rst_n`` low after a start is taken and before the ``clk`` domain has accepted or finished it, including a start accepted a few ``clk`` cycles earlier, unless the start waits behind a walk orphaned by ``presetn``
     - As above: ``ABORTED``, no walk.
   * - ``rst_n`` low with no walk
     - No visible effect at the register port.
   * - ``presetn`` low while a walk runs
     - The registers return to their reset values and ``BUSY`` reads 0, but the walk runs on with the configuration that it copied. ``PROGRESS`` follows that walk until a start is taken. When it ends after ``presetn`` is high again, ``DONE`` is set (and any error bits). Until then ``BUSY`` stays 0 and a start is taken but waits until the ``clk`` domain has reported the old walk's end. A start that waits behind the orphaned walk reaches the ``clk`` domain only when that walk ends or ``rst_n`` cuts it. After such a cut it either walks or is reported as ``ABORTED``.
   * - ``presetn`` low with no walk
     - Registers return to their reset values, no walk starts.

A start taken while ``rst_n`` is low is reported as ``ABORTED`` without a walk.
One whose access ends within four ``clk`` cycles after ``rst_n`` rises either walks or is reported as ``ABORTED``, and the order is free.
A later start walks.
A reset of either domain never creates a walk.

APB access against a running walk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads of every register are served at any time.
``PROGRESS`` may lag the pick by a few ``pclk`` cycles, and never reads a value above the final one.
From a taken start on, it counts only the new walk's lines, even while the start waits behind a walk orphaned by ``presetn``, so it reads 0 until the new walk passes its first line, and stays 0 after a start answered with ``ABORTED`` and no walk.
Writes to configuration registers while ``BUSY`` is set are refused.
A write of 1 to ``START`` while ``BUSY`` is set is refused and does not affect the walk.
``IRQ_ENABLE`` and the W1C bits of ``STATUS`` can be written at any time.
An error that arises in the ``clk`` domain in the same ``pclk`` cycle as software clears its bit sets the bit again.

Metadata port
-------------

``meta_axi_*`` is an AXI4 manager with 256-bit data and 64-bit addresses.
Signals that are absent take the AXI4 defaults: full-width beats, incrementing bursts, normal non-secure data access.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - AR
     - ``meta_axi_arvalid``, ``meta_axi_arready``, ``meta_axi_araddr[63:0]``, ``meta_axi_arid[SLOT_BITS-1:0]``, ``meta_axi_arlen[7:0]``
   * - R
     - ``meta_axi_rvalid``, ``meta_axi_rready``, ``meta_axi_rdata[255:0]``, ``meta_axi_rid[SLOT_BITS-1:0]``, ``meta_axi_rresp[1:0]``, ``meta_axi_rlast``
   * - AW
     - ``meta_axi_awvalid``, ``meta_axi_awready``, ``meta_axi_awaddr[63:0]``, ``meta_axi_awid[SLOT_BITS-1:0]``, ``meta_axi_awlen[7:0]``
   * - W
     - ``meta_axi_wvalid``, ``meta_axi_wready``, ``meta_axi_wdata[255:0]``, ``meta_axi_wlast``
   * - B
     - ``meta_axi_bvalid``, ``meta_axi_bready``, ``meta_axi_bid[SLOT_BITS-1:0]``, ``meta_axi_bresp[1:0]``

Every read and every write is one 2-beat burst (``arlen`` and ``awlen`` 1) of one 64-byte metadata line, with ID 0, so responses return in request order.
Beat 0 carries bytes 0 to 31 of the line.
Reads are issued in line order, and the engine accepts read data and write responses in every cycle (``rready`` and ``bready`` high out of reset).
Up to 64 lines can be held or in flight.
A line's rewrite goes to the address that it was read from, with its write data offered no earlier than its address.

Lane ports
----------

``lane0_axi_*`` to ``lane3_axi_*`` are AXI4 managers of the same form, each toward its own L2 slice.
IDs are ``SLOT_BITS`` wide, 3 bits for the ``TABLE_DEPTH`` of 32 that the design uses (8 slots a lane), and a transfer's ID is the lane slot of its tile.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Burst
   * - Read of a compressed tile with N sectors
     - ``arlen`` N-1 from the tile address
   * - Write of an RGBA8 or R32 tile
     - ``awlen`` 7 from the tile address
   * - Write of an RGBA16F tile
     - ``awlen`` 15 from the tile address

A lane receives only tiles whose address bits 10 and 9 equal its number.
Reads can return out of order between IDs.
The lanes accept write responses in every cycle (``bready`` high out of reset).
A lane's ``rready`` is high out of reset and goes low for a few cycles at a time while its sector buffer serves earlier tiles, so the L2 slice must hold an offered beat until it is taken.
A lane issues its writes in the order in which its tiles were allocated, and its write data in address order, never ahead of the write's address.
No tile is written more than once in a walk, and a compressed tile is written only after all of its read data has arrived without error.

In-flight tiles and the color backend
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cb_aw_valid``, ``cb_aw_ready``
     - in
     - The color backend's write-address handshake toward its write queue. A transfer is a cycle in which both are high.
   * - ``cb_aw_addr[63:0]``
     - in
     - Byte address of the write.
   * - ``cb_stall``
     - out
     - High while a transferred address waits for an in-flight tile.

Edges are numbered so that a transfer in the cycle that ends with edge *t* is sampled at edge *t*.
A tile is allocated at the edge at which its in-flight entry becomes valid, which is also the edge at which its lane takes it, and released at the edge at which the entry clears, which comes after its lane has received the tile's write response (or its read error response).
A transfer at edge *t* hits a tile when its address bits 63 to 8 (63 to 9 for RGBA16F) equal the tile's, the tile is allocated at edge *t*+1 or earlier, and it is released at edge *t*+2 or later.
After a hit, ``cb_stall`` is high from edge *t*+2 until the edge after the release of the last tile that a transfer has hit, and it falls then, as seen at the port one cycle later.
In short, ``cb_stall`` is seen in the third cycle after the address, and falls in the cycle after the last held tile's release.
A transfer with no hit, or one whose tile is released at edge *t*+1, leaves ``cb_stall`` as it is.

The write queue must commit no write while ``cb_stall`` is high, and hold back any write whose address transferred in the three cycles before ``cb_stall`` rose.
A backend write whose address transfers at edge *t* is therefore ordered after the engine's write-back of every tile allocated at edge *t*+1 or earlier.
A write that transfers earlier than one cycle before its tile is allocated is not ordered: the engine reads the tile afterwards as compressed or cleared data.
The system must keep the backend off every tile that a walk has not yet allocated. ``PROGRESS`` tells which metadata lines the pick has passed, and every tile of a line that the pick has passed is allocated or left alone.

``cb_stall`` is high while the ``clk`` domain is in reset, from the first ``clk`` edge after ``rst_n`` falls until two edges after the synchronized reset releases.

Metadata line against its tiles
-------------------------------

A metadata line is rewritten only after every tile of it that was dispatched has been released.
The rewrite's address transfer therefore follows the last of those tiles' write responses.
A line with no dispatched tile is not rewritten.
Lines may be rewritten in any order, and a line's tiles may be released in any order.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable of the muxed-D scan flip-flops.
   * - ``scan_mode``
     - in
     - Test mode. Takes every reset from the reset pins instead of the synchronizers. Low in function.
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - Twelve chains: 0 to 7 two in each lane, 8 and 9 in the order partition, 10 and 11 at the top. Each chain inverts, because ASAP7's scan flip-flop has only an inverted output.

Both ``scan_en`` and ``scan_mode`` must be low in function.
Chain 11 holds the ``pclk`` domain's flip-flops and shifts on ``pclk``, and the others shift on ``clk``, both at 10 ns.

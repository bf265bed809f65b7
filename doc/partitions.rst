Partitions
==========

The engine is built as one top level, ``fce_top``, with five hardened partitions: four copies of the lane ``fce_lane`` (``u_lane0`` to ``u_lane3``) and the order partition ``fce_order`` (``u_order``).
Every partition port is registered inside the partition next to its pin, and every port that leaves a partition comes straight from a register.
A path from one partition to another therefore has one register at each end and only the top's wires and buffers between.

The sizing parameter ``TABLE_DEPTH`` lives in the package ``fce_pkg`` and is never overridden at an instance, so the hardened partitions and the top agree on it.

.. list-table::
   :header-rows: 1

   * - Name
     - Value at ``TABLE_DEPTH`` = 32
     - Definition
   * - ``LANES``
     - 4
     -
   * - ``SLOTS``
     - 8
     - ``TABLE_DEPTH / LANES``, buffer slots and in-flight entries of one lane
   * - ``SLOT_BITS``
     - 3
     - ``log2(SLOTS)``, also the AXI4 ID width
   * - ``LINE_SLOTS``
     - 64
     - line-buffer slots of the order partition
   * - ``SECTORS_PER_SLOT``
     - 32
     - ``256 / SLOTS`` rounded down to a power of two

Common ports
------------

Each partition has these ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock.
   * - ``rst_n``
     - in
     - The raw reset pin. Each partition has its own synchronizer (``fce_reset_sync``).
   * - ``scan_en``, ``scan_mode``
     - in
     - Scan shift enable and test mode.
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - Two chains. The RTL ties ``scan_out`` low, and the flow stitches the chains after placement.

Configuration
-------------

The top copies the configuration into ``clk``-domain registers when it accepts a start.
These outputs are static for the whole walk.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Description
   * - ``cfg_format[1:0]``
     - top to order and lanes
     - ``FORMAT``
   * - ``cfg_clear[63:0]``
     - top to lanes
     - ``CLEAR_HI`` and ``CLEAR_LO``

Line requests
-------------

The sequencer sends one line request per transfer to the order partition.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Description
   * - ``lreq_valid``
     - top to order
     - A request is offered.
   * - ``lreq_ready``
     - order to top
     - A request is taken in any cycle in which ``lreq_valid`` and ``lreq_ready`` are both high.
   * - ``lreq_meta_addr[63:6]``
     - top to order
     - Address of the metadata line.
   * - ``lreq_tile_addr[63:8]``
     - top to order
     - Address of tile 0 of the line. Bit 8 is zero for RGBA16F.
   * - ``lreq_count[7:0]``
     - top to order
     - Valid tiles in the line, 1 to 128.

Both ends are registers, so ``lreq_ready`` reaches the top one cycle after the order partition decides it and the order partition sees the request one cycle after the transfer.
The order partition keeps ``lreq_ready`` low unless it can hold two more requests than it has taken.

Dispatch bus
------------

The tile pick allocates at most one tile per cycle and drives it onto one registered bus that reaches all four lanes and the in-flight table.

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``disp_valid[3:0]``
     - One-hot by lane: the tile goes to lane k when bit k is high.
   * - ``disp_slot[SLOT_BITS-1:0]``
     - The lane slot that the pick allocated.
   * - ``disp_tile_addr[63:8]``
     - Tile address.
   * - ``disp_code[3:0]``
     - The tile's metadata code, 0x1 (cleared) or 0x8 to 0xD (compressed).

A lane and the in-flight table take the bus at the same edge, which is the tile's allocation edge.
The order partition owns the free masks of every lane's slots, and sends a tile only to a free slot, so no lane can be sent more tiles than it holds.

Completions
-----------

Each lane reports the release of each slot to the order partition and the in-flight table.

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``done_valid``
     - A slot is released.
   * - ``done_slot[SLOT_BITS-1:0]``
     - The slot.
   * - ``done_status[1:0]``
     - 0: written, write response OKAY. 1: read error response, not written. 2: write error response.

A lane releases a slot once per allocation, after the tile's write response, or after the last read beat of a tile whose read failed.
At the top, lane k's ``done_*`` outputs appear as ``donek_*`` of the order partition.
The order partition frees the slot and counts the line's outstanding tiles down on the edge at which it takes the completion, and the in-flight table clears the entry at the same edge, which is the tile's release edge.

Order to top
------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``order_idle``
     - No line is held, fetched or being rewritten, and no tile is in flight. Low from the second cycle after a line request is taken.
   * - ``line_passed``
     - One-cycle pulse for each line that the pick has passed, whether dispatched, dropped or empty, in line order.
   * - ``oerr_valid[2:0]``
     - Error events: bit 0 metadata read, bit 1 metadata rewrite, bit 2 reserved code.
   * - ``oerr_addr[63:0]``
     - The address of the lowest-numbered event in ``oerr_valid``: the metadata line's for bits 0 and 1, the tile's for bit 2.

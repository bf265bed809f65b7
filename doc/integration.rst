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

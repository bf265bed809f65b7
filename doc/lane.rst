Lane partition
==============

A lane takes tiles from the dispatch bus into its slots, reads the sectors of compressed tiles from its L2 slice into the sector buffer, rebuilds each tile and writes it back, and reports every release on its completion port.
Four copies of ``fce_lane`` stand along the south edge, each with its own AXI4 port.

Tile queue
----------

Each slot holds one tile's address and code, written at the allocation edge.
The slot numbers also enter a queue in allocation order, and three pointers walk it: the read channel, the write channel and the loader of the extractor.
One-hot copies of the pointers select queue entries without a decoder.

The read of a compressed tile (one burst of N beats, ID = slot) goes out as soon as the tile is allocated, straight from the dispatch register when no earlier read waits.
Read beats return in any order between IDs, and each is written into the sector buffer at ``{slot, beat}``.
A tile whose read returns an error response on any beat is not written.
It is released with ``done_status`` 1 when the write channel passes it in allocation order, so that its slot is never named twice in the queue.

The write of a tile goes out in allocation order, once a compressed tile's read has completed without error, or at once for a cleared tile.
Write data starts only after the write's address has been sent, counted by a credit.
Write responses return in any order between IDs and release their slots with ``done_status`` 0 or 2.
A write response has priority on the completion port, and a read-failure release waits one register behind it.

Sector buffer
-------------

The buffer is one 256-bit word per sector, made of two fakeram_256x128 side by side (``u_sector_lo`` and ``u_sector_hi``), with ``SECTORS_PER_SLOT`` words per slot.
Its single port serves, in this order: the sectors of the tile being filled into the tile register, the first sector of the next tile into staging, and read beats arriving from L2.
The first two belong to tiles ahead of any tile whose beats are still arriving, so the extractor never waits for a sector that a later tile's beat holds back.
An arriving beat lands in a register and, while the port is busy, moves to a second one.
``rready`` is registered and is low while both registers hold a beat, so a beat waits at most a few cycles and is never lost.

Extraction and rebuild
----------------------

RGBA8 and R32 tiles use a double-buffered 1,536-bit tile register, so the next tile is read from the buffer while the current one is written out.
The first sector of the next tile is also read early into a 256-bit staging register, so that its four headers are decoded before its half of the tile register is free.
RGBA16F tiles fill the whole register and are single-buffered.

The extractor has six stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Row offsets ``D_b + 4 * j * S_b`` from the decoded headers
   * - 2
     - Chunk select of the tile register by the offset's upper bits
   * - 3
     - Buffer read and span pick
   * - 4
     - Fine shift of the span (5-bit slice)
   * - 5
     - Field split by the channel widths, masking and sign extension
   * - 6
     - Partitioned add of the deltas to the base, carry cut at 8, 16 or 32 bits

With the port order of the sector buffer, every sector that a beat needs is in the tile register by the time the beat reaches stage 3, with no cycle to spare for the last sector of a half.
Stage 3 still holds a beat whose sector is missing (``missing`` in ``fce_lane_extract``), which no longer arises, so that a later change to the port order cannot corrupt a tile.
The write-data register has one skid entry, so the pipeline stalls only on registered state.

Every SRAM output is registered before the shifters, so the read, taken as about 320 ps at SS, has a cycle of its own.
Large register groups are clocked through ``fce_lane_clock_gate`` (an ICGx1 whose SE pin takes ``scan_en``) instead of hold multiplexers.

Rates
-----

A lane writes one RGBA8 or R32 tile every 8 cycles for cleared and for compressed streams, and one RGBA16F tile every 16 cycles when cleared.
Compressed RGBA16F tiles take about 22.5 cycles, because that format is single-buffered.
The lane adds 25 cycles of its own to a compressed tile's round trip, so its 8 slots cover fixed read and write latencies that together stay within 37 cycles, and the whole engine's rate is given in :doc:`specification` (Throughput).
Streams of compressed RGBA8 and R32 tiles whose read bursts return whole and back to back keep 8 cycles a tile at read latencies of 10 to 20 cycles.
When the read latency varies from 5 to 25 cycles, later tiles wait in allocation order behind slower reads, and the same streams lose 1% to 2.3%.
These rates come from the lane's unit testbench (``tests/unit/lane``).
The figures given as "about" are typical figures, not limits.

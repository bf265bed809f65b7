Formats
=======

Surface and walk
----------------

A surface is an array of 8x8-pixel tiles in one of three formats.

.. list-table::
   :header-rows: 1

   * - ``FORMAT``
     - Name
     - Bytes per pixel
     - Tile bytes (TB)
     - Channels (C)
     - Channel bits (B)
     - Width field bits (W)
     - Largest compressed tile
   * - 0
     - RGBA8
     - 4
     - 256
     - 4
     - 8
     - 4
     - 3 sectors
   * - 1
     - RGBA16F
     - 8
     - 512
     - 4
     - 16
     - 5
     - 6 sectors
   * - 2
     - R32
     - 4
     - 256
     - 1
     - 32
     - 6
     - 3 sectors

A sector is 32 bytes, one beat of the 256-bit data bus.
Tile (x, y) of the surface, with x below the width and y below the height in tiles, lies at

``tile address = SURFACE_BASE + y * SURFACE_PITCH + x * TB``

with address bits below the tile size taken as zero (bits 7 to 0, and bit 8 for RGBA16F).
``SURFACE_PITCH`` must be at least the width times TB, and the surface and its metadata must lie below 2^64.
Other settings are forbidden.
Within a tile, pixel (i, j), with i the column and j the row, occupies bytes ``(8 * j + i) * bytes per pixel`` onward.
Channels are stored in the order R, G, B, A, each little-endian, so that RGBA8's byte 0 is R and RGBA16F's bytes 0 and 1 are R.

Metadata holds four bits per tile in 64-byte lines of 128 tiles.
Each tile row of the surface has ``L = ceil(width / 128)`` lines, and the lines of one row follow those of the row before, so line l of row y is at

``line address = META_BASE + (y * L + l) * 64``

and describes tiles ``x = 128 * l`` to ``128 * l + 127`` of row y, of which the first ``min(128, width - 128 * l)`` are valid.
Tile k of a line has bits ``4k + 3`` to ``4k`` of the line, where bit n is bit ``n mod 8`` of byte ``n / 8``.

The engine walks rows in order, and within a row the lines in order.
It dispatches the valid tiles of each line by their code, and rewrites the line when all of its dispatched tiles have been released.
Codes of tiles beyond the valid count are never read and are written back unchanged.

Metadata codes
--------------

.. list-table::
   :header-rows: 1

   * - Code
     - Tile state
     - Work
     - Code after success
   * - 0x0
     - expanded
     - none
     - 0x0
   * - 0x1
     - cleared
     - every pixel is written with the clear color
     - 0x0
   * - 0x8 + N - 1
     - compressed in its first N sectors (N from 1 to 3 for RGBA8 and R32, 1 to 6 for RGBA16F)
     - the N sectors are read, the tile is rebuilt and written whole
     - 0x0
   * - any other
     - reserved
     - none, ``CODE_ERROR``
     - unchanged

A tile that fails keeps its code, as do reserved codes and 0xB to 0xD in RGBA8 and R32.

Clear color
-----------

.. list-table::
   :header-rows: 1

   * - Format
     - Pixel value
   * - RGBA8
     - ``CLEAR_LO``, written as bytes R = bits 7 to 0, G = 15 to 8, B = 23 to 16, A = 31 to 24
   * - RGBA16F
     - R = ``CLEAR_LO`` bits 15 to 0, G = bits 31 to 16, B = ``CLEAR_HI`` bits 15 to 0, A = bits 31 to 16
   * - R32
     - ``CLEAR_LO``

Compressed tiles
----------------

A compressed tile holds one record for each 4x4 block, in raster block order: block 0 covers pixel columns 0 to 3 and rows 0 to 3, block 1 columns 4 to 7 of the same rows, blocks 2 and 3 the lower rows.
A record is a header, with the block's base pixel and a delta width for each channel, and the block's deltas.
The four headers come first and the four delta fields follow, all in one bit stream from the tile address with no padding.
Bit n of the stream is bit ``n mod 8`` of byte ``n / 8`` of the tile, so the first field starts at bit 0 of byte 0.
Bits at and above ``256 * N`` read as zero.

.. list-table::
   :header-rows: 1

   * - Field
     - Stream position
     - Bits
     - Contents
   * - header b
     - ``b * H``, with ``H = C * (B + W)``
     - H
     - The base pixel, channel c in bits ``c * B`` to ``c * B + B - 1``, then the C width fields in channel order, each W bits. A width above B is taken as B.
   * - deltas of block b
     - ``D_b``, with ``D_0 = 4 * H`` and ``D_(b+1) = D_b + 16 * S_b``
     - ``16 * S_b``, with ``S_b`` the sum of block b's channel widths
     - For each of the block's 16 pixels in raster order (column fastest), one delta per channel in channel order, each as wide as its channel's width

Row j of block b thus starts at ``D_b + 4 * j * S_b``, and is at most 128 bits long for RGBA8 and R32 and 256 bits for RGBA16F.
A delta is a two's-complement number of its width, and a width of zero gives a delta of zero.
Channel c of a pixel is ``(base_c + delta) mod 2^B``, in which the delta is sign-extended to B bits.
For RGBA16F the channels are added as 16-bit integers, so the format is exact on any bit pattern.

The headers lead the stream so that every block row's position follows from the headers by a few additions.
The extractor can then take any row with one shift of the tile's bits, rather than walk the records one after the other.

A tile is stored compressed only when its stream fits in three eighths of the raw tile (768 bits for RGBA8 and R32, 1536 for RGBA16F), and is otherwise stored expanded.
Any other tile, one whose stream runs beyond its N sectors included, is still decoded by the rules above.

The block format is the project's own.
Its per-channel adds are partitioned arithmetic of the kind described in "The Design of low-cost SIMD MAC/MAS for Embedded Systems", section II.1.3, with the carry cut at 8, 16 or 32 bits by format.
Its field extraction is shifter-based unpacking of the kind described in "Design of a RISC Processor with an Efficient Processing Unit for Multimedia Data", section 3.2.

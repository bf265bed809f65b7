Reference model
===============

The reference model (``model/fce_model.py``) computes the memory image and the register results that one walk of the engine leaves behind.
It is written from :doc:`formats` and :doc:`interface` in plain Python and is the source of every expected result in ``tests/cases``.
It has no notion of time: a walk is a loop over rows, lines and tiles in walk order, and each tile is read, rebuilt and written before the next one is looked at.

Tile codec
----------

``decode_tile(tile_bytes, fmt, sectors)`` rebuilds a raw tile from the first ``sectors`` sectors of ``tile_bytes`` by the rules of :doc:`formats`.
Width fields above the channel width are taken as the channel width, and stream bits at and above ``256 * sectors`` read as zero, so any byte pattern decodes.

``encode_tile(pixels, fmt)`` returns the stream padded to whole sectors, or ``None`` when the stream is longer than three eighths of the raw tile.
For each block and channel the base is the midpoint of the smallest and largest value, taken once over the unsigned and once over the signed view of the channel, and the view that gives the narrower delta width is kept (the unsigned one on a tie).
The width is the smallest two's-complement width that holds every delta of the block.
The encoder is only one valid choice: the engine never encodes, and any stream that follows the format decodes the same way.

The four headers of an RGBA16F tile take 336 bits, so an RGBA16F tile never compresses to one sector.
Code 0x8 in RGBA16F is still legal and decodes with headers 2 and 3 partly read as zero.

Walk
----

``walk(memory, config, errors)`` takes the 2 MiB window image (a ``bytearray`` from ``WINDOW_BASE``, or a dictionary of sector index to 32 bytes), a ``Config`` with the register values, and a list of ``(kind, sector index)`` error pairs.
It returns the final memory and a ``Status`` holding the ``STATUS`` bits 7 to 0, ``ERROR_ADDR``, ``PROGRESS`` and the list of error events in walk order.

For each metadata line the model reads the line and counts it in ``PROGRESS``, then handles its valid tiles in order.

.. list-table::
   :header-rows: 1

   * - Code
     - Model action
   * - 0x0
     - None.
   * - 0x1
     - Writes the clear tile.
   * - 0x8 + N - 1, N within the format's limit
     - Reads N sectors from the tile address, decodes them and writes the raw tile.
   * - Any other
     - Records ``CODE_ERROR`` at the tile address and leaves the tile alone.

A tile whose write lands sets its code to 0x0.
The line is written back when at least one of its tiles was dispatched (cleared or compressed with a legal size), whatever the outcome of those tiles.
Codes beyond the valid count are copied through unchanged.
``DONE`` is always set, since the model has no reset.

Memory and error model
----------------------

The model follows the behaviour of the L2 model in the testbench.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect in the model
   * - Read burst starting at a sector of kind 1
     - A metadata line is dropped with ``META_READ_ERROR`` and not rewritten. A compressed tile is not written and keeps its code, with ``TILE_READ_ERROR``.
   * - Write burst starting at a sector of kind 2
     - The whole burst is dropped and memory is unchanged. A tile keeps its code, with ``TILE_WRITE_ERROR``. A line rewrite sets ``META_WRITE_ERROR`` and leaves the line as it was read, so its written tiles stay marked cleared or compressed.
   * - Any access outside the window
     - The model raises an exception. Cases never do this.

Error events are listed in walk order: a metadata read error, then the code, read and write errors of the line's tiles by tile index, then the line's rewrite error.
``ERROR_ADDR`` is the address of the first event, or zero without errors.
The engine may see errors of different tiles in another order, since lanes and the L2 slices run independently, so this order is only binding for a case with exactly one error.

Cases
-----

``model/generate_cases.py`` builds every case from a fixed seed and writes it under ``tests/cases``.
A run takes about 30 s on one core, and the output depends only on the seed and on Python's ``random`` module, so a rerun gives identical files.
Smooth tiles are made from a per-channel gradient plus noise, and the noise amplitude is adjusted until the encoder gives the wanted number of sectors (or refuses, for tiles stored expanded).
Sectors of a compressed tile past its N sectors, and the old contents of cleared tiles, hold random bytes unless noted.

.. list-table::
   :header-rows: 1

   * - Case
     - Format
     - Tiles (width x height)
     - Contents
   * - ``basic_rgba8``
     - RGBA8
     - 200 x 3
     - Expanded, incompressible, cleared and compressed tiles of 1 to 3 sectors. The second line of each row has 72 valid tiles and non-zero codes beyond them. Random bytes fill the gap between tile rows (pitch 51968 bytes).
   * - ``rgba16f``
     - RGBA16F
     - 160 x 2
     - The same mix with compressed tiles of 2 to 6 sectors, plus random bytes under codes 0x8 and 0xD.
   * - ``r32``
     - R32
     - 300 x 2
     - The same mix with 1 to 3 sectors, plus random bytes under code 0xA. ``CLEAR_HI`` is non-zero.
   * - ``cleared_rgba8``
     - RGBA8
     - 512 x 1
     - Every tile cleared.
   * - ``errors``
     - RGBA8
     - 256 x 3
     - One lane read error on a compressed tile, one lane write error on a cleared tile, one metadata read error, one metadata rewrite error, codes 0x3 and 0xB.
   * - ``error_single_read``
     - RGBA8
     - 128 x 2
     - One lane read error on a compressed tile.
   * - ``error_single_write``
     - RGBA8
     - 128 x 2
     - One lane write error on a compressed tile.
   * - ``workload_rgba8``
     - RGBA8
     - 1024 x 4
     - Half cleared, half compressed in 3 sectors, with one of each per lane in every run of eight tiles. Old contents are zero to keep the image small.
   * - ``junk_rgba8``
     - RGBA8
     - 128 x 2
     - Random bytes under codes 0x8 to 0xA, which exercise the width clamp and the zero fill.
   * - ``hazard_rgba8``
     - RGBA8
     - 128 x 1
     - Cleared and compressed tiles for the color-backend tests.
   * - ``reset_rgba8``
     - RGBA8
     - 256 x 2
     - Mixed codes for the reset tests.
   * - ``lines_rgba8``
     - RGBA8
     - 128 x 48
     - None to six cleared or compressed tiles a line at random indices, many lines without work. The rewrite of row 29 fails, the only error. Stale data is zero.
   * - ``meta_errors_rgba8``
     - RGBA8
     - 128 x 53
     - Two to eight work tiles a line. 27 lines fail their metadata read, alone, in pairs and in runs. Stale data is zero.
   * - ``codes_rgba8``
     - RGBA8
     - 128 x 128
     - Line l holds reserved codes at tiles l to l + 10 and 0x0 elsewhere, so tile l is its first code error. Tile k of line k - d has reserved code number (k + 3d) mod 11, so every index from 10 on carries all eleven codes over the lines.
   * - ``codes_rgba16f``
     - RGBA16F
     - 128 x 128
     - The same with the eight RGBA16F reserved codes at tiles l to l + 7, all eight on every index from 7 on.
   * - ``deep_rgba16f``
     - RGBA16F
     - 128 x 4
     - Rows 0 and 1 give every tile index one tile of 5 and one of 6 sectors, half smooth and half random bytes. Rows 2 and 3 mix cleared tiles and 2 to 6 sectors. Stale data is zero.
   * - ``restores_rgba8``
     - RGBA8
     - 128 x 48
     - Four to ten cleared or compressed tiles a line at random indices in both halves. About half of them fail: a cleared tile its lane write, a compressed tile its lane read or write (159 errors in all).

Every surface and metadata base lies in the window (high word 0x000000a5), and the tile addresses of every case cover all four lanes.
The rows of ``codes_rgba8`` and ``codes_rgba16f`` past the window hold only tiles with code 0x0 or reserved codes, which are never accessed, so the model and the engine never read them.
The testbench moves ``lines_rgba8`` to other windows, where every address shifts by the same offset and the expected results stay valid.

Case format
-----------

Each case is a folder ``tests/cases/NAME`` of text files read with ``$readmemh``.
The first line of each file is a ``//`` comment naming the generator.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``regs.hex``
     - Pairs of 32-bit words, register offset then value, ended by the offset ``ffffffff``. The testbench writes them in order over APB and then writes ``CTRL.START``. The first pair writes 0xFE to ``STATUS`` to clear the sticky bits left by an earlier case.
   * - ``memory_in.hex``
     - The initial window as 256-bit words, most significant digit first, so bit 0 of a word is bit 0 of byte 0 of its sector. Word i is the sector at ``WINDOW_BASE + 32 * i``, with ``WINDOW_BASE`` = 0x000000a5_00000000 and 65536 words. Only non-zero words are listed, each run preceded by an ``@`` word address.
   * - ``memory_out.hex``
     - The expected final window in the same form. Every word not listed must be zero.
   * - ``errors.hex``
     - Pairs of words, kind then sector index, ended by the kind ``ffffffff``. Kind 1 fails every beat of a read burst that starts at the sector. Kind 2 fails a write burst that starts at the sector, and the burst is dropped.
   * - ``expect.hex``
     - Five words: ``STATUS`` bits 7 to 0 after the walk (``DONE`` set, ``BUSY`` clear), ``ERROR_ADDR_LO``, ``ERROR_ADDR_HI``, ``PROGRESS``, and 1 when ``ERROR_ADDR`` must be compared. The flag is 1 only for cases with exactly one error event.
   * - ``info.txt``
     - A short description with the configuration, the census of valid codes and the expected results. Not read by the testbench.

Model tests
-----------

``tests/model/test_fce_model.py`` runs under pytest (``python3 -m pytest tests/model``) and covers:

* encode and decode round trips on smooth and random tiles in the three formats, with random bytes past the last sector,
* the fit rule and the sector count at the boundaries of every format (tiles whose delta widths are set exactly),
* one hand-worked stream per format, typed byte by byte from the field positions of :doc:`formats`, decoded and re-encoded,
* the width clamp and the zero fill past the last sector,
* clear-tile layout, tile and line addresses, lane selection and the RGBA16F address bit 8,
* reserved and over-long codes in each format, the line rewrite rules, tile and metadata errors,
* every committed case, replayed from its files through the model, and a byte-for-byte comparison of the committed cases with a fresh run of the generator.

Each test has been seen to fail on at least one deliberately broken copy of the model (sixteen single changes, among them a missing width clamp, transposed blocks, an off-by-one fit rule and a rewrite of lines without dispatched tiles).

Not modelled
------------

The model has no timing, so it gives no cycle counts, no ``cb_stall`` behaviour and no ordering of AXI4 transfers.
It does not model resets: ``ABORTED``, a walk cut in the middle and the effects of ``presetn`` are left to the testbench, which checks properties there.
It does not model the register port beyond the register values that a walk uses, so refused accesses, ``irq`` and ``IRQ_ENABLE`` are not covered.
The time order of errors from different tiles and lines is not modelled, which is why ``ERROR_ADDR`` is compared only for single-error cases.
A failed tile write is modelled as dropped whole, as the testbench's L2 model does, whereas real memory may keep part of it.

Verification
============

The top-level testbench ``fce_tb`` drives ``fce_top`` (instance ``dut``) through its pins only, as a system would: an APB4 driver on ``pclk``, one memory window behind five AXI4 subordinates, and a model of the color backend's write queue on the ``cb_`` port.
Every expectation comes from :doc:`interface` and :doc:`formats` (and from :doc:`order` for the read-ahead check), or from the generated cases in ``tests/cases``, whose final memory and status come from the reference model.
The bench never looks inside ``dut``, overrides no parameter, uses no DPI and writes no file.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - File
     - Role
   * - ``fce_tb``
     - ``tb/fce_tb.sv``
     - Clocks and resets, the instances, case loading, the test sequences and the verdict.
   * - ``fce_tb_memory``
     - ``tb/fce_tb_memory.sv``
     - The memory window, the expected window, and the error table of the case.
   * - ``fce_tb_axi_subordinate``
     - ``tb/fce_tb_axi_subordinate.sv``
     - One AXI4 subordinate on the window, with the protocol checks of its port. Instance 0 serves ``meta_axi_*``, instances 1 to 4 serve ``lane0_axi_*`` to ``lane3_axi_*``.
   * - ``fce_tb_apb``
     - ``tb/fce_tb_apb.sv``
     - APB4 requester on ``pclk``.
   * - ``fce_tb_backend``
     - ``tb/fce_tb_backend.sv``
     - Drives ``cb_aw_valid``, ``cb_aw_ready`` and ``cb_aw_addr``, and models the backend's write queue.
   * - ``fce_tb_monitor``
     - ``tb/fce_tb_monitor.sv``
     - Follows every walk at the ports: metadata lines, tiles, slots, rewrites, backend transfers and ``cb_stall``.

``clk`` runs at the period given by ``+period_ns`` and ``pclk`` at 10 ns, started at an offset that depends on ``+seed`` so that the two clocks have no fixed phase.
Clock edges are numbered from 0.
A signal "sampled at edge t" is its value just before edge t, so a transfer in the cycle that ends with edge t is sampled at edge t, as in :doc:`interface`.

Memory window and subordinates
------------------------------

The window holds 65536 sectors of 32 bytes, from address 0x000000A5_00000000 unless a test moves it.
All five subordinates share it.
An access outside the window gets DECERR (every read beat outside it, and the write response of a burst that leaves it, whose data is dropped).

.. list-table::
   :header-rows: 1

   * - Setting
     - Meaning
   * - read latency L
     - The first beat of a burst accepted at edge t is sampled at edge t + L at the earliest.
   * - write latency L
     - The response of a burst whose last beat is accepted at edge t is sampled at edge t + L at the earliest.
   * - spread S
     - Each burst adds a random 0 to S cycles to its latency.
   * - ready percent P
     - ``arready``, ``awready`` and ``wready`` are high in a random P% of cycles, and read beats and write responses are offered in P% of the cycles in which they could be. At 100 there is no back-pressure.
   * - reordering
     - Among the bursts that are due, one of a random ID is returned first. Bursts of one ID keep their order. Write responses are reordered the same way.

Read data is taken from the window when each beat is offered.
Write data enters the window as each beat is accepted, which the subordinate does only for a burst whose address it has accepted.
Read bursts are returned whole, and beats of different IDs are never interleaved.
A read beat that is offered stays on the channel unchanged until it is taken with ``rready``.
The subordinates are reset with ``rst_n``, as :doc:`interface` requires of the L2 slices, so they drop every burst in flight.

Case files
~~~~~~~~~~

A case is a folder ``tests/cases/NAME`` with five files read by ``$readmemh``.
A missing file fails the run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``regs.hex``
     - Pairs of words (register offset, value) ending with offset 0xFFFFFFFF. They are written over APB in order, then ``CTRL.START`` is written.
   * - ``memory_in.hex``
     - The window before the walk. Word i is the sector at the window base + 32 i. Only non-zero words are listed.
   * - ``memory_out.hex``
     - The window after the walk, in the same form.
   * - ``errors.hex``
     - Pairs (kind, sector index) ending with kind 0xFFFFFFFF. Kind 1: every beat of a read burst that starts at that sector returns SLVERR. Kind 2: a write burst that starts there gets SLVERR and is dropped.
   * - ``expect.hex``
     - ``STATUS`` after the walk, ``ERROR_ADDR_LO``, ``ERROR_ADDR_HI``, ``PROGRESS``, and 1 when ``ERROR_ADDR`` must be compared.

Backend write queue
~~~~~~~~~~~~~~~~~~~

A test asks for a backend address at a given edge, and the driver offers it so that it transfers then, or later if the bench's ``cb_aw_ready`` is low.
Each transfer at edge t enters the queue with a data pattern of its own.
It can commit from edge t + 3, and commits at the first edge at or after that at which ``cb_stall`` is sampled low, in transfer order, writing its 32-byte sector into the window.
While ``cb_stall`` is high nothing commits, which also holds back every write that transferred in the three cycles before it rose.
``rst_n`` empties the queue.

Moved windows
~~~~~~~~~~~~~

A test can move a loaded case to another window base, a multiple of 512 bytes away from 0x000000A5_00000000.
The bench then adds the same offset to ``SURFACE_BASE`` and ``META_BASE`` and to an ``ERROR_ADDR`` that the case compares, and keeps the sector images and the error table as they are.
Every address of the walk moves by the offset, so the case's final memory and ``STATUS`` still hold, although the tiles may fall to other lanes.
A moved window may straddle a 4 GiB boundary.

Checks on every run
-------------------

A failed check prints a line starting with ``FAIL``, and the run ends with ``BENCH FAIL``.
A run passes only when every test step finishes and no check failed, and then its last line is ``BENCH PASS``.
A watchdog (400 us of simulated time, ``+watchdog_us`` to change it) and a limit on every wait end a hung run with ``BENCH FAIL``.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Handshakes
     - On each of the five ports, ``arvalid``, ``awvalid`` and ``wvalid`` stay high until accepted, with ``araddr``, ``arid``, ``arlen``, ``awaddr``, ``awid``, ``awlen``, ``wdata`` and ``wlast`` unchanged.
   * - Responses
     - ``rready`` and ``bready`` are high on all five ports at the fourth edge after ``rst_n`` rises. From then on ``bready`` stays high on every port and ``rready`` on the metadata port, in particular whenever a write response or metadata read data is offered. A lane's ``rready`` is judged only at that edge, since a lane may hold it low while its read-beat buffer is full.
   * - Metadata bursts
     - ``arlen`` and ``awlen`` 1, IDs 0, 64-byte aligned addresses.
   * - Lane bursts
     - Reads of at most 3 sectors (6 for RGBA16F); writes of ``awlen`` 7 (15 for RGBA16F); tile-aligned addresses; address bits 10 and 9 equal to the lane number; IDs below ``SLOTS``.
   * - Write data
     - ``wlast`` on the last beat only, and no write data offered ahead of its address.
   * - Register port
     - ``apb_pready`` high in the first access-phase cycle of every access, and low while ``presetn`` is low. A refused read returns 0. ``apb_pslverr`` is high only in an access phase, judged in the middle of each ``pclk`` cycle.

Walk
~~~~

At the start of each walk the monitor maps the surface from the programmed registers and the metadata in the window, and then follows every burst.
The first AXI access of a tile is the first cycle in which its read (compressed) or write (cleared) address is offered.
A tile is in flight from its first access to its write response, or to the last beat of a read that returned an error.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Line order
     - Metadata lines are read once each, in walk order.
   * - Dispatch
     - Only valid tiles with code 0x1 or a compressed code within the format are accessed, each once, after all of its line's read data has arrived without error, and before its line's rewrite.
   * - Bursts against codes
     - A compressed tile is read with as many beats as its code says, and written only after all of its read data arrived without error, with the ID of its read. A cleared tile is written without a read.
   * - Slots
     - At most ``SLOTS`` (8) tiles in flight on a lane, and no ID used by two tiles in flight.
   * - No second write
     - No tile is written twice in a walk.
   * - Write order
     - A lane writes its tiles in walk order (row, line, then tile index), skipping tiles whose read failed.
   * - Rewrite
     - A line's rewrite address is offered after the write response (or read error) of every tile of the line that has work. A line with no dispatched tile, or whose read failed, is not rewritten.
   * - ``irq``
     - When ``STATUS`` read at the end of a walk has a bit set that ``IRQ_ENABLE`` enables, ``irq`` is high three ``pclk`` cycles later.
   * - End
     - When ``BUSY`` clears with ``DONE``, every line has been read, every tile with work has completed, every line with dispatched tiles has been rewritten, and nothing is outstanding. ``PROGRESS`` never decreases during a walk and never exceeds the line count.
   * - Outcome
     - ``STATUS``, ``PROGRESS`` and, when the case asks, ``ERROR_ADDR`` equal ``expect.hex``, and the whole window equals ``memory_out.hex`` with the ordered backend writes applied.
   * - Idle
     - No read, write or write data is offered while no walk is expected.
   * - Read-ahead
     - Moved-window walks only: the read of each metadata line is offered before the rewrite of the line before it.

Color backend and cb_stall
~~~~~~~~~~~~~~~~~~~~~~~~~~

The allocation edge of a tile is not visible at the ports.
Every partition port is registered, so a tile's first access is sampled at least two edges after its allocation, and a transfer at edge t to a tile whose first access is sampled at edge t + 3 or earlier certainly hits it, provided the tile's write response comes at t + 1 or later.
A transfer further ahead of the first access may hit or not, depending on the allocation edge.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Stall on a certain hit
     - ``cb_stall`` is sampled high from edge t + 3 to the edge after the tile's write response.
   * - Stall on an observed hit
     - When ``cb_stall`` was low from edge t to t + 2 with no other possible cause and is high at t + 3, the engine has claimed the hit. It must then stay high until the edge after the tile's write response, and the tile must be accessed within 48 edges (hazard run).
   * - No spurious stall
     - ``cb_stall`` is high only within 12 edges after the write response of a tile that a transfer may have hit, or around a reset.
   * - Commit order
     - No backend write commits between the first access and the write response of its tile, if it transferred at most three edges before the first access or claimed a hit. Other writes that commit inside that window are unordered; their tile is left out of the memory comparison.
   * - Reset
     - ``cb_stall`` is high at every edge from the second after ``rst_n`` falls to the third after it rises (the first, for a reset taken with ``scan_mode`` high), and may stay high for 8 edges after the rise.

The expected window is ``memory_out.hex`` with each committed backend write applied when it is ordered after the engine (it committed after the tile's write response, or its tile was never written by the engine).
A write that committed before the tile's first access to a compressed tile's first N sectors changed what the engine decoded, so that tile is left out of the comparison, and the run prints how many tiles were.

Resets
~~~~~~

The bench drops ``rst_n`` and ``presetn`` before the first clock edge, so no output is judged before a reset has acted.
It releases ``rst_n`` only after ``pclk`` has risen twice with ``presetn`` low, as a power-on reset of the system does.
The start request of the ``pclk`` domain is reset on ``pclk``, and a flip-flop without reset may power up at 1, so a ``clk`` domain that leaves reset before any ``pclk`` edge can take the power-up value of the request for a start and report ``ABORTED``.
At every ``clk`` edge from the second after ``rst_n`` falls to the third after it rises, every AXI4 ``valid`` and ``ready`` output must be low.
With ``scan_mode`` high the reset comes from the pin and not through the two synchronizer flops, so that window ends at the first edge after the rise, and the response check of the ports starts at the second.
A reset cuts the walk in the monitor, after which any traffic before the next start fails.

Runs
----

Each entry runs once from the project root, with ``+period_ns`` added last.
``tb/bench.sh`` builds the bench in ``build/bench`` (or in the folder that ``BENCH_DIR`` names) and runs these fourteen and the five runs of the next section, nineteen in all.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Cases
     - Memory timing (read, write, spread, ready)
     - What the run adds to the checks above
   * - ``+test=basic``
     - ``basic_rgba8``, or ``+case=``
     - random from ``+seed``: 2 to 41, 2 to 41, 0 to 23, 50 to 99%, reordering on; ``+read_latency``, ``+write_latency`` and ``+ready_percent`` override
     - 40 backend writes to tiles with code 0, which must never raise ``cb_stall``. Every ``STATUS`` bit is enabled onto ``irq``, which must be high at the end. Then the released-tile sweep.
   * - ``+test=formats``
     - ``rgba16f``, ``r32``, ``junk_rgba8``, ``deep_rgba16f``
     - 12, 16, 8, 80%; 6, 30, 20, 70%; 20, 10, 10, 90%; 14, 10, 10, 40%
     - Four walks, the window redrawn for each, each followed by the released-tile sweep. The last has 5 and 6 sectors at every tile index, and its low ready rate keeps tiles queued behind each lane's read address.
   * - ``+test=cleared``
     - ``cleared_rgba8``
     - 10, 100, 0, 100%
     - Every tile written, with slots held long by the write latency.
   * - ``+test=errors``
     - ``errors``, ``error_single_read``, ``error_single_write``, ``basic_rgba8`` moved, ``meta_errors_rgba8``, ``restores_rgba8``, ``codes_rgba8``, ``codes_rgba16f``
     - 10, 14, 12, 80%; then 8, 12, 6, 80% and 2, 40, 0, 100% in order; then 2 (metadata 12), 3, 6, 100% and 3, 2, 4, 60%; then 4, 4, 0, 100% in order
     - Error status and ``ERROR_ADDR``, then the metadata and code errors below. A second walk of ``error_single_read`` without clearing ``STATUS`` must keep the ``ERROR_ADDR`` of ``error_single_write`` and add its own bits. Then ``basic_rgba8`` with its metadata moved out of the window (``META_READ_ERROR``, ``ERROR_ADDR`` at the first line, all lines passed, window unchanged), and with its surface moved out of the window (the error bits of the codes present, ``ERROR_ADDR`` at a failing tile, window unchanged).
   * - ``+test=hazard``
     - ``hazard_rgba8``
     - 4, 4, 0, 100%, in order
     - Below.
   * - ``+test=clk_reset``
     - ``reset_rgba8``
     - 20, 20, 8, 80%
     - Below.
   * - ``+test=pclk_reset``
     - ``reset_rgba8``
     - 30, 30, 8, 80%
     - Below.
   * - ``+test=regs``
     - ``errors``, ``basic_rgba8``
     - 60, 60 for the long walk
     - Below.
   * - ``+test=workload``
     - ``workload_rgba8``, ``lines_rgba8``
     - 19, 18, 0, 100%, in order, ``+read_latency`` and ``+write_latency`` override; then 6, 6 (metadata writes 150), 0, 100%, in order
     - Prints the lifetime figures and ``FIGURE rgba8_kilotile_cycles N``, then the moved windows, below.
   * - ``+test=rate``
     - ``rate50_rgba8``, ``rate90_rgba8``
     - 33, 2; 17, 17; 13, 13; all 0, 100%, in order, with metadata reads at 19 and writes at 18
     - Three walks, each of which fails when it misses the rate of one tile every two cycles, below.
   * - ``+test=rate_pick``
     - ``rate50b_rgba8``
     - 18, 18, as above
     - One walk, which fails on the present design, below.
   * - ``+test=basic +seed=2 +ready_percent=30 +read_latency=80 +write_latency=60``
     - ``basic_rgba8``
     - 80, 60, random spread, 30%
     - Heavy back-pressure and long latencies.
   * - ``+test=basic +seed=3 +case=rgba16f``
     - ``rgba16f``
     - random
     - RGBA16F under back-pressure and reordering.
   * - ``+test=basic +seed=4 +case=errors``
     - ``errors``
     - random
     - Error paths under back-pressure and reordering.

Released-tile sweep
~~~~~~~~~~~~~~~~~~~

Once a walk has ended and the ports are idle, the backend sends one write to a random sector of every tile that the walk accessed, one every two cycles.
Every tile is released by then, so none of these transfers may raise ``cb_stall``, and the no-spurious-stall check judges each of them.
A table entry that stays valid after its tile's release, in any lane slot, holds a write to that tile and is caught here.

Hazard run
~~~~~~~~~~

A first walk of ``hazard_rgba8`` without backend traffic records each tile's first access and write response relative to the walk's first metadata read.
With fixed latencies and no back-pressure the later walks repeat that timing, and a walk whose tiles drift is reported.
Sweep walks then place isolated transfers, one at a time once the previous tile's stall has ended, at every offset from 10 edges before to 3 edges after a tile's first access, and from 3 edges before to 4 edges after its write response, until each offset has been hit twice or 30 walks have run.
The run prints, for each offset, how many isolated transfers the engine treated as hits and how many as misses, and the latest fall of ``cb_stall`` after a held tile's write response.
Every offset of both ranges must have at least one isolated transfer, or the run fails.
A tile's first access comes at least two edges after its allocation, so the offsets of two and more edges before it contain the transfer in the cycle of the allocation and the one a cycle before it.
The run prints the largest offset up to which every isolated transfer was a hit, which places the allocation as the engine sees it: a hit at offset d means the tile was allocated at edge t + 1 or earlier.
A dense walk then sends a transfer to every tile near its first access, so that stalls overlap and held writes queue behind each other, and a last walk sends a hit followed by three misses, and lone misses to tiles that no walk touches and to tiles released long before, which must not raise ``cb_stall``.
Each walk ends with the outcome check.

Reset runs
~~~~~~~~~~

``+test=clk_reset`` drops ``rst_n`` alone in mid-walk after the first start (for 2 cycles, the shortest reset allowed) and after the second (for 6), since the start handshake alternates.
It then drops it 5 ns after a ``START`` write completes, once for 2 cycles and once for 20, and writes ``START`` while ``rst_n`` is low, holding it low for 40 cycles afterwards.
After each, ``STATUS`` must read ``ABORTED`` alone once ``BUSY`` clears, the configuration registers must read as written, and no traffic may follow.
With the last reset, a backend address transfers in the first ``clk`` cycle after ``rst_n`` rises and the subordinates hold ``arready`` and ``awready`` high from reset into that cycle.
The engine must ignore both, and the backend write must commit once ``cb_stall`` falls.

Two more walks are cut by a reset of two cycles, the first with ``scan_mode`` low and the second with ``scan_mode`` raised before the reset and lowered four edges after its release (``scan_en`` stays low).
Both must end ``ABORTED`` as above.
``scan_mode`` takes every reset from the reset pins (:doc:`specification`), so the engine leaves reset two edges sooner, and ``cb_stall`` must be sampled low exactly two edges earlier after the rise than in the first walk.
It must also be high after the first edge with ``rst_n`` low in both.
A normal walk on a redrawn window follows.

``+test=pclk_reset`` drops ``presetn`` alone in mid-walk.
A read of ``STATUS`` starts in the first ``pclk`` cycle after the release and may wait for ``apb_pready``; every register must then read its reset value while the walk runs on, ``BUSY`` must stay clear, ``DONE`` must be set once the walk ends, and the window must be right.
A second walk is cut the same way, ``IRQ_ENABLE`` is written in the first ``pclk`` cycle after the release, and the case's registers and ``START`` are written while the old walk still runs.
The start must be taken, ``BUSY`` must read 1, and the new walk's first metadata read must come only after the old walk has ended at the ports.
Since the first walk expanded every tile, the second reads every line and writes nothing.

Register run
~~~~~~~~~~~~

``+test=regs`` checks the reset value of every register, address bits 1 and 0 ignored, and refusal (``apb_pslverr``, no change, read data 0) of eight unmapped offsets for reads and writes and of writes to ``ID``, ``ERROR_ADDR_LO``, ``ERROR_ADDR_HI`` and ``PROGRESS``.
Each read-write register is written with all ones, a pattern and zero, and must read back with its unused bits 0 (bits 31 to 8 and bit 0 of ``IRQ_ENABLE`` included).
Byte strobes are checked one lane at a time, two at a time, and with none.
``START`` is not taken when its byte strobe is off or when ``FORMAT`` is 3 (refused), and ``CTRL`` reads 0.
After the ``errors`` walk, a ``STATUS`` write with no strobe and a write of 1 to ``BUSY`` change nothing, and each sticky bit is cleared alone while ``irq`` follows ``STATUS`` and ``IRQ_ENABLE`` within three ``pclk`` cycles.
``ABORTED`` is set by a ``START`` written while ``rst_n`` is low, and ``rst_n`` with no walk must change no register.
During a long walk every configuration register and ``START`` are refused and keep their values, while ``IRQ_ENABLE``, ``STATUS`` and ``ID`` are served, and ``irq`` rises with ``DONE``.
``presetn`` with no walk returns the reset values, and walks of width zero and of height zero end with ``DONE`` and no traffic.

Error run
~~~~~~~~~

``+test=errors`` first walks the error cases and the moved ``basic_rgba8`` as the table above gives.
``meta_errors_rgba8`` then runs twice, once with the line stage keeping up and once with lines waiting for it behind slow lane writes.
The case has 53 lines, 27 of which fail their metadata read, and 53 is prime to the 16 entries of the engine's read-ahead queue, so the second walk puts other lines on each entry.
A failing line whose tiles are accessed, or a good line that is dropped, fails the walk checks.

``restores_rgba8`` is walked twice, once with metadata reads slower than the lanes (read latency 12 against 2) and once with 60% ready on every port.
About half of its work tiles, in both halves of every line, fail their lane read or write, and the engine must put each failed tile's code back in the line buffer before it rewrites the line.
The restores then meet the line-buffer writes of later lines' metadata beats, which have priority (:doc:`order`), so a restore write that loses to a beat must be preceded by a second read of its half.
A lost restore leaves the tile's code 0x0 in the rewritten line, and the outcome check fails.

``codes_rgba8`` and ``codes_rgba16f`` are walked whole: every tile index from 10 on carries all eleven reserved codes of RGBA8 and from 7 on all eight of RGBA16F, and no tile may be accessed.
Each of the 128 lines of ``codes_rgba8`` is then walked alone (``SURFACE_SIZE`` 128 x 1, ``META_BASE`` at the line), with ``STATUS`` cleared, ``META_BASE_LO`` written and ``START`` written back to back.
Line l has 0x0 at tiles 0 to l - 1 and a reserved code at tile l, so ``STATUS`` must read ``DONE`` and ``CODE_ERROR`` and ``ERROR_ADDR`` must be tile l's address.
These expectations come from :doc:`formats` and :doc:`interface` directly, since the model walks the case only whole.

Register run, back to back
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the byte strobes, ``+test=regs`` makes 14 accesses back to back, each setup phase following the previous access phase with ``apb_psel`` held high: writes and reads of ``CLEAR_LO``, ``CLEAR_HI`` and ``IRQ_ENABLE``, reads of ``ID``, a write to ``ID`` and accesses to three unmapped offsets.
Each must return its ``apb_pslverr`` and read data as if it stood alone.

Workload run
~~~~~~~~~~~~

``workload_rgba8`` holds 4096 RGBA8 tiles, half cleared and half compressed in three sectors, and every lane gets one of each kind in every run of eight tiles.
It runs with no back-pressure at the read and write latencies of the specification's Throughput section.
The bench derives them from ``2 x TABLE_DEPTH`` less the engine's own 25 cycles (``ENGINE_CYCLES``) and the 2 cycles from a slot's release to its next allocation (``REUSE_GAP``), with the odd cycle given to the read.

The monitor records the edges of every tile's AR, first and last R beat, AW, first and last W beat and B.
The run prints the least and most edges between these events over the compressed tiles, and the shortest compressed lifetime, counted with 2 edges from allocation to AR and 2 from B to release as the hazard run shows them.
It fails when the engine's own part of that lifetime is not ``ENGINE_CYCLES``, because the latencies would then no longer fill the covered round trip.
It also prints the shortest time from a slot's write response to the first read of its next compressed tile, which is the reuse gap plus the 2 edges on each side, and fails when the gap is not ``REUSE_GAP``.

The figure is the number of cycles between the 1000th and the 3000th tile write response, divided by 2, and the run fails above 2000.
It is printed as ``FIGURE rgba8_kilotile_cycles N``, and the line after it gives the read and write latencies of the run.
Each lane writes one beat per cycle and an RGBA8 tile has 8 beats, so four lanes write at most one tile every two cycles and 2000 is also the bound that the write channels set.

At R = 19 and W = 18 the figure is 2000, the bound itself.
With one cycle more per slot it is 2030 (R = 20 and W = 18, or R = 19 and W = 19), and at R = 20 and W = 19 it is 2058.

The run then walks ``lines_rgba8`` (48 lines, one rewrite error) with metadata writes answered after 150 cycles, so that up to 16 rewrites wait for their responses while lines are read and their tiles written.
The same case is then moved to three windows and walked in each, one after the other, with the read-ahead check on:

.. list-table::
   :header-rows: 1

   * - Window base
     - What it places
   * - 0xFFFFFFA5_00000000
     - Every address with bits 63 to 40 set.
   * - 0x5A5A1234_8000EA00
     - The metadata across a 64 KiB boundary, between the lines of rows 23 and 24.
   * - 0xC3D2E1F0_FFF4C000
     - The tiles across a 4 GiB boundary, between tiles 63 and 64 of row 20.

Each walk has at most two distinct values of metadata address bits 63 to 16 and tile address bits 63 to 32, and the engine keeps two such values, so a line never waits for the lines of another to drain (:doc:`order`).
With fewer than 62 lines the line slots never run out, and the metadata port takes every read at once, so the read of line n + 1 can always be offered before line n has been staged, well before its rewrite.
The read-ahead check holds the engine to that.

Rate run
~~~~~~~~

The rate run holds the engine to one RGBA8 tile every two cycles at lane latencies inside the covered round trip (R + W up to 37 at 32 entries, :doc:`specification`, Throughput), on surfaces that mix cleared and compressed tiles at random.
Each surface has 4096 RGBA8 tiles (1024 x 4).
A tile is cleared with probability p, and otherwise compressed in 1, 2 or 3 sectors with equal chance.

.. list-table::
   :header-rows: 1

   * - Case
     - p
     - Seed
     - Lane read and write latency
   * - ``rate50_rgba8``
     - 1/2
     - 362
     - 33 and 2, then 17 and 17
   * - ``rate90_rgba8``
     - 9/10
     - 132
     - 13 and 13
   * - ``rate50b_rgba8``
     - 1/2
     - 18
     - 18 and 18

Every lane port answers with these fixed latencies and every ready is high, while the metadata port answers reads in 19 cycles and writes in 18.
After each walk the tiles are sorted by their last write beat, and the figure is the number of cycles between the beats of tiles 1024 and 3072 in that order (2048 tiles), scaled to 1000 tiles.
It is printed as ``rate: CASE at read latency R and write latency W, N cycles for 2048 tiles, F per 1000``.
A walk fails above 2001.0, which is two cycles a tile and one tile's share more.

The seeds of ``rate50_rgba8`` and ``rate90_rgba8`` were chosen among 704 for surfaces that miss the rate in every walk on commit 20c8c1f, at 2004.4 and 2005.9 (``rate50_rgba8``) and 2001.5 (``rate90_rgba8``), so the run fails there.
Those three walks make the rate with the lane of commit 5274934 and the single-window pick of commit 20c8c1f, which this design has, so they do not show the stall of that pick.
``+test=rate_pick`` walks ``rate50b_rgba8``, drawn by the same generator as ``rate50_rgba8``, with a seed for which the walk at 18 and 18 misses the rate with that lane and pick, at 4127 cycles for 2048 tiles (2015.1 per 1000), and makes it at 4096 with the two-window picks of commits 5274934 and 73b8769.
It fails on the present design, whose pick still holds the other lanes back behind a tile of a full lane (:doc:`specification`, Throughput), and is therefore run by ``tb/bench.sh`` but left out of sign-off's runs.
On commit 20c8c1f as a whole this walk makes the rate at 4096 cycles.
The four walks take 35 us of simulated time together.

Error reporting and progress runs
---------------------------------

Five more runs check the error reports across resets of one domain and ``PROGRESS`` after a start, with cases from the reference model:

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Case
     - What the run checks
   * - ``+test=clear_walk``
     - ``walk_errors_rgba8``: 128 x 12 RGBA8 tiles, lane read errors on the tiles at 0xA5_00070700 (row 0) and 0xA5_000C1D00 (row 10), reserved code 0x3 on the tile at 0xA5_000CAC00 (row 11); latencies 30, ready 100%
     - ``STATUS`` is polled until it reads 0x09, and 0xFE is written to it. On every later poll a bit may be set only after an error of its kind has come back at the ports, and must be set within 100 edges of a read error response. ``ERROR_ADDR`` keeps 0xA5_00070700 until a bit is set again, and then holds an error that the first poll with an error bit names. At the end ``STATUS`` must read 0x8A.
   * - ``+test=preset_walk``
     - ``walk_errors_rgba8``, same timing
     - Once ``STATUS`` reads 0x09, ``presetn`` is low for three ``pclk`` cycles. Every register must then read its reset value, and every poll must read ``STATUS`` and ``ERROR_ADDR`` as 0 until the walk has ended at the ports, then ``STATUS`` 0x8A with ``ERROR_ADDR`` at one of the walk's errors.
   * - ``+test=preset_clk_walk``
     - ``walk_errors_rgba8``, same timing, then ``error_single_read``: 128 x 2 RGBA8 tiles, lane read error on the tile at 0xA5_0006AA00
     - Once ``STATUS`` reads 0x09, ``presetn`` is low for three ``pclk`` cycles, and at least 100 edges after the read error response of row 10 ``rst_n`` is low for four ``clk`` edges. What ``STATUS`` shows for the cut walk is only logged, and no traffic may follow the cut. Software then writes 0xFE to ``STATUS`` and 0xF8 to ``IRQ_ENABLE`` and walks ``error_single_read``. While it runs, ``TILE_READ_ERROR`` must be set within 100 edges of the error response and not before it, with ``ERROR_ADDR`` at the error and ``irq`` high, and a write of 0x08 must clear the bit and drop ``irq``. No bits other than ``BUSY``, ``DONE`` and ``TILE_READ_ERROR`` may show, and the walk must end with ``STATUS`` 0x02.
   * - ``+test=hazard +case=hazard_rgba16f``
     - ``hazard_rgba16f``: one line of 128 RGBA16F tiles
     - The hazard run on 512-byte tiles, with backend writes to every sector of a tile, so that the compare of address bits 63 to 9 is exercised.
   * - ``+test=progress_start``
     - ``workload_rgba8``, ``cleared_rgba8``, ``basic_rgba8``, ``lines_rgba8``; latencies 6 to 100, ready 100%
     - From each ``START`` on, ``PROGRESS`` is read back to back until ``BUSY`` clears. No read may exceed the new walk's line count, or the number of its metadata lines whose read data had come back by the edge that ends the read's setup phase, and no read within the count may fall. ``cleared_rgba8`` (4 lines) is walked right after ``workload_rgba8`` (32 lines). Starts of ``basic_rgba8`` (6 lines) are cut by ``rst_n`` 0, 1, 2, 4 and 6 ``clk`` edges after the write and at the walk's first metadata read, each after a walk of the same surface, and must end with ``ABORTED`` and ``PROGRESS`` 0. The cuts at 0 and 1 edges come before ``req`` has passed its synchronizer and the cut at 2 edges falls on the configuration copy, and only the cut at the metadata read is after the copy at every clock phase. Walks are then cut at their first lane write (``basic_rgba8``), with 20 metadata lines back (``lines_rgba8``, 48 lines) and at a write response for a tile of the third line (``basic_rgba8``), each on a redrawn surface, and ``lines_rgba8`` is walked once more after its cut. After each of these cuts ``PROGRESS`` must keep its last value, which may not exceed the lines back nor fall below the number of lines ahead of any tile seen at a lane 12 or more ``clk`` edges before the cut. A start is taken while a walk of ``workload_rgba8`` orphaned by ``presetn`` runs on, for ``basic_rgba8`` placed 0x140000 bytes higher in the window. Its reads must stay 0 until its own metadata comes back, and it must end with ``DONE``, ``PROGRESS`` 6 and both surfaces as the model expands them.

In this case the code error of row 11 reaches the top before the read error of row 10, by 75 to 107 edges at every timing tried, so the first error after the clear in ``+test=clear_walk`` is the code error at 0xA5_000CAC00.
``+test`` takes a list of tests run one after the other, and the hazard run a list of cases, because sign-off takes at most twelve runs: ``design.json`` folds the five into ``+test=errors,clear_walk``, ``+test=clk_reset,progress_start``, ``+test=pclk_reset,preset_walk,preset_clk_walk`` and ``+test=hazard +case=hazard_rgba8,hazard_rgba16f``, and the rate run into ``+test=workload,rate``, while ``tb/bench.sh`` runs all nineteen separately, ``+test=rate_pick`` among them.
The top's sign-off configurations plant ``tests/faults/progress_after_start.patch``, which restores a ``PROGRESS`` that follows the synchronized ``active`` alone and an ``active`` raised by an abort out of ``CHECK``, as a fault that the bench must catch.

Fault set
---------

``tb/bench.sh faults`` builds the bench around a wrapper that renames the real top ``fce_top_core`` and puts one fault, chosen by ``+fault=N``, on its outputs.
The script fails unless every fault makes its run fail and the run without a fault passes.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Check expected to fire
   * - ``cb_stall`` never high once out of reset
     - hazard
     - stall on a certain hit
   * - ``cb_stall`` always high
     - hazard
     - no spurious stall
   * - ``cb_stall`` low for one cycle in a long stall
     - hazard
     - stall on a certain hit
   * - ``cb_stall`` one cycle late
     - hazard
     - stall on a certain hit
   * - lane 0 ``awlen`` one too long
     - basic
     - lane bursts
   * - metadata ``rready`` low every fifth cycle
     - basic
     - responses
   * - one bit of lane 2 write data flipped
     - basic
     - outcome
   * - ``irq`` inverted
     - regs
     - ``irq``
   * - ``apb_pslverr`` never set
     - regs
     - refusal
   * - lane 1 ``arvalid`` high in reset
     - clk_reset
     - resets
   * - metadata rewrite to the next line
     - basic
     - rewrite
   * - lane 3 write to another tile
     - basic
     - bursts against codes
   * - ``apb_prdata`` bit 1 flipped
     - regs
     - reset values
   * - lane 0 reads all with ID 0
     - basic
     - slots
   * - metadata lines read out of order
     - basic
     - line order
   * - lane 1 write address held back 40 cycles behind its data
     - basic
     - write data
   * - metadata read address bit 54 forced low
     - workload at read and write latency 4, where the figure passes
     - line order, in the moved windows
   * - ``apb_pslverr`` held high one ``pclk`` cycle past the access phase
     - regs
     - register port
   * - ``cb_stall`` held high until the fourth edge after ``rst_n`` rises, with ``scan_mode`` high
     - clk_reset
     - release two edges sooner in scan mode

Mutants left alive
------------------

Sign-off draws mutants from the RTL and runs the twelve runs against each.
Three mutants of the top-level draw change nothing that the ports can show in a zero-delay simulation, so no test catches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - Clock inverted at the clock gate of ``u_table.storage[21]``
     - The entry then loads ``held_address`` at the falling edge before the rising edge at which it should. ``held_address`` and the gate enable change only at rising edges, and the entry is read only at rising edges after it has become valid, so every read sees the same value.
   * - ``staging[161]`` stuck at 1 in ``header_bits`` of ``fce_lane_extract``
     - Bit 161 of the header image is read only as part of an RGBA16F width field, which is selected only for RGBA16F, where ``header_bits`` comes from the sector buffer instead of ``staging``. The RGBA8 width fields (bits 48b + 32 to 48b + 47) and the R32 ones (38b + 32 to 38b + 37) do not include it.
   * - ``~wide & ~s1_clear`` stuck at 0 in ``g_need[0].base_sector`` of ``fce_lane_extract``
     - The term makes a beat of an RGBA8 or R32 tile wait for the sector that holds its bases. The first beat of every such tile reads its deltas from bit 192 (152 for R32), in that same sector, and waits for it through its chunk select, and the sector stays present until the next tile of the half is moved in, after the last beat has left. The term therefore never decides a wait.

The second and third are redundant logic in the RTL. Sign-off keeps all three as survivors, since its proof does not settle them.

Coverage
--------

Sign-off's coverage check simulates the twelve runs of a level's bench on its RTL and counts the level's lines and branches (both arms of every ``if`` and ``?:``, every ``case`` item), each module once however many instances it has.
The bar is 90% of each.
The partitions are measured through the top-level bench, as ``dut.u_lane0`` and ``dut.u_order``.
CI runs the check at every level in the same sign-off step as lock, design, bench and mutants.

Each figure below comes from ``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants,coverage,gatesim`` (with ``faults`` at the top) on commit f9a288e, in run 033, and every check of these runs passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``fce_top``
     - 1135 of 1135 (100%)
     - 541 of 541 (100%)
     - 28 of 30, 1 proved equivalent
     - 20 of 20
   * - ``fce_lane``
     - 412 of 412 (100%)
     - 243 of 243 (100%)
     - 30 of 30, 1 set aside
     - 19 of 20
   * - ``fce_order``
     - 370 of 370 (100%)
     - 162 of 162 (100%)
     - 30 of 30, 1 proved equivalent
     - 20 of 20

Before the restore walks and the scan-mode reset were added, the same check at commit 40e7d03 left four points uncovered:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Missed
   * - ``fce_top``
     - 1117 of 1118
     - 528 of 531
     - The points of the two rows below, and the ``default`` item of the next-state ``case`` in ``fce_top_handshake`` (a line and a branch), now excluded
   * - ``fce_lane``
     - 406 of 406
     - 242 of 243
     - The ``scan_mode`` arm of ``fce_reset_sync``, since no run raised ``scan_mode``
   * - ``fce_order``
     - 373 of 373
     - 160 of 162
     - The ``scan_mode`` arm, and the second read of a half in ``fce_order_slots`` after a restore write has lost the line buffer to a metadata beat

The line counts differ from those above because the RTL has changed since that commit, and the top's 1135 leaves out the excluded line.

One point is excluded, in ``signoff/fce_top.toml``:

.. list-table::
   :header-rows: 1

   * - Module
     - Point
     - Reason
   * - ``fce_top_handshake``
     - ``default: state_next = CHECK``
     - ``state_t`` names seven of the eight codes of the 3-bit ``state``. The reset loads ``CHECK`` and every ``case`` item moves to a named state, so no input sequence reaches code 7. Scan shift could load it, but the chains are stitched after placement and are not in the RTL.

The survivors of these runs differ from the list in the previous section in two ways.
The top's draw no longer holds the clock-gate mutant of ``u_table.storage[21]``, and the other two survive as described there.
The lane's control draw has one survivor, ``entry_last[0]`` stuck at 0 in ``fce_lane_extract``.
The write-data entries alternate from entry 0 at every beat, and every tile has an even number of beats (8, or 16 for RGBA16F), so the last beat of a tile always lands in entry 1 and ``entry_last[0]`` only ever loads 0, and no test can show the mutant.
Sign-off's proof, which cuts out the lane's instances, does not show it equivalent, so it stays a survivor.

What is not checked
-------------------

- Verilator simulates two states, so X and Z on outputs are not seen. Control outputs are checked only for their values after reset.
- Allocation is not visible. A backend write that transfers more than three edges before its tile's first access, and whose stall was not observed in isolation, is classed as unordered, and a compressed tile that it changed is left out of the comparison.
- Read data of different IDs is never interleaved beat by beat, and no response is offered without a request, also not right after reset.
- The write-order check takes the walk order (rows, lines, tile index) as each lane's allocation order, which :doc:`order` states for the tiles of one lane. Tiles of different lanes may be allocated out of walk order, and the bench does not check their relative order. Reads are not checked for order.
- ``ERROR_ADDR`` is compared only where a case asks. Which of several errors in one cycle it keeps, and an error arriving in the same ``pclk`` cycle as its bit is cleared, are not checked.
- ``STATUS`` error bits are judged at the end of a walk, not when each error arises. ``irq`` is judged only where the bench waits for it to settle.
- ``PROGRESS`` is judged at the end and for monotonic growth while polled. Only ``+test=progress_start`` holds it to the metadata lines back, and its lag behind the pick is bounded only after the three late cuts, with the tiles of the last 12 ``clk`` edges left out. The late cuts land at the same points at every seed.
- ``scan_en`` and ``scan_in`` are held low, and ``scan_out`` is not read. ``scan_mode`` is high only around one reset of ``+test=clk_reset``, from just before a reset that cuts a walk to four edges after its release, so no walk is judged in scan mode.
- ``pclk`` runs at 10 ns only, against ``clk`` at the period of the run.
- Verilator does not model the kit's cell models (UDP tables) faithfully: with them, ``fce_reset_sync`` released its reset at the first edge after ``rst_n`` rose. ``tb/bench.sh`` therefore builds with behavioral models of ``DFFASRHQNx1_ASAP7_75t_R`` and ``ICGx1_ASAP7_75t_R`` that it writes into ``build/bench``. Sign-off builds with its own models of kit cells.
- The workload latencies rest on the engine's own cycles as measured on the RTL. A change to them fails the run until ``ENGINE_CYCLES`` and the specification's table are updated.
- The read-ahead check runs only in the moved-window walks, whose timing it was set for. Line rate is otherwise judged only by the workload figure.
- The first code error of a line is compared tile by tile only for RGBA8 (``codes_rgba8``). RGBA16F reserved codes are judged by whole walks, where a code taken for a compressed one is seen as an access, but a code error that is simply lost is not seen.
- An APB access whose setup phase falls while the ``pclk`` domain is in reset is not judged for ``apb_pslverr`` or read data, since :doc:`interface` does not say how such an access ends.

Scan shift simulation
---------------------

The flow swaps every flip-flop of a level for an SDFH scan flip-flop and stitches the chains after placement, and ``scripts/scan_shift.py`` checks the result on the level's netlist, which OpenROAD writes from the database.
The check has two parts, a trace of the netlist and a simulation of it.

The trace follows every chain from ``scan_in[i]`` through buffers and inverters, from each flip-flop's SI to its QN, and at the top through the partitions' chains, to ``scan_out[i]``.
It fails when a chain breaks, forks, loops or ends on another port, when a chain has no flip-flop or more than 4,000, when a chain ends on the first stage of a synchronizer (``u_*sync*.u_stage1`` or ``u_*sync*.stage1``), and when a chain takes flip-flops of more than one clock port.
It also fails when an SDFH flip-flop of the netlist is on no chain.
For each chain it reports the flip-flops, the inversions (each SDFH cell has only QN, so every flip-flop counts, as do the inverters on the way) and the clock port that the flip-flops' clocks come from through buffers and clock gates.

The testbench ``tests/scan/scan_shift_tb.sv`` then simulates the netlist in Icarus with the kit's cell models and the SRAM models of ``models/``.
Every clock port runs on one 10 ns shift clock, and ``rst_n`` and ``presetn`` stay high, since ``scan_mode`` takes the resets from the pins.
``scan_mode`` rises, then ``scan_en``, and all chains shift together for the length of the longest chain plus 64 bits, each taking its own pseudo-random bit at every edge.
Before every edge each ``scan_out[i]`` is compared with the bit that entered its chain as many edges earlier as the chain has flip-flops, inverted when the chain's inversions are odd.
From that edge on, a mismatch or an unknown value fails the run.

The SDCs in the flow mode give ``scan_en`` and ``scan_mode`` a multicycle of 10 ``clk`` periods, which rests on the test protocol.
The testbench therefore changes either only while the clock stands still for a whole shift period, and an assertion fails the run when a rising clock edge comes within 9.43 ns (10 periods at 0.943 ns) of a change.
This shows that the testbench keeps the protocol. It is not a timing check of the netlist.

The kit ships RVT models only, so the LVT and SLVT cells are simulated as renamed copies of them.
The models have no delay, so a flip-flop behind a clock gate or clock buffer would sample its neighbour's new value in the same time step.
The flip-flops are therefore given 10 ps from clock to output in the runtime copy of the models under ``build/``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make scan-shift-lane``, ``make scan-shift-order``
     - The partition's netlist from ``SCAN_LANE_DB`` or ``SCAN_ORDER_DB``, by default the routed ``6_final.odb``, into ``build/scan``
   * - ``make scan-shift-top``
     - The top's netlist from ``SCAN_TOP_DB`` with both partitions' netlists, the four lanes sharing one
   * - ``make test-scan-shift``
     - The planted faults below on a lane database with chains (``SCAN_FAULT_DB``, by default the placed lane)

A missing database fails the target.
No routed database existed when these runs were made, so the partitions ran on their placed databases, written at 22:38 (lane) and 22:33 (order) on 2026-12-20, and the top ran on its placed database of 20:47 with the netlists of those two.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Chains
     - Flip-flops per chain
     - Clock
     - Shifts
     - Simulation
     - Result
   * - ``fce_lane``
     - ``fce_lane/base/3_place.odb``
     - 2
     - 2,867 and 2,867 (5,734 in all)
     - ``clk``
     - 2,931
     - 276 s
     - pass
   * - ``fce_order``
     - ``fce_order/base/3_place.odb``
     - 2
     - 2,567 and 2,567 (5,134 in all)
     - ``clk``
     - 2,631
     - 194 s
     - pass
   * - ``fce_top``
     - ``fce_top/base/3_place.odb``
     - 12
     - 2,867 (0 to 7, the lanes), 2,567 (8 and 9, the order partition), 2,645 (10) and 446 (11), 31,161 in all
     - ``clk`` (0 to 10), ``pclk`` (11)
     - 2,931
     - 1,659 s
     - pass

Each chain's inversions equal its flip-flops in these netlists, so no inverter sits on a chain.
The top's next placed database (23:39), the first in which each partition chain ends on a flip-flop of the top, fails the trace on all ten partition chains.
Its partitions' scan nets carry the names of the die's ``scan_out`` ports, and the netlist writer joins a net to the port of the same name, so in the netlist each partition's ``scan_out`` drives the die's port as well as the SI of that top flip-flop, whose QN then reaches no port.
The trace reports ``chain 0: forks after u_lane0/u_extract.axi_wdata[74]$_DFFE_PP_: scan_out[0], u_status.lookup_slot[0]$_DFF_P_`` and 10 of 31,161 scan flip-flops on no chain.
Commit cc7355d renames those nets in the flow, and no top database placed after it existed when these runs were made.

On the routed databases of runs 012 to 014 every chain shifts clean, with the same chains as on the placed databases: the lane's two chains of 2,875 and 2,876 flip-flops (2,940 shifts, 236 s of simulation), the order partition's two of 2,567 (2,631 shifts), and the top's 12 chains through the routed top with the routed partitions' netlists (446 to 2,877 flip-flops, 2,941 shifts, 1,725 s of simulation).
The partition chains at the top now end on a top flip-flop beside the west pins, one more than in the partition.

The lane's clock-tree database of 22:49 (``4_cts.odb``) passes as well with the same two chains, in 369 s, so the 10 ps clock-to-output delay is enough for the buffers of the tree.

``make test-scan-shift`` passes only when the check rejects each of three planted faults on a copy of the lane's netlist, each for its own reason.
On the placed lane of 22:38 the three cases took 247 s together.

.. list-table::
   :header-rows: 1

   * - Fault
     - Rejected by
     - Message
   * - The SI of the middle flip-flop of chain 0 moved to the output of the flip-flop two places up
     - trace
     - ``chain 0: forks after ...`` and 1,435 of 5,734 scan flip-flops on no chain
   * - The SE of that flip-flop tied low, so that it captures its D while shifting
     - simulation
     - 38 mismatches on chain 0 from shift 2,868
   * - ``scan_en`` raised half a shift period before the first edge (``+early_scan_en``)
     - protocol assertion
     - clock edge 5.000 ns after ``scan_en`` changed

The simulation has no delays, so it shows the connectivity and the shift function of the chains and not their hold or setup timing in shift mode, which sign-off's ``shift`` mode covers.
It does not capture, so the D side of the scan flip-flops, the clock gates' function in capture and the reset bypass are not exercised, and the partitions' chains are checked only as copies of one netlist at the top.

Four-state reset check
----------------------

``scripts/xcheck.py`` resets each level in Icarus, where X and Z are kept, and fails when a control output is X or Z after the reset has acted.
The testbench ``tests/xcheck/xcheck_tb.sv`` runs ``clk`` at 0.943 ns and ``pclk`` at 10 ns and holds every other input at 0, ``scan_en`` and ``scan_mode`` included.
``rst_n`` and ``presetn`` are low from 2 ns to 100 ns, and the outputs are judged at every falling ``clk`` edge from 50 ns, after five ``pclk`` edges in reset, until the end of the run.
The level then idles for 500 ``clk`` cycles.
At the top, every register word from 0x000 to 0x048 is then read once over APB, and ``apb_prdata`` must be known in the access phase of each read.
No other transfer is made, so apart from those reads only the reset and idle states are covered.

A level runs on its RTL when Icarus accepts it, and otherwise on its synthesized netlist (``1_2_yosys.v``) with the kit's cell models, and the script prints which and why.
At the top the partitions are taken the same way.
Icarus 13 rejects the order partition's concurrent assertions, the top's unpacked array parameter and, since commit 0b23e2b, the lane's write-data select (``entry_data[read_entry[b / 16]][b]``), so every level now runs on netlists.
The first runs took the lane's RTL, which passed at commit b71a688.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs
   * - ``fce_lane``
     - ``done_valid``, ``axi_arvalid``, ``axi_rready``, ``axi_awvalid``, ``axi_wvalid``, ``axi_wlast``, ``axi_bready``
   * - ``fce_order``
     - ``lreq_ready``, ``disp_valid``, ``order_idle``, ``line_passed``, ``oerr_valid`` and the six AXI4 outputs of the lane's list
   * - ``fce_top``
     - ``apb_pready``, ``apb_pslverr``, ``irq``, ``cb_stall`` and the six AXI4 outputs of each of ``meta_axi_*`` and ``lane0_axi_*`` to ``lane3_axi_*``, and ``apb_prdata`` in the reads

``axi_wlast`` is judged only while ``axi_wvalid`` is high, because AXI4 reads WLAST only with WVALID.
Since commit d8f524e the lane's ``axi_wlast`` comes from write-data entries without reset and is X from reset to the first write beat, which failed the lane's RTL in a run at commit 529f1aa.

A gate netlist keeps an X on paths that reconverge even where the logic masks it.
An output that is X on a netlist is therefore simulated again from three starts in which every flip-flop without set or reset begins at 0, at 1 and at random values.
It counts as such pessimism only when it takes the same known values at every judged edge of all three starts, and otherwise fails the check.
This is evidence from three starts, not a proof.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlists
     - Result of ``make xcheck``
   * - ``fce_lane``
     - lane of 22:18
     - pass, no output unknown
   * - ``fce_order``
     - order of 22:18
     - pass with pessimism: ``disp_valid[2]`` is X from 102.9 ns and ``order_idle`` from 103.8 ns, and all three starts give the same values (``disp_valid`` 0, ``order_idle`` 1 after the release)
   * - ``fce_top``
     - top of 23:47, lane and order of 22:18
     - pass with pessimism: ``lane2_axi_arvalid`` and ``lane2_axi_awvalid`` are X from 104.8 ns and 105.7 ns, and ``apb_prdata`` is X in the reads of ``STATUS`` (bit 0), ``ERROR_ADDR_LO`` and ``ERROR_ADDR_HI``, all with the same known values in all three starts

The netlists are those of 2026-12-20 at the times given, which may lag the RTL.
``make xcheck`` took 401 s.

In the order partition's netlist, ``disp_valid`` takes ``allocate``, which the RTL forms as ``lane_select & lane_free``, where ``lane_select`` is 0 while the window of ``u_pick`` is empty.
The netlist mixes the lane pattern from the ``tile`` registers of ``u_pick`` and ``stage_tile``, which have no reset, into that term in a form whose X the simulation cannot resolve although the window is reset.
``order_idle`` follows a cycle later through the free flags of ``u_slots``, which take the same term.
At the top, lane 2's outputs turn X with the order partition's ``disp_valid[2]``, and the order partition's ``order_idle`` and ``oerr_addr`` are X there too.
The X in the register reads was not traced further.
In the earlier runs with the lane's RTL at the top, whose ``if`` takes the ``else`` branch on X, lane 2 showed no unknown output.

``make test-xcheck`` passes only when the check rejects two planted faults, each on a netlist copy: the lane's ``axi_arvalid`` flip-flop loading its own value, so that it keeps its power-up value as a register without reset does, and the order partition's ``axi_arvalid`` driven X.
In both, the output is X from 50.0 ns and the three starts disagree or stay unknown, so neither is taken for pessimism.
``make test-xcheck`` took 84 s.

The check covers only the listed outputs and register reads and the idle state after one reset with the inputs at 0.
On RTL, the simulator's ``if`` on X takes its ``else`` branch, so an unknown there can be hidden.

Sign-off runs
-------------

``signoff run`` has been made on every level, routed, at 0.9804 ns in the function and shift modes at SS, TT and FF.
The records give each run's lines and causes; the latest run of each level is listed.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Passed
     - Failed
   * - ``fce_order``
     - 012
     - all 28 that apply (SIGNOFF PASS), among them slack, clocks, electrical, gatesim, equiv, rtl, crossings, routing, drc, lvs, power, ir and record
     - none
   * - ``fce_lane``
     - 013
     - 24 checks, among them clocks (failed only on its pending row, since removed), gatesim, equiv, rtl, crossings, routing, drc, lvs, power and ir
     - slack (``axi_rdata`` inputs, -36.4 ps setup and -8.0 ps hold), electrical (one scan-enable net, 339 ps of slew at SS against 320 ps), record (pending until slack is met)
   * - ``fce_top``
     - 014
     - 25 checks, among them electrical, crossings, structure, equiv, rtl, gatesim, coverage, mutants, routing, drc, lvs, power and macros
     - slack (lane 3's inputs, -76.4 ps setup; -7.6 ps hold on one input), clocks (slew at TT of 3 clock pins, 60.5 ps against 60 ps), ir (7.3% against 1%), levels (the lane's run fails), record (pending until the top meets its items)

The top's slack is judged on the partitions' Liberty views as given, so paths inside the partitions are left out there; ``make flat-timing`` times the whole hierarchy on the routed netlists and parasitics of runs 012 to 014:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst slack
     - Port registers from the flat mean, outside 30 ps
   * - function, SS
     - setup -96.7 ps, ``lane3_axi_rdata[127]`` to lane 3's ``beat_data[127]``
     - lane 2 up to +30.8 ps, lane 3 -63.7 to -21.1 ps, order +24.6 to +41.6 ps
   * - function, FF
     - hold -38.9 ps, ``cb_aw_addr[32]`` to ``u_table.cb_address_q[32]``
     - lane 2 up to +36.6 ps
   * - shift, SS
     - setup +4,224 ps
     - lanes 0 to 3, down to -83.3 ps (lane 3)
   * - shift, FF
     - hold -42.7 ps, ``cb_aw_addr[32]`` to ``u_table.cb_address_q[32]``
     - lanes 0 and 3, down to -40.1 ps

Flat, the mean takes in every register of the hierarchy, so a partition whose clock pin the top reaches early or late shows here and not in the partition's own run.

The kit's clock gate ``ICGx1`` gives its CLK-to-GCLK arc a falling-only timing group under the condition ``(ENA) + (!ENA * SE)``.
Where ``scan_en`` is held at 1, as in the shift mode, OpenSTA takes that group and drops the default one, so no rising edge passes a clock gate and every register behind one goes untimed.
The project's measurements therefore read the sequential Liberty from a run-time copy without that condition (``scripts/measure/libraries.tcl``), and flat timing fails on any register clock pin that no active clock edge reaches (``clocked/MODE/CORNER``; ``make test-measure`` plants a register with its clock on a constant).
Before that change, flat timing in the shift mode counted 8,140 of the 30,830 registers on ``clk`` and reported a hold miss of 6.3 ps at a lane input (runs 023 and 024); with it, both modes give the same figures, and all eight mode, corner and revision pairs pass on run 024's routed databases, as its record shows.

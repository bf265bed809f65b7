Verification
============

The top-level testbench ``fce_tb`` drives ``fce_top`` (instance ``dut``) through its pins only, as a system would: an APB4 driver on ``pclk``, one memory window behind five AXI4 subordinates, and a model of the color backend's write queue on the ``cb_`` port.
Every expectation comes from :doc:`interface` and :doc:`formats`, or from the generated cases in ``tests/cases``, whose final memory and status come from the reference model.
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

The window holds 65536 sectors of 32 bytes from address 0x000000A5_00000000.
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
     - The window before the walk. Word i is the sector at 0x000000A5_00000000 + 32 i. Only non-zero words are listed.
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

Checks on every run
-------------------

A failed check prints a line starting with ``FAIL``, and the run ends with ``BENCH FAIL``.
A run passes only when every test step finishes and no check failed, and then its last line is ``BENCH PASS``.
A watchdog (60 us of simulated time, ``+watchdog_us`` to change it) and a limit on every wait end a hung run with ``BENCH FAIL``.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Handshakes
     - On each of the five ports, ``arvalid``, ``awvalid`` and ``wvalid`` stay high until accepted, with ``araddr``, ``arid``, ``arlen``, ``awaddr``, ``awid``, ``awlen``, ``wdata`` and ``wlast`` unchanged.
   * - Responses
     - ``rready`` and ``bready`` are high on all five ports from the fourth edge after ``rst_n`` rises, and in particular whenever read data or a write response is offered.
   * - Metadata bursts
     - ``arlen`` and ``awlen`` 1, IDs 0, 64-byte aligned addresses.
   * - Lane bursts
     - Reads of at most 3 sectors (6 for RGBA16F); writes of ``awlen`` 7 (15 for RGBA16F); tile-aligned addresses; address bits 10 and 9 equal to the lane number; IDs below ``SLOTS``.
   * - Write data
     - ``wlast`` on the last beat only, and no write data offered ahead of its address.
   * - Register port
     - ``apb_pready`` high in the first access-phase cycle of every access, and low while ``presetn`` is low. A refused read returns 0.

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
     - At most ``SLOTS`` (16) tiles in flight on a lane, and no ID used by two tiles in flight.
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
     - ``cb_stall`` is high at every edge from the second after ``rst_n`` falls to the third after it rises, and may stay high for 8 edges after the rise.

The expected window is ``memory_out.hex`` with each committed backend write applied when it is ordered after the engine (it committed after the tile's write response, or its tile was never written by the engine).
A write that committed before the tile's first access to a compressed tile's first N sectors changed what the engine decoded, so that tile is left out of the comparison, and the run prints how many tiles were.

Resets
~~~~~~

The bench drops ``rst_n`` and ``presetn`` before the first clock edge, so no output is judged before a reset has acted.
At every ``clk`` edge from the second after ``rst_n`` falls to the third after it rises, every AXI4 ``valid`` and ``ready`` output must be low.
A reset cuts the walk in the monitor, after which any traffic before the next start fails.

Runs
----

Each entry runs once from the project root, with ``+period_ns`` added last.
``tb/bench.sh`` builds the bench in ``build/bench`` and runs all twelve.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Cases
     - Memory timing (read, write, spread, ready)
     - What the run adds to the checks above
   * - ``+test=basic``
     - ``basic_rgba8``, or ``+case=``
     - random from ``+seed``: 2 to 41, 2 to 41, 0 to 23, 50 to 99%, reordering on; ``+read_latency``, ``+write_latency`` and ``+ready_percent`` override
     - 40 backend writes to tiles with code 0, which must never raise ``cb_stall``. Every ``STATUS`` bit is enabled onto ``irq``, which must be high at the end.
   * - ``+test=formats``
     - ``rgba16f``, ``r32``, ``junk_rgba8``
     - 12, 16, 8, 80%; 6, 30, 20, 70%; 20, 10, 10, 90%
     - Three walks, the window redrawn for each.
   * - ``+test=cleared``
     - ``cleared_rgba8``
     - 10, 100, 0, 100%
     - Every tile written, with slots held long by the write latency.
   * - ``+test=errors``
     - ``errors``, ``error_single_read``, ``error_single_write``, ``basic_rgba8`` moved
     - 10, 14, 12, 80%
     - Error status and ``ERROR_ADDR``. A second walk of ``error_single_read`` without clearing ``STATUS`` must keep the ``ERROR_ADDR`` of ``error_single_write`` and add its own bits. Then ``basic_rgba8`` with its metadata moved out of the window (``META_READ_ERROR``, ``ERROR_ADDR`` at the first line, all lines passed, window unchanged), and with its surface moved out of the window (the error bits of the codes present, ``ERROR_ADDR`` at a failing tile, window unchanged).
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
     - ``workload_rgba8``
     - 22, 21, 0, 100%, in order
     - Prints ``FIGURE rgba8_kilotile_cycles N``, below.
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

Workload run
~~~~~~~~~~~~

``workload_rgba8`` (4096 tiles) runs with no back-pressure.
The latencies (read 22, write 21) are the largest found to keep every tile's first-access-to-response time below 2 x ``TABLE_DEPTH`` = 128 cycles under this load, where the wait for a lane's write channel adds to the latencies.
The run prints the latencies and the longest time seen, and notes when it reaches 128.
The figure is the number of cycles between the 1000th and the 3000th tile write response, divided by 2, and the run fails above 2000.
Each lane writes one beat per cycle and an RGBA8 tile has 8 beats, so four lanes write at most one tile every two cycles and 2000 is also the bound that the write channels set.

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

What is not checked
-------------------

- Verilator simulates two states, so X and Z on outputs are not seen. Control outputs are checked only for their values after reset.
- Allocation is not visible. A backend write that transfers more than three edges before its tile's first access, and whose stall was not observed in isolation, is classed as unordered, and a compressed tile that it changed is left out of the comparison.
- Read data of different IDs is never interleaved beat by beat, and no response is offered without a request, also not right after reset.
- The write-order check takes the walk order (rows, lines, tile index) as the allocation order, which the specification implies but does not state for tiles within a line. Reads are not checked for order.
- ``ERROR_ADDR`` is compared only where a case asks. Which of several errors in one cycle it keeps, and an error arriving in the same ``pclk`` cycle as its bit is cleared, are not checked.
- ``STATUS`` error bits are judged at the end of a walk, not when each error arises. ``irq`` is judged only where the bench waits for it to settle.
- ``PROGRESS`` is judged at the end and for monotonic growth while polled, not for its lag.
- ``scan_en``, ``scan_mode`` and ``scan_in`` are held low, and ``scan_out`` is not read.
- ``pclk`` runs at 10 ns only, against ``clk`` at the period of the run.
- Verilator does not model the kit's cell models (UDP tables) faithfully: with them, ``fce_reset_sync`` released its reset at the first edge after ``rst_n`` rose. ``tb/bench.sh`` therefore builds with behavioral models of ``DFFASRHQNx1_ASAP7_75t_R`` and ``ICGx1_ASAP7_75t_R`` that it writes into ``build/bench``. Sign-off builds with its own models of kit cells.
- The workload latencies were chosen on the RTL at the time they were set. A design with a longer round trip is reported by the run's note, not failed.

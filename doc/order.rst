Order partition
===============

The order partition ``fce_order`` takes line requests in walk order, reads each metadata line into a line buffer, picks the tiles that need work and sends them to the lanes, tracks their completions and rewrites each line once all of its dispatched tiles are released.
Its ports are listed in :doc:`partitions`, and its metadata port follows :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``fce_order``
     - Pin registers, request queue, line slots and address banks, metadata reads, read-ahead queue, line stage, rewrite, line buffer arbitration, error reports
   * - ``fce_order_pick``
     - Current line, tile pick and dispatch bus
   * - ``fce_order_slots``
     - Lane slot table, completions, code restores and the line release check
   * - ``fce_order_fifo``
     - Ring queue used for requests, read-ahead lines and rewrites
   * - ``fce_order_first``
     - Lowest-set-bit grant with a log-depth prefix
   * - ``fce_sram_64x256``
     - Wrapper of one ``fakeram7_64x256``, instantiated as ``u_line_lo`` and ``u_line_hi``

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Reason
   * - Line slots
     - 64
     - ``LINE_SLOTS``, one line buffer word per line held or in flight
   * - Request queue
     - 2
     - Holds the two requests that may arrive after ``lreq_ready`` falls
   * - Read-ahead queue
     - 16 lines
     - Lines between read issue and the line stage, see below
   * - Rewrites awaiting a response
     - 16
     - Covers a 128-cycle write response at one rewrite every 8 to 10 cycles
   * - Address banks
     - 2
     - High address bits shared by all held lines, see below

A metadata read is issued at most every second cycle, which matches the two beats of read data per line.
The line stage takes about 7 cycles for a line without work, and a full line keeps the pick busy for 128 cycles or more.
Sixteen lines ahead therefore hide a 128-cycle read round trip whenever lines average 8 cycles or more in the stage and the pick.
A walk of lines that have no work at all runs at about 7.9 cycles a line with a 120-cycle round trip, against 7.0 when the round trip is 10 cycles.
These line times are typical figures, not limits.

Line flow
---------

A line request is registered at the pins and enters the request queue.
When the metadata read address register is empty, the head of the queue takes the lowest free line slot, stores its address bits in the slot and in the read-ahead queue, and issues one 2-beat read with ID 0.
Read beats are written to the line buffer as they arrive, beat 0 into ``u_line_lo`` and beat 1 into ``u_line_hi`` at the slot's word, and a line that had an error response on either beat is marked.

The line stage takes the oldest returned line.
It reads both halves of the line, decodes every valid tile into a 3-bit class (0 no work, 1 cleared, 2 to 7 compressed with 1 to 6 sectors) and writes each half back in the next cycle with the codes of its work tiles set to 0x0.
It then reports the line's code errors, one a cycle, taking the line eight tiles at a time and skipping this step for a line without code errors, and hands a line with work to the pick.
A line with a read error, or with no work tile, is dropped from the stage: ``line_passed`` pulses, the slot is freed, and a read error raises ``oerr_valid[0]``.
Since the line buffer holds the cleared codes before the first tile of the line is dispatched, no restore of the line can precede that write.

The pick dispatches the line's work tiles, in walk order within each lane as described below, and pulses ``line_passed`` when the last of them goes.
Completions free lane slots.
When every dispatched tile of a line has been released, the line is rewritten from the line buffer with one 2-beat write to its metadata address, and its slot is freed on the write response.

Line slots and address banks
----------------------------

Each line slot keeps bits 15 to 6 of its metadata address and a bank bit.
Each of the two banks holds bits 63 to 16 of a metadata address and bits 63 to 32 of a tile address.
The read-ahead queue keeps the line slot, tile address bits 31 to 8 and the tile count.
A request uses the bank whose high bits equal its own while that bank is held by some line, or else a bank that no line holds.
When both banks are held with other high bits, the request waits until one of them drains.
A walk steps through consecutive metadata lines and through the tile addresses of one surface, so the high bits change at most once every 1024 lines and once every 4 GiB, and the wait does not arise.
Requests with arbitrary addresses are still handled correctly, at the cost of these waits.

Tile pick
---------

The current line is held as its 128-bit work mask, its tile classes and its tile number, and the live tiles of one group of eight sit in an 8-bit window.
The lane of a tile is its address bits 10 and 9.
Within a line they repeat every eight tiles, so the lane of each window position follows from the low bits of the line's tile number alone, and it is registered when the line is taken into the pick.

In every cycle the pick dispatches the first tile in the window whose lane has a free slot.
It allocates the lowest free slot of that lane, loads the dispatch bus and clears the tile from the window.
A tile whose lane is full stays in the window, and tiles of other lanes behind it may go first.
Tiles of one lane share the free bit of their lane and therefore go out in walk order, while tiles of different lanes within a window may go out of walk order.
When no tile in the window has a free slot, the pick waits.

The window is reloaded only when it is empty, with the next group of the line that has work, so no tile of a later group or a later line passes a tile of the window.
The next group is found from registers, and the loop is the window ANDed with the free bit of each position's lane, an 8-bit find-first and the window update.
``lane_free`` is formed from the free register and the completion in the pin register, not from the search for the lowest free slot, to keep that loop short.

A staged line is taken into the pick in the cycle in which the last tile of the current line goes, or at once if the pick is idle, so consecutive lines are dispatched without a gap.
``line_passed`` pulses with the last tile of a line to go, which need not be the last work tile in walk order.
The tile address is the line's tile number plus the tile index, shifted left by one for RGBA16F.

Completions and the rewrite
---------------------------

The completion bookkeeping holds, for each of the 64 lane slots, the line slot of its tile, the tile index and the tile class.
The line slot is written when the slot is allocated, and the index and class one cycle later.

A completion with status 0 releases its slot while it is held in the pin register, and the slot is offered to the pick in that same cycle.
The dispatch bus can carry the slot again from the next edge, so a slot is busy for two edges beyond its tile's time in the lane, one for the pin register and one for the dispatch bus register.
A completion with status 1 or 2 keeps the slot allocated and marks it for a restore.
The restore engine takes one marked slot at a time.
It reads the half of the line that holds the tile, writes it back in the next cycle with the tile's original code, and then frees the slot.
If the write loses the line buffer to a read beat, the half is read again.

A line waits once its last tile has been picked.
A released slot, freed directly or after its restore, marks its line for a check.
Each cycle one waiting and marked line is checked against all 64 lane slots, the compare in one cycle and the decision in the next, and it is ready for the rewrite when no allocated slot names it.
Slots that wait for a restore are still allocated, so a line's rewrite cannot start before its restores are done.
No tile of a line can be allocated after the line starts waiting, so a check that passes stays valid.

The rewrite engine takes the lowest ready line, drives its address on AW, and reads the two halves from the line buffer into the W data register.
W is offered at the earliest in the third cycle after the cycle of the AW handshake, and beat 1 in the fourth cycle after the handshake of beat 0.
The ready inputs only hold their valid and set a registered handshake bit, and the beat state moves on from that bit, so each of them passes at most two gates.
Up to 16 rewrites may wait for their responses, which return in order.
A write error response raises ``oerr_valid[1]``.

Line buffer arbitration
-----------------------

Each macro has its own arbiter with fixed priority.
A read of the line buffer returns its data in the next cycle, and the macro keeps that data on its output until its next access.

.. list-table::
   :header-rows: 1

   * - Priority
     - Request
     - Note
   * - 1
     - Read beat write
     - Never waits, because ``axi_rready`` is always high.
   * - 2
     - Restore write
     - Must follow its read in the next cycle, or the half is read again.
   * - 3
     - Zero write of the line stage
     - Must follow its read in the next cycle, or the half is read again.
   * - 4
     - Restore read
     -
   * - 5
     - Rewrite read
     - The data is taken into the W register while the macro keeps it, or read again.
   * - 6
     - Line stage read
     -

Every other requester has a bounded demand, so the stage read, the lowest priority, is always served.

Line requests and idle
----------------------

``lreq_ready`` is high when the slots not yet taken by requests, less the one request that may be in the pin register, leave room for two more, and the request queue can take two more as well.
``order_idle`` is high when no request is in the pin register, no line slot is held and every lane slot is free.

Errors
------

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
     - Address
     - Raised
   * - 0
     - Metadata read error
     - Metadata line
     - With the line's ``line_passed``
   * - 1
     - Metadata rewrite error
     - Metadata line
     - Three cycles after the write response
   * - 2
     - Reserved code or too many sectors in a valid tile
     - Tile
     - While the line is in the line stage, before its ``line_passed``

When bits 1 and 2 are set in one cycle, ``oerr_addr`` holds the line address of bit 1, and the tile address of bit 2 is not reported.
Bits 0 and 2 are never set together.

Assertions
----------

The RTL asserts that at most one tile is allocated in a cycle, that no tile is allocated to a slot that is neither free nor released in that cycle, that no completion releases a slot that is free or awaits a restore, that the dispatch bus is one-hot, and that the read and write responses have ID 0 and match outstanding transfers.
Synthesis reads the RTL with assertions ignored.

Verification
------------

The unit testbench ``tests/unit/order/fce_order_tb.sv`` drives the partition alone.
A metadata memory answers reads and writes with random ready, latency and error responses, and four lane models take dispatched tiles into their slots and release them after random delays, some with status 1 or 2.
The testbench checks that every work tile of a line is dispatched exactly once, to the lane of its address bits 10 and 9 and to a free slot, with its code, and that no tile is dispatched while an earlier work tile of the same line and lane is still waiting.
It checks that a line is rewritten only after all of its dispatched tiles have completed, with completed tiles at 0x0 and failed ones at their original code, that lines without work or with a read error are never rewritten, and that reads go out in request order.
It also checks every error report, with its address where it is the lowest-numbered report of its cycle, the order of ``line_passed``, ``order_idle``, W never ahead of AW, and the reset values.
In the throughput cases the lanes release tiles within three cycles and the read round trip is up to 120 cycles, and the testbench requires a dispatch in every cycle from the first tile to the last, across line boundaries as well.

``tests/unit/order/run.sh`` builds the testbench with Verilator and runs ten cases over three seeds, ending with a line ``N passed, N failed``.
``tests/unit/order/mutants.sh`` runs one seed of the same cases on eight copies of the RTL with a known fault each (restore skipped, work codes not cleared, rewrite before release, full lane not checked, tiles of one lane out of walk order, wrong dispatch code, W ahead of AW, dropped line not passed), and counts a copy as passed when the testbench fails on it.
``tests/unit/order/synth.tcl`` synthesizes the partition with Yosys in the ORFS mapping, and ``tests/unit/order/sta.tcl`` times the netlist with OpenSTA against ``constraints/fce_order.sdc``.

Top level
=========

The top level ``fce_top`` holds the register block in the ``pclk`` domain and, in the ``clk`` domain, the start handshake, the sequencer, the in-flight table with the color-backend port and the status collection.
It instantiates the order partition and the four lanes, feeds them the raw ``rst_n``, and has one reset synchronizer of its own for each clock (``u_reset_sync`` and ``u_preset_sync``).
Chains 10 and 11 of the scan port are the top's own and are tied low in the RTL, because the flow stitches them after placement.
Chains 0 to 9 run through the partitions. Each starts on a register of the top, ``scan_head[i]``, which loads ``scan_in[i]`` in every mode and drives the partition's ``scan_in``, so that the wire from the west scan pins to an east lane is a register-to-register path; the flow gives its scan input the net of its data input and keeps it off the top's own chains.
The flow places the ten heads at the centroid of the top's ``clk`` registers, where the tree's leaves lie near its mean arrival: left where global placement puts them, beside the west scan pins and the ``clk`` port, some sat on a leaf of their own across the die from the tree's root, after the mean by more than sign-off allows registers on port paths (5% of the period).
Each partition chain ends on one of the top's own ``clk`` flip-flops beside the west pins, which the flow takes off chain 10 and links to ``scan_out[i]``.
The handshake's state register keeps its binary code in synthesis (``fsm_encoding = "none"``), so that its registers and the ``ack`` and ``active`` registers beside it keep their partners in the RTL.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``fce_top_registers``
     - ``pclk``
     - APB completer, configuration, ``STATUS``, ``IRQ_ENABLE``, ``ERROR_ADDR``, ``PROGRESS``, the ``pclk`` side of the handshake and the synchronizers into ``pclk``
   * - ``fce_top_handshake``
     - ``clk``
     - The ``clk`` side of the handshake, the copy of ``FORMAT`` and the clear color
   * - ``fce_top_sequencer``
     - ``clk``
     - Line requests and the decision that the walk has ended
   * - ``fce_top_table``
     - ``clk``
     - In-flight table, ``cb_`` port registers, ``cb_stall`` and the address read for tile errors
   * - ``fce_top_status``
     - ``clk``
     - Error reports with their first addresses, and the line count
   * - ``fce_top_clock_gate``
     - either
     - ICGx1 wrapper, with ``scan_en`` on the cell's SE pin

Every register group that loads on an enable sits behind a clock gate instead of a hold multiplexer.
There is one gate per table entry, one per writable register word and one for each other group, 83 in all, and the gates on the table entries alone remove about 13,000 cells.

Register block
--------------

``apb_pready`` is a register that is cleared by the ``pclk`` reset and is high in every cycle after it, so every access completes in its access phase.
The port budget gives 5 ns of ``pclk`` outside the engine to both inputs and outputs, which leaves no time for a path from ``apb_paddr`` to ``apb_prdata``.
The address is therefore decoded in the setup phase, and ``apb_prdata`` and ``apb_pslverr`` are registers loaded at the edge that ends it.
A read returns the register's value at that edge.
A write takes effect at the edge that ends its access phase, and only when the registered ``apb_pslverr`` is low.
The refusal cannot become wrong between the two edges, because ``BUSY`` is set and ``FORMAT`` written only through the port itself, and a ``BUSY`` that clears in between leaves a refused write refused.
The strobed bytes are merged with the register's current contents, so a byte with its strobe low keeps its value.
Bits that a register does not hold read 0 and are ignored on writes.
``PROGRESS`` reads the 25-bit line count in bits 24 to 0, enough for 65,535 rows of 512 lines.

A write of ``STATUS`` clears the bits 7 to 1 that are set in the written data when ``apb_pstrb[0]`` is high.
A bit that is set by the ``clk`` side in the same cycle stays set.
``irq`` is the registered OR of ``STATUS`` bits 7 to 1 and ``IRQ_ENABLE``, one ``pclk`` cycle after the bit.

Start handshake
---------------

The start crosses with a four-phase handshake on four single-bit synchronizers and one qualified bit.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``req``
     - ``pclk`` to ``clk``
     - A taken start waits for its walk. High until the walk's end is reported.
   * - ``seen``
     - ``pclk`` to ``clk``
     - The ``pclk`` side has recorded the end reported by ``ack``.
   * - ``ack``
     - ``clk`` to ``pclk``
     - A walk has ended, or a request was refused by a reset, with ``result`` valid.
   * - ``result``
     - ``clk`` to ``pclk``
     - 0 for ``DONE``, 1 for ``ABORTED``. Settled one ``clk`` cycle before ``ack`` rises and read by the ``pclk`` side only while the synchronized ``ack`` is high.
   * - ``active``
     - ``clk`` to ``pclk``
     - The ``clk`` side owns a walk or its report, from one edge after its configuration copy until ``ack`` falls. An abort out of ``CHECK`` copies nothing and leaves ``active`` low.

In normal operation ``START`` sets ``BUSY`` and raises ``req`` at the same ``pclk`` edge, so that a reset of the ``clk`` domain that follows the start finds ``req`` already high.
The ``clk`` side, idle and armed, sees ``req`` through its synchronizer, copies the configuration, clears its line count and starts the sequencer.
At the walk's end it settles ``result`` to 0 and raises ``ack`` one edge later.
The ``pclk`` side sees ``ack``, sets ``DONE``, clears ``BUSY``, drops ``req`` and raises ``seen``, all at one edge.
The ``clk`` side sees ``seen`` and drops ``ack`` and ``active``.
The ``pclk`` side sees ``ack`` low and drops ``seen``, and the ``clk`` side returns to idle once it sees ``seen`` low.
Waiting for ``seen`` to fall keeps a stale high ``req`` in its synchronizer from starting a second walk.

The configuration copy is a qualified crossing.
The ``pclk`` side cannot change a configuration register while ``BUSY`` is set, and the copy is taken within four ``clk`` cycles of ``req`` rising, well inside one ``pclk`` period, so no register of the copy can change during it, even under a ``pclk`` reset.

.. list-table:: ``clk`` side states
   :header-rows: 1

   * - State
     - Action
     - Next
   * - ``CHECK``
     - Held in reset. For the first three cycles out of reset, watches the synchronized ``req``, which is valid because its synchronizer has no reset. A ``req`` seen high here belongs to a walk that the reset cut, or to a start written during the reset, and is reported as aborted. Three cycles cover a ``req`` that rose late in a short reset pulse and was still in the synchronizer at the release.
     - ``FINISH`` with ``result`` 1 if ``req`` is high, else ``IDLE``
   * - ``IDLE``
     - Armed. On ``req``, copies ``FORMAT``, the clear color and the walk geometry and clears the line count.
     - ``LOAD`` on ``req``
   * - ``LOAD``
     - Forms the first line request.
     - ``WALK``, with ``active`` rising
   * - ``WALK``
     - Sends line requests until the walk's end, then waits until every error of the walk has been reported.
     - ``FINISH`` with ``result`` 0
   * - ``FINISH``
     - ``result`` settles.
     - ``ACK``
   * - ``ACK``
     - ``ack`` high.
     - ``RELEASE`` on ``seen``, dropping ``ack`` and ``active``
   * - ``RELEASE``
     - Waits for ``seen`` to fall.
     - ``IDLE``

The ``pclk`` side takes an ``ack`` that arrives while ``req`` is high as the answer to its own request.
An ``ack`` that arrives while ``req`` and ``seen`` are both low belongs to a walk that a ``pclk`` reset has orphaned.
Its ``DONE`` or ``ABORTED`` is recorded and ``seen`` raised as usual, but ``BUSY`` is left alone, because it may already belong to a newer start.
``req`` rises only while ``seen``, the synchronized ``ack`` and the synchronized ``active`` are all low, so a start taken during an orphaned walk waits for that walk's report to complete.

.. list-table:: Reset cases
   :header-rows: 1

   * - Case
     - Mechanism
   * - ``rst_n`` low during a walk
     - The ``clk`` side returns to ``CHECK`` and the partitions to reset. ``req`` is still high, so the ``clk`` side reports ``ABORTED`` from ``CHECK``, without a walk. The ``pclk`` registers are untouched, and ``PROGRESS`` keeps the count reached.
   * - ``rst_n`` low after ``START`` and before the ``clk`` side accepted it, or just after it accepted it, for a start that does not wait behind a walk orphaned by ``presetn``
     - The same. A request that is high when the ``clk`` side leaves reset is never walked.
   * - ``rst_n`` low while ``ack`` is high
     - ``ack`` falls with the reset, and ``req`` is still high unless the ``pclk`` side has already seen ``ack``, so the walk is reported as ``ABORTED``. If the ``pclk`` side saw ``ack`` just before the reset, it records ``DONE``, and may record ``ABORTED`` as well when the second report follows.
   * - ``rst_n`` low while idle
     - ``req`` is low when the ``clk`` side leaves reset, so it arms without a report.
   * - ``presetn`` low during a walk
     - ``req``, ``seen``, ``BUSY`` and every register return to 0, and the walk runs on. Its ``ack`` is taken as orphaned and sets ``DONE`` (or ``ABORTED``). Its errors reported after the reset are held hidden until then and appear with it. A start taken in the meantime sets ``BUSY`` at once and raises ``req`` only after ``seen``, ``ack`` and ``active`` are all low. If ``rst_n`` cuts the orphaned walk, ``active`` falls at once, and a short reset ends before ``req`` rises, so the start is walked, while a long reset still sees ``req`` and reports ``ABORTED``.
   * - ``presetn`` low while ``ack`` is high
     - The report is taken again as orphaned once the ``pclk`` side leaves reset, so ``DONE`` or ``ABORTED`` reappears after the reset.
   * - ``presetn`` low while idle
     - The registers return to 0 and nothing crosses.

A reset of either domain therefore never creates a walk.
At power-on, ``req`` holds an unknown value until the first ``pclk`` edge of the ``pclk`` reset.
If ``rst_n`` is released before that edge has passed through the ``req`` synchronizer, the ``clk`` side can report an ``ABORTED`` that belongs to no start, so ``rst_n`` should rise no earlier than one ``pclk`` period plus three ``clk`` periods after ``presetn`` falls.

Sequencer
---------

The sequencer walks rows y and, within a row, lines l, with ``L = ceil(width / 128)`` lines per row.
It keeps running addresses, so no multiplier is needed.
The metadata address advances by one line per request, because the lines of one row follow those of the row before.
The tile address of line 0 of a row is kept as the row address, which advances by ``SURFACE_PITCH`` at each row.
Within a row the line's tile address advances by 128 tiles, 32 KiB for RGBA8 and R32 and 64 KiB for RGBA16F.
The remaining width of the row gives ``lreq_count``, 128 while more than 128 tiles remain and the rest for the last line.
Bit 8 of the running tile address keeps the carry of an unaligned RGBA16F base or pitch, and is forced to 0 only in the ``lreq_tile_addr`` register.

No add spans more than 24 bits.
The metadata and line increments are cut into 16-bit segments, each of which takes its carry from registered flags that mark the lower segments as all ones.
The upper half of the row address takes a precomputed increment, selected by the carry out of the pitch add into bit 32.
The flags trail their registers by one cycle.
This is safe because the position registers change only at the configuration copy and in the cycle after a transfer, and neither is ever directly followed by a cycle that steps.
The line count of the status block is cut the same way into two halves, with the flag computed from the next value, because lines can pass in consecutive cycles.

A request is offered with ``lreq_valid`` from a register and taken in a cycle in which ``lreq_ready`` is high.
The transfer drops ``lreq_valid``, the next cycle forms the next request, and ``lreq_valid`` rises again at the end of that cycle, so the sequencer offers at most one line every two cycles, the rate of two-beat metadata reads.
Only ``lreq_valid`` and the transfer register depend on ``lreq_ready`` in the cycle in which it arrives.

The walk ends in the first cycle in which every request has been taken, the registered ``order_idle`` is high, and the last transfer is at least three edges old.
``order_idle`` falls only from the second cycle after a transfer, and the top registers it once more, so the registered value is first trustworthy in the third cycle after the last transfer.
A surface of width or height zero sends no request and ends in its first ``WALK`` cycle.
In the order partition every ``done`` and ``oerr_valid`` event of a walk comes before ``order_idle`` rises, and the handshake then waits for the walk's last error report, as Errors and status describes.

In-flight table
---------------

The table has ``TABLE_DEPTH`` entries indexed ``{lane, slot}``.
An entry holds the tile address bits 63 to 8, a valid bit and a waiting bit.
Bit 8 of an RGBA16F tile address is always 0, so bit 8 of the ``cb_`` address is forced to 0 for RGBA16F instead of being masked in every comparator.

The dispatch bus is captured directly in a register at the allocation edge, at which the lane takes it too.
The entry is written from that register one edge later, through its own clock gate.
A completion clears the entry's valid and waiting bits at the release edge, directly from the lane's ``done_valid`` and ``done_slot``, at the edge at which the order partition takes it.
The only logic between a partition and the table is therefore the 4-to-16 release decode, and every compare runs between registers of the top.

A transfer at edge *t* is captured in the port registers at *t*.
In the cycle that ends at *t* + 1 they are compared with every valid entry and with the captured dispatch bus, which holds the tile allocated at *t*.
A hit sets the entry's waiting bit at *t* + 1, unless the entry is released at that edge, and ``cb_stall`` is loaded at *t* + 2 with the OR of the waiting bits.
The tile allocated at *t* + 1 reaches the capture register only at *t* + 1, so the transfer is also moved to a second register at *t* + 1 and compared with the captured bus in the cycle that ends at *t* + 2.
Such a late hit sets the entry's waiting bit at *t* + 2 and feeds ``cb_stall`` at *t* + 2 directly.

.. list-table::
   :header-rows: 1

   * - Tile
     - Where the compare finds it
     - Result
   * - Allocated at *t* - 1 or earlier, released at *t* + 2 or later
     - Valid entry, cycle ending at *t* + 1
     - Hit
   * - Allocated at *t*
     - Captured dispatch bus, cycle ending at *t* + 1
     - Hit
   * - Allocated at *t* + 1
     - Captured dispatch bus, cycle ending at *t* + 2
     - Hit
   * - Allocated at *t* + 2 or later
     - Not present
     - No hit
   * - Released at *t* + 1 or earlier
     - Entry cleared at or before the edge that would set its waiting bit
     - No hit

``cb_stall`` therefore rises at *t* + 2 after any hit, and falls at the edge after the release of the last waiting entry.
A tile released at *t* + 2 raises it at *t* + 2 for one cycle.
The behaviour at the port is the interface's in every case.
The 64 entry compares start from the port registers and end at the waiting bits, and the OR that loads ``cb_stall`` starts from the waiting bits, so neither shares a cycle with the other.
The cost over a compare against the dispatch bus itself is 121 register bits, 57 in the second port stage and 64 in the bus capture, and one more 56-bit comparator, and it removes a 56-bit compare from the half period that a partition's output leaves to the top.

``cb_stall`` is set by the reset and held one edge beyond it by a second register, so that it falls at the fourth ``clk`` edge after ``rst_n`` rises.
That is two edges after the synchronized reset releases at the second edge.
An assertion checks that at most one ``disp_valid`` bit is high in any cycle.

Errors and status
-----------------

Each lane's completion status is registered at the release edge, and the order partition's error events at the edge at which they arrive.
In the next cycle, status 1 and 2 are ``TILE_READ_ERROR`` and ``TILE_WRITE_ERROR`` events, and ``oerr_valid`` bits 0 to 2 are ``META_READ_ERROR``, ``META_WRITE_ERROR`` and ``CODE_ERROR`` events.
Events collect in five pending bits.
The first event after the pending bits were clear also leaves its address in ``order_address``, which then holds until the pending bits are offered.
The address is the tile address of the first failing lane, read from its entry through a one-hot select, or else ``oerr_addr``, which the register took one edge before.
The entry still holds the address in that cycle, because a freed slot is allocated again at the second edge after its release at the earliest and its entry is written one edge after that.

Errors cross in reports, each a four-phase handshake of the five flags (``error_flags``) with ``flags_taken``.
When the flags are clear and the synchronized ``flags_taken`` is low, one edge moves the pending bits to the flags and ``order_address`` to ``error_address``.
An order event with no lane event in that cycle would need ``order_address`` at the same edge, so the offer waits for a cycle without one.
The ``pclk`` side takes a report one cycle after it first sees a flag, because flags that rose together can leave their synchronizers a cycle apart.
The take sets the reported ``STATUS`` bits, even against a clear written in the same cycle, loads ``ERROR_ADDR`` from ``error_address`` if bits 7 to 3 are clear after that clear, and raises ``flags_taken``.
The ``clk`` side clears the flags on seeing ``flags_taken``, which falls once the synchronized flags are all low.
Events that arrive while a report crosses wait for the next one, so no error is lost or reported twice, and ``ERROR_ADDR`` names the first error reported since software last cleared bits 7 to 3.
``error_address`` changes only at an offer, at least two ``pclk`` periods before the take, and holds until ``flags_taken`` has returned, so it is a qualified crossing.
The walk leaves ``WALK`` only when no event, pending bit or flag is left, so its error bits are set before ``DONE``.

A ``clk`` reset clears the pending bits and the flags, so errors that have not been taken are lost with the aborted walk.
After a ``pclk`` reset, reports taken while ``req`` is low belong to the orphaned walk.
They set ``hidden``, under which bits 7 to 3 and ``ERROR_ADDR`` read 0 and ignore clears, until the walk's ``DONE`` or ``ABORTED`` is recorded and they appear with it.
If ``rst_n`` then cuts that walk, no ``ack`` comes, and ``hidden`` clears once the synchronized ``active`` falls, so that the errors appear then and the next walk's errors are not hidden.
Its error bits are therefore those reported after the reset, with ``ERROR_ADDR`` the first of them, because the reset has cleared ``STATUS`` like every other register.
A report that was being taken when the reset came is taken again after it.

The ``clk`` side counts ``line_passed`` in a 25-bit counter that is cleared at the configuration copy and has no reset, so a ``clk`` reset keeps the count of the aborted walk.
The counter crosses in Gray code through a 25-bit synchronizer and is decoded in the ``pclk`` domain.
A taken ``START`` clears ``PROGRESS`` in the ``pclk`` domain.
``PROGRESS`` then loads the decoded value while the synchronized ``active`` is high and the walk is the current one, which holds while ``req`` is high, or while ``BUSY`` is low after a ``pclk`` reset has orphaned the walk.
A start that waits behind an orphaned walk therefore reads 0 until its own walk has begun.
``active`` rises one edge after the count is cleared, so the clear, which changes many bits at once, is never sampled.
``req`` falls when the walk's end is recorded, after the last line has been counted, so ``PROGRESS`` keeps the final count until the next ``START``.
A start that is answered with ``ABORTED`` and no walk reads 0, and one whose walk was cut by ``rst_n`` keeps the lines that it passed.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - Kind
     - Requirement
   * - ``req``, ``seen``, ``ack``, ``active``, the five error flags, ``flags_taken``
     - Two-flop synchronizer (``fce_sync``) from a register
     - None beyond the usual synchronizer placement
   * - Line count
     - Gray code through ``fce_sync``, changing by at most one per ``clk`` cycle
     - Skew across the 25 bits below one ``clk`` period, for example a datapath-only maximum delay of 0.943 ns
   * - ``result``
     - Qualified by ``ack``
     - Datapath-only maximum delay of one ``pclk`` period
   * - Configuration
     - Qualified by ``req``, stable while ``BUSY`` is set
     - Datapath-only maximum delay of one ``pclk`` period
   * - First error address
     - Qualified by the error flags, held until ``flags_taken`` has returned
     - Datapath-only maximum delay of one ``pclk`` period

The top's constraints bound every path between the two clocks to one ``clk`` period, which meets each of these requirements.

Unit tests and estimates
------------------------

``tests/unit/top/run.sh`` lints the whole RTL from ``fce_top`` with ``-Wall`` and the partitions' own waivers, then runs four Verilator benches.

.. list-table::
   :header-rows: 1

   * - Bench
     - Checks
   * - ``table``
     - ``cb_stall`` at every edge of the interface's cases: hit on an older tile, on tiles allocated at *t* - 1, *t* and *t* + 1 and held until their release, none at *t* + 2, release at *t* + 1 and *t* + 2, two held tiles, valid without ready, bit 8 for RGBA8 and RGBA16F, the release at the fourth edge after ``rst_n``, and the error-address read with lane priority
   * - ``table_bad_dispatch``
     - Two dispatch valid bits in one cycle, which must fire the assertion
   * - ``top``
     - Register access and refusals, walks of three formats against the request formulas of :doc:`formats`, empty surfaces, errors from every lane and the order partition in one cycle, each reset case of the handshake, and a walk end that waits for ``order_idle``, with behavioural order and lane models
   * - ``integration``
     - Walks with the committed order partition, a metadata memory and lane models, the rewritten codes, ``cb_stall`` on aimed transfers, and a metadata read error with lane write errors

The ``table`` and ``top`` benches were each seen to fail on edited copies of the RTL with one of these faults: the stall released one edge early after reset, no early or no late compare against the captured dispatch bus, a late hit that sets no waiting bit, a waiting bit that survives its release, bit 8 compared for RGBA16F, ``req`` raised without regard to ``active``, no abort out of ``CHECK``, no settle guard on the walk end, lane priority reversed, refused writes taking effect, and the first error address overwritten by later errors.
The benches use behavioural models of DFFASRHQNx1 and ICGx1, because under Verilator the kit's model of DFFASRHQNx1 lets ``fce_reset_sync`` release one edge early.

``tests/unit/top/synth.tcl`` maps the top's own logic with the platform's ABC script and no adder map, the partitions being black boxes cut from their port lists, and ``tests/unit/top/sta.tcl`` times it under ``constraints/fce_top.sdc``, with each partition pin at half the ``clk`` period.
``FCE_VT`` selects LVT, the flow's first threshold voltage, or RVT.
The figures below have no placement, wires or clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - LVT
     - RVT
   * - Cells, partitions excluded
     - 16,273
     - 16,278
   * - Buffers and ties among them
     - 1,252
     - 1,257
   * - Flip-flops and clock gates
     - 4,953 and 83
     - 4,953 and 83
   * - Worst ``clk`` setup slack among the top's flip-flops
     - +253.6 ps, ``done`` to a valid bit
     - +103.6 ps, line address increment
   * - Port registers through the compare to the waiting bits and ``cb_stall``
     - +411.9 ps
     - +231.6 ps
   * - Partition outputs to the top's flip-flops
     - +253.6 ps
     - +199.5 ps

The only hold failures are the ``cb_`` inputs with their zero minimum input delay, left to the flow's hold repair.

Limitations
-----------

The interface puts the fall of ``cb_stall`` after a reset two edges after the synchronized reset releases.
The top reads this as the fourth edge after ``rst_n`` rises, one edge later than its other registers leave reset.

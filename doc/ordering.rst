Ordering models
===============

Two ordering rules of the engine are model-checked in Murphi with the Rumur model checker.
The first orders a color-backend write after the engine's write-back of every tile that its address hits, through the in-flight table and ``cb_stall``.
The second rewrites a metadata line only after every tile of it that was dispatched has been released.
Both rules are defined in :doc:`interface`, sections "In-flight tiles and the color backend" and "Metadata line against its tiles".

Two models check them at two levels.
``murphi/messages.m`` has every actor that takes part in a walk of one metadata line and the messages between them, one clock edge per step.
``murphi/pipeline.m`` has the in-flight table of two lanes register by register, with the ``cb_`` port register, the dispatch bus, the completion registers and the free slots of the order partition, one clock edge per firing of its rule ``clock``.
Their tile pick and slot reuse follow :doc:`order`, sections "Tile pick" and "Completions and the rewrite", as changed by commit 3517021, with the omissions given under each model's Left out.

Running the models
------------------

``make -C murphi tools`` installs Rumur from the Debian archive when it is missing.
``make -C murphi -j2 all`` runs every line of ``murphi/runs.tsv`` and ends with a tally line (``murphi: 44 passed, 0 failed``), and it exits non-zero when any line fails.
A line names a run, the model, the expected outcome, options for Rumur and a sed edit of the model.
A variant is the model with a few lines edited by that sed script, so the variants cannot drift from the model.

Every run is translated with ``rumur --threads 1``, compiled with ``cc -O2 -mcx16`` and run under a time limit of 600 s (``MURPHI_TIME_LIMIT``), so ``-j2`` keeps to two cores.
Each run leaves the edited model, the verifier and its log ``NAME.log``, with any counterexample trace, in ``build/murphi``.

.. list-table::
   :header-rows: 1

   * - Expected outcome
     - A run passes when
   * - ``pass``
     - The verifier exits 0, its log says "No error found." and gives a state count above zero.
   * - a message
     - The verifier exits 1, its log reports an error count, and the first error reported contains the message.

A run fails on anything else: a missing tool, a sed edit that leaves the model unchanged, a model that Rumur cannot translate, a compile error, a time-out, a verifier crash, or a log with no state count or verdict.
An unreached ``cover`` is an error in Rumur, so each cover is also a check that its case occurs.
The checker was seen to fail on each of these bad inputs: a passing model expected to fail, a failing model expected to pass, an edit that changes nothing, the wrong expected message, a syntax error and a time limit of 3 s on the pipeline model.

Messages model
--------------

Contents
~~~~~~~~

The model walks one metadata line of three tiles in two lanes of one slot each, while the color backend makes one write to one of the three tiles.
Tiles 0 and 1 fall in lane 0 and tile 2 in lane 1, as in an RGBA8 line that starts at tile 0, so tile 2 can go ahead of tile 1 while tile 0 holds lane 0.
Each step is one clock edge, and it ends with the rule ``edge``.
Within a step each actor acts at most once (the L2 slice once for each slot), and the actions of one step are simultaneous.
A message is sent into a one-place channel and can be taken no earlier than the next edge, so every hop takes at least one cycle and any number more.
The in-flight table, ``cb_stall`` and the outstanding count of the line are registers that ``edge`` updates from the allocations, releases and transfer of the step.
When the walk has ended and the engine is quiet, ``next walk`` checks the final memory and starts over, so the state graph has no end state.

.. list-table::
   :header-rows: 1

   * - Actor
     - Contents
     - Acts by
   * - Order partition
     - Line state, the four-bit codes of the three tiles and whether each was restored, the window of work tiles not yet dispatched, dispatched and outstanding counts, the tile of each slot and the slots that wait for a restore
     - Sending the line read, taking the line, allocating the first window tile whose lane has a free slot (one per edge), closing the line or sending its rewrite, taking the rewrite response, and in its restore engine restoring the code of one failed tile per edge
   * - Metadata memory
     - None
     - Answering the line read with any codes (expanded, cleared or compressed for each tile) and either response, answering the rewrite
   * - In-flight table
     - An entry per slot with valid, tile and waiting bits, the ``cb_`` port register, ``cb_stall``
     - At every edge, the compare of the port register against the entries valid after the edge, including the one allocated at it and without the one released at it
   * - Lane slot
     - Free, taken, reading, decoded, writing, answered, and whether the tile failed
     - Reading a compressed tile, taking the read data, writing the tile, taking the write response, releasing the slot with its status
   * - L2 slice
     - The data of each tile: original, engine write-back, backend write, or garbage
     - Serving a read with the current data, serving a write, with either response
   * - Color backend
     - Idle, queued or committed, the tile, age since the transfer, held bit
     - Transferring the write address, and committing the write no earlier than the third edge after the transfer, in a cycle in which ``cb_stall`` is low and the write is not held back

A lane that reads anything but the original compressed data decodes garbage and writes it back.
A read error releases the tile without a write, and a read or write error releases it as failed.
The in-flight table lets go of every released tile at the edge of its release.
The order partition frees the slot of a completed tile at that edge, but keeps the slot of a failed tile allocated until the restore engine has put the tile's code back, and only then counts the tile as released.
The line is taken with its expanded tiles left out of the window, and a line without work tiles goes straight to the close, which drops it without a rewrite.
A channel that a message reaches in a state that does not expect it, and a message sent on a busy channel, are errors.

Rules checked
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Meaning
   * - backend write committed ahead of the engine's write-back
     - assertion at the commit
     - A backend write whose lead (edges from its transfer to its tile's allocation) is at most ``ORDER_LEAD`` = 1 never commits while its tile is allocated and not released.
   * - backend data lost to the engine's write-back
     - assertion at the end of the walk
     - After such a write, the tile's final data is the backend's.
   * - engine reads a tile after it began writing it
     - assertion in the L2 slice
     -
   * - tile written twice
     - assertion in the lane
     -
   * - tile allocated twice
     - assertion in the pick
     -
   * - tile dispatched ahead of an earlier tile of its lane
     - assertion in the pick
     - Tiles of one lane are dispatched in walk order.
   * - line closed before all its work tiles were dispatched
     - assertion at the close
     - The line is passed only with the dispatch that empties its window.
   * - metadata line rewritten before all its tiles were released
     - assertion at the rewrite
     - Every tile that was dispatched was released at an earlier edge.
   * - metadata line rewritten with a wrong tile code
     - assertion at the rewrite
     - Every failed tile has its code restored, and no completed tile has.
   * - table tracks the lane, waiting bit only on a valid entry, outstanding count, hold-back never outlasts the stall
     - invariants
     - Consistency of the table and the count with the lanes, and of the held bit with ``cb_stall``.
   * - walk can end, stall can fall
     - liveness
     - From every state, a state can be reached in which the walk has ended, and one in which ``cb_stall`` is low.
   * - deadlock
     - Rumur's stuttering check
     - No state in which nothing but the clock can happen and the clock changes nothing.

A write with a lead of 2 or more is not ordered, and the variant ``messages_lead2`` shows it.

Left out
~~~~~~~~

The model has one line, two lanes of one slot each and one backend write per walk, and no reset.
A transfer is one message, so beats, the W channel and burst lengths are absent.
A tile's code in the line buffer is reduced to cleared or restored, and the two failure statuses are one.
The dispatch bus register and the cycle-accurate table pipeline are left to the pipeline model, so here the table compares at the edge after the transfer against the entries valid after that edge.
The order partition acts once per edge, which serializes taking the line, the pick and the rewrite of one line (they are sequential for one line in any case), and its restore engine acts on its own.
The window holds the whole line, so the reload of the window with the next group of eight is not modelled, nor a line that follows while tiles of the last one still wait.
A slot is free for the pick from the edge after its release, and the lane and the table take the next tile at the edge of its allocation.
In the RTL the completion passes the lane's completion register, the pin register of the order partition and the dispatch bus first, so this model reuses a slot sooner, and since the pick may wait any number of edges, the RTL's timing is among its behaviours.
A second slot in a lane would only let one lane hold two tiles at once, which the pipeline model covers.
The pass of a tile by a later one of another lane needs only one slot per lane, and the cover below shows that it occurs.

Pipeline model
--------------

Contents
~~~~~~~~

The model has two lanes, lane 0 with two slots and lane 1 with one, which gives three in-flight entries, tile addresses from a set of two, and a write queue that holds two backend writes.
Each firing of the rule ``clock`` is one edge, and its parameters are the inputs of the cycle before it.
The lanes' inputs of the same cycle are chosen just before by the rule ``lanes``, which keeps the number of rule instances low, so a trace shows both rules for every edge.

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded at edge *e* with
   * - ``cb_`` port register
     - The transfer of the cycle ending at *e* (valid, address, and the queue place that the write took).
   * - Dispatch bus
     - The tile that the pick allocates to the lowest free slot of the lane it chooses, from the free mask of the cycle. The lane and the table take it at *e* + 1.
   * - Pin register of the order partition
     - The completion registers of the lanes.
   * - Free bits of the order partition
     - The free bits and the slot of the completion in the pin register, less the slot allocated in the cycle ending at *e*. The free mask of a cycle is the same OR, so a slot released at an edge can be allocated in the next cycle, and the allocation wins over the release.
   * - Entry valid and address
     - Set from the bus taken at *e*, cleared by the completion taken at *e*.
   * - Entry waiting bit
     - Set when the port register matches the entry in the cycle ending at *e*, or matches the bus that writes the entry at *e* (the bypass). Held until the release. Never set on an entry cleared at *e*.
   * - ``cb_stall``
     - OR of the waiting bits as they were before *e*, OR the delayed reset.
   * - Completion register
     - One for each lane, with the slot that the lane reports. The table and the pin register take it at *e* + 1 (the release edge).
   * - Delayed reset
     - High for one edge after a reset, so that ``cb_stall`` falls two edges after the reset is released.

The lane of each slot is idle, busy, ended (the write-back has reached the L2 slice, or the read failed) or reported (on the completion register).
In any cycle one busy slot can end, each lane can report one ended slot, one tile can be allocated, one write can transfer and one write can commit.
The pick takes any lane with a free slot and any address, or nothing, in every cycle, so every order of tiles within and across lanes is included, among them the RTL's first window tile whose lane has a free slot.
A write commits no earlier than the third edge after its transfer, in a cycle in which ``cb_stall`` is low and it is not held back.
A write is held back when ``cb_stall`` rises within three edges of its transfer (the transfer edge and the two after it), until ``cb_stall`` falls.
A reset clears the engine, sets ``cb_stall`` and empties the write queue, since ``rst_n`` also resets the color backend.
A run has at most one reset in mid-run, so that no state can satisfy a liveness property only by way of a reset.

The constant ``LATE_COMPARE`` selects the arrangement of ``rtl/fce_top_table.sv`` instead.
There the port register is followed by a second one, the table captures the bus at the allocation edge and writes the entry one edge later, and the compare runs in the cycle ending at *t* + 2 against the valid entries and the captured bus.
The hits set the waiting bits at *t* + 2 and are also loaded straight into ``cb_stall``, next to the OR of the waiting bits, so that ``cb_stall`` still rises at *t* + 2.

Two observers take their facts from the lanes and never from the table.
The first marks every tile that is in flight after edge *t* + 1 with the address of the transfer at edge *t*, until the tile's release, and from the marks forms the ``cb_stall`` that :doc:`interface` defines.
The second records, for each queued write, the tiles in flight at *t* + 1 whose write-back is still to come.

Rules checked
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Meaning
   * - cb_stall follows its definition
     - invariant
     - ``cb_stall`` is high from edge *t* + 2 after a hitting transfer, so seen in the third cycle, until the edge after the release of the last tile hit, and then falls.
   * - backend write committed ahead of the engine's write-back
     - assertion at the commit
     - No write commits before, or in the same cycle as, the write-back of a tile that was in flight with its address at *t* + 1.
   * - table tracks the lane, waiting bit only on a valid entry, free bit only on an idle slot, hold-back never outlasts the stall
     - invariants
     -
   * - lane: tile dispatched to a busy slot
     - assertion
     -
   * - stall can fall, write queue can drain
     - liveness
     -

Covers show that a hit caught only by the bypass (of the default arrangement), a hit on a tile released at the compare edge, a stall held by two tiles, a miss while the stall is held, a held write, a completion that offers a slot of a full lane and two lanes completing in one cycle all occur.
Deadlock detection is off, because ``lanes`` and ``clock`` can always fire with new inputs and a stuck table shows as a liveness failure instead.

Variants
~~~~~~~~

``pipeline_late`` has the late compare, and it passes.
``pipeline_dual`` lets the pick allocate two tiles in one cycle on two buses and bypasses both, and it passes.
``pipeline_pulse`` drops the waiting bits, so a hit raises ``cb_stall`` for one cycle only.
``pipeline_one_bypass`` allocates two tiles in one cycle and bypasses only the first bus.
``pipeline_no_bypass`` compares against the valid entries only, and ``pipeline_late_no_bypass`` does the same with the late compare.
The last four run with the timing invariant off, so that they fail on the data order itself, and each must fail.

Left out
~~~~~~~~

The lane's AXI traffic is reduced to the end of the write-back and the report, and the metadata line is absent.
Two lanes are modelled, with one or two slots against eight, so at most two completions reach the table in one cycle, where four lanes can release four entries.
A tile address is not tied to a lane, which only adds behaviours.
Every completion has status 0.
A completion with status 1 or 2 releases the table entry just the same and keeps its slot until the restore, which only delays the slot's next allocation, and the pick may wait any number of cycles in any case.
The status and the restore are checked in the messages model instead, because with the status the base run of this model alone took most of the 600 s limit, which left no room for the variants that explore more states.
Addresses compare as two values, so the width of the compare (bits 63 to 8, or 63 to 9 for RGBA16F) is not modelled.
A tile address can be allocated again at once after its release, which a walk never does, and two entries can hold the same address.
This only adds behaviours.

Results
-------

The figures below come from one run of ``make -C murphi -j2 all`` against the RTL of commit 8d3aab9, with one thread per verifier and two verifiers at a time.
State counts are exact and repeat from run to run, and the times are wall time of the verifier alone, without translation and compilation.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome
     - States
     - Rules fired
     - Time
   * - ``messages``
     - no error
     - 1,048,931
     - 2,281,997
     - 50 s
   * - ``pipeline``
     - no error
     - 809,544
     - 2,375,408
     - 108 s
   * - ``pipeline_late``
     - no error
     - 1,255,836
     - 3,723,918
     - 161 s
   * - ``pipeline_dual``
     - no error
     - 860,088
     - 2,795,828
     - 263 s
   * - ``messages_lead2``
     - fails as expected
     - 4,394
     - 7,809
     - 0.1 s
   * - ``pipeline_pulse``
     - fails as expected
     - 130,665
     - 208,815
     - 4.5 s
   * - ``pipeline_one_bypass``
     - fails as expected
     - 58,586
     - 87,669
     - 3.0 s
   * - ``pipeline_no_bypass``
     - fails as expected
     - 23,915
     - 31,525
     - 0.6 s
   * - ``pipeline_late_no_bypass``
     - fails as expected
     - 26,921
     - 35,017
     - 0.8 s

A state is 291 bits in the messages model and 142 bits in the pipeline model, and the state counts of the pipeline model include the states between its rules ``lanes`` and ``clock``.
The longest run is ``pipeline_dual``, at about four and a half minutes.
Neither model found an error in the design as specified.
All 44 lines of the table, with the checks of the checks below, passed in 13.2 minutes on two cores of a shared machine.
The verifiers used 18.6 minutes of processor time, and translation and compilation about 7 minutes more.

Decisions
---------

A step of the messages model is one edge, and an actor's action takes effect at that edge.
Registers read in a step are the values from before the edge, so the order of the actions within a step matters only where two actions touch the same tile data in the L2 slice at one edge, and there every order is explored.

The write queue looks at ``cb_stall`` in the cycle in which it commits, and commits no earlier than the third edge after the transfer, as :doc:`interface` requires.
With that queue the hold-back rule never stops a write that ``cb_stall`` alone would let through, and both models prove it (hold-back never outlasts the stall).
The rule matters only to a queue that samples ``cb_stall`` a cycle early or commits sooner, and the models do not include such a queue.
The queue may also wait any number of cycles longer before it commits, and the two writes of the pipeline model can commit in either order.

A backend commit in the same cycle as the write-back of the tile it hits counts as not ordered.
The L2 slice gives no order between two writes of one cycle, so only a commit in a later cycle is ordered.

A tile's release is at least two edges after its write-back reaches the L2 slice, one for the write response and one for the completion register.
A read error ends a tile without a write, and the tile then needs no order.

A waiting bit is never set on an entry cleared at the same edge, which matches "released at edge *t* + 1 leaves ``cb_stall`` as it is".
``cb_stall`` is the OR of the waiting bits before the edge, so a tile released at *t* + 2 still gives one cycle of stall.

The pick in the pipeline model takes the lowest free slot of its lane, as the RTL does.
The messages model has one slot per lane, so its pick has no choice of slot.

In the pipeline model a slot comes back to the pick in the cycle after its release edge, while the order partition holds the completion in its pin register, which is the RTL's timing.
The table lets go of the entry at the release edge and writes the next tile's entry no earlier than two edges later, or three with the late compare, so the two never meet at one edge.

Counterexamples
---------------

Edges are numbered from the start state, which is edge 0.
A transfer at edge *t* is in the cycle that ends with edge *t*, and a register loaded at edge *e* is seen in the cycle that ends with edge *e* + 1.
Each trace is the shortest that Rumur found, and in each the tile's write-back could come any number of cycles later with the same result.

Backend write two edges before allocation (``messages_lead2``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The variant sets ``ORDER_LEAD`` to 2 and fails, as :doc:`interface` says it must.
It is the case of row 3 in :doc:`design_review`, which is answered by the guarantee's boundary and not by hardware.

.. list-table::
   :header-rows: 1

   * - Edge
     - Events
     - Port register after
     - Entry 1 after
     - ``cb_stall`` after
   * - 0
     - order sends the line read
     -
     -
     - 0
   * - 1
     - line returned (tiles 0 and 1 expanded, tile 2 cleared), backend transfers a write to tile 2
     - tile 2
     -
     - 0
   * - 2
     - order takes the line, port compared with no entry valid (miss)
     -
     -
     - 0
   * - 3
     - tile 2 allocated to slot 1 (lead 2)
     -
     - valid, not waiting
     - 0
   * - 4
     - backend write commits (age 3, ``cb_stall`` low) while tile 2 is in flight
     -
     - valid
     - 0

The error is "backend write committed ahead of the engine's write-back".
With that assertion removed (``messages_data_lost``), the walk goes on.
The lane's write of the clear color reaches tile 2 at edge 5, over the backend's data, and the end of the walk fails with "backend data lost to the engine's write-back".
A compressed tile fails the same way, with the lane decoding the backend's pixels as block records.

The hazard test of the testbench (``test=hazard``) covers this case with its sweep of isolated backend transfers from ten edges before each tile's first access to three after it.
Such a write is outside the guarantee, so the test must not count its commit against the tile, and the system keeps the backend off such tiles by ``PROGRESS``.
The testbench sees a tile's first access at the lane port and not its allocation, which comes at least one cycle earlier.
When the lane makes its first access in the cycle after allocation, a write transferred three edges before the first access is already outside the guarantee.

One-cycle stall (``pipeline_pulse``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without waiting bits, ``cb_stall`` follows each hit for one cycle only.

.. list-table::
   :header-rows: 1

   * - Edge
     - Events
     - Waiting after
     - ``cb_stall`` after
     - Write after
   * - 1
     - transfer to tile A, pick drives tile A to slot 0 on the bus
     -
     - 1 (reset)
     - queued, age 1
   * - 2
     - slot 0 takes tile A, the compare hits through the bypass
     - slot 0
     - 0
     - age 2
   * - 3
     - waiting bit dropped after one cycle
     -
     - 1
     - held, age 3
   * - 4
     -
     -
     - 0
     - hold released
   * - 5
     - write commits while tile A's write-back is only now reaching the L2 slice
     -
     - 0
     -

The error is "backend write committed ahead of the engine's write-back".
With the timing invariant on (``pipeline_timing``), the same break fails one edge earlier, at edge 4, on "cb_stall follows its definition".
The trace is the failing case of row 2 in :doc:`design_review` (a hit in cycle 20, a miss in cycle 21, the stall dropping in cycle 24), shifted by 19 cycles.
The transfer at edge 1 is the hit of cycle 20, and ``cb_stall`` is seen high in cycle 4 (23) only and low again in cycle 5 (24).
The miss is not needed, because a one-cycle stall falls whatever follows the hit.

The hazard test covers this case with its hit followed by misses, which checks that ``cb_stall`` is held until the tile's write response, and with its check that no backend write commits between a tile's first access and its write response.

Two allocations with one bypass (``pipeline_one_bypass``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Events
     - Waiting after
     - ``cb_stall`` after
   * - 1
     - transfer to tile A, pick drives tile B to slot 0 on bus 0 and tile A to slot 1 on bus 1
     -
     - 1 (reset)
   * - 2
     - both slots taken, the compare sees bus 0 only and misses tile A
     -
     - 0
   * - 3
     - tile B's write-back
     -
     - 0 (1 by the definition)
   * - 4
     - write commits while tile A is in flight
     -
     - 0

This is the failing case of row 4 in :doc:`design_review`.
No testbench case applies, because the RTL allocates one tile per cycle on one bus.
The hazard test's sweep point one cycle before a tile's allocation exercises the one bypass that the RTL has.
The passing variant ``pipeline_dual`` shows that two allocations per cycle need a bypass on each bus.

No bypass (``pipeline_no_bypass``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Events
     - Waiting after
     - ``cb_stall`` after
   * - 1
     - transfer to tile A, pick drives tile A to slot 0
     -
     - 1 (reset)
   * - 2
     - slot 0 takes tile A, the compare sees the entries only and misses
     -
     - 0
   * - 3
     -
     -
     - 0 (1 by the definition)
   * - 4
     - write commits while tile A is in flight
     -
     - 0

The late compare without its bypass (``pipeline_late_no_bypass``) fails the same way at the same edge.
The hazard test covers this case with the sweep point that puts the transfer in the cycle before the tile's allocation, which the RTL catches only through the bypass.

Checks of the checks
--------------------

Each property of the models was seen to fail on a model broken on purpose.
Each line below is a line of ``murphi/runs.tsv``, and each must fail with the property named.
Their traces are in ``build/murphi`` and show only the break, so no testbench case is listed for them.

.. list-table::
   :header-rows: 1

   * - Run
     - Break
     - Fails on
   * - ``messages_data_lost``
     - lead 2, commit assertion removed
     - backend data lost to the engine's write-back
   * - ``messages_reread``
     - after its write response the lane starts over as for a compressed tile
     - engine reads a tile after it began writing it
   * - ``messages_rewrite_tile``
     - after its write response the lane starts over
     - tile written twice
   * - ``messages_early_rewrite``
     - the line closes without waiting for the outstanding count
     - metadata line rewritten before all its tiles were released
   * - ``messages_busy_slot``
     - the pick ignores the table's valid bit
     - lane: tile dispatched to a busy slot
   * - ``messages_lane_order``
     - the pick takes the last window tile whose lane has a free slot
     - tile dispatched ahead of an earlier tile of its lane
   * - ``messages_early_pass``
     - the line is passed with the dispatch of its last work tile in walk order (row 23 in :doc:`design_review`)
     - line closed before all its work tiles were dispatched
   * - ``messages_failed_reused``
     - a failed tile's slot is free for the pick at once (row 22 in :doc:`design_review`)
     - outstanding count
   * - ``messages_failed_reused_code``
     - as above, with the outstanding count invariant removed and deadlock detection off
     - metadata line rewritten with a wrong tile code
   * - ``messages_double_alloc``
     - the pick does not clear an allocated tile from the window
     - tile allocated twice
   * - ``messages_b_for_r``
     - the L2 slice answers a read with a write response
     - lane: write response not expected
   * - ``messages_r_for_b``
     - the L2 slice answers a write with read data
     - lane: read data not expected
   * - ``messages_meta_r_for_b``
     - the metadata memory answers the rewrite with line data
     - order: line data not expected
   * - ``messages_meta_b_for_r``
     - the metadata memory answers the line read with a write response
     - order: rewrite response not expected
   * - ``messages_busy_channel``
     - the L2 slice keeps a served write request
     - message sent on a busy channel
   * - ``messages_table_drops``
     - the table ignores allocations
     - table tracks the lane
   * - ``messages_waiting_kept``
     - a release does not clear the waiting bit
     - waiting bit only on a valid entry
   * - ``messages_count_kept``
     - releases do not count down
     - outstanding count
   * - ``messages_held_kept``
     - the held bit is not cleared when the stall falls
     - hold-back never outlasts the stall
   * - ``messages_line_stuck``
     - a line with no dispatched tile is never closed (deadlock detection off)
     - walk can end
   * - ``messages_no_empty_line``
     - a line without work tiles ends at the take, without the close
     - the cover "line with no dispatched tile"
   * - ``messages_pick_in_order``
     - the pick waits on the first window tile while its lane is full, as before commit 3517021
     - the cover "tile dispatched ahead of an earlier tile of a full lane"
   * - ``messages_stall_stuck``
     - ``cb_stall`` never falls once raised
     - deadlock
   * - ``messages_stall_stuck_live``
     - as above, deadlock detection off, covers removed
     - stall can fall
   * - ``pipeline_timing``
     - no waiting bits, timing invariant on
     - cb_stall follows its definition
   * - ``pipeline_table_ignores_bus``
     - entries are not set from the bus
     - table tracks the lane
   * - ``pipeline_clear_loses``
     - a hit sets the waiting bit of an entry cleared at the same edge
     - waiting bit only on a valid entry
   * - ``pipeline_busy_slot``
     - the pick takes the lowest slot of the lane whether it is free or not
     - lane: tile dispatched to a busy slot
   * - ``pipeline_free_wins``
     - the release sets the free bit of a slot that is allocated in the same cycle (row 21 in :doc:`design_review`)
     - free bit only on an idle slot
   * - ``pipeline_free_wins_lane``
     - as above, with that invariant removed
     - lane: tile dispatched to a busy slot
   * - ``pipeline_one_report``
     - at most one lane reports in a cycle
     - the cover "two lanes complete in one cycle"
   * - ``pipeline_held_kept``
     - the held bit is not cleared when the stall falls
     - hold-back never outlasts the stall
   * - ``pipeline_stall_stuck``
     - ``cb_stall`` never falls once raised, covers removed
     - stall can fall
   * - ``pipeline_no_commit``
     - the write queue never commits
     - write queue can drain
   * - ``pipeline_late_waiting_only``
     - late compare, with ``cb_stall`` loaded from the waiting bits only
     - cb_stall follows its definition

In ``messages_failed_reused`` tile 0 fails, tile 1 takes the slot, and tile 1 fails as well, so the two failures leave one restore behind and the count no longer matches the lanes.
In ``messages_failed_reused_code`` the restore engine reads the slot after tile 1 has taken it and restores tile 1's code, so the line is rewritten with tile 0 cleared and tile 1 restored.
In ``pipeline_free_wins`` a slot is reported, the pin register offers it in the next cycle, and the pick allocates it at the following edge, at which the faulty release also sets its free bit, so that the pick of the next cycle could take the slot a second time.

Covers are removed in the two "stall can fall" runs because an unreached cover ends a Rumur run before its liveness pass.
The error "no free slot" in the pick helper of the pipeline model cannot be reached past the rule's guard and was not seen to fail.
The covers "full lane offered a slot by its completion" and "failed tile's slot awaiting its restore with a tile of its lane waiting" were not seen unreached on a broken model.

Limits
------

The models are small: three tiles or two addresses, two lanes of one or two slots, one or two backend writes.
A fault that needs more of any of them (a third outstanding backend write, three or four lanes releasing in one cycle, a second group of a line or a second metadata line whose rewrite overtakes the first) is outside both models.
The pipeline model checks the table against the definition in :doc:`interface`, and the RTL is checked against the same definition only by the testbench.
Neither model is derived from the RTL, so a difference between the RTL and these models is found only by the hazard test and, for the pick, by the order unit testbench.
The pick and the slot reuse were brought to the RTL by hand, and the runs above were made against the RTL of commit 8d3aab9.
The liveness properties say that a state with the walk ended, or with ``cb_stall`` low, can always be reached, and not that it must be.
There is no fairness in either model, so a schedule in which an actor waits for ever is not reported.

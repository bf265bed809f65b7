Design review
=============

The plan was reviewed against the requirements before design work began, and again by a second reading of both.
Rows 16 to 20 come from a review of the lowered north row that was given only the specification and the new floorplan.
Rows 21 to 25 come from a review of the change to the order partition's pick and slot reuse that was given only the specification and the proposed change.
Rows 26 to 30 come from a review of release 1.1's change to the error reporting (``eco/top_errors.rtl.patch``) that was given only the interface, the two faults that the change answers and the change itself. It worked a clear in the same ``pclk`` cycle as a new error, a clear of one bit while another kind arrives, an error while an earlier report crosses, ``presetn`` and ``rst_n`` alone in mid-walk, a start in the first cycle after each reset and several sources in one cycle, cycle by cycle and in 352 simulations of its own over clock phases, both periods and a synchronizer that settles a cycle late, and found them as the interface requires.
Each row below is a fault that was shown with a concrete failing case, the change that answers it, and the test or run that keeps it answered.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A four-entry lane queue behind a slot-only credit overflows. On an all-cleared RGBA8 surface lane 0 gets two tiles in every eight picks and writes one tile in eight cycles, so it holds six waiting tiles by about cycle 42 while slots are still free. The lost tile never gets a write response, its line is never rewritten and the walk never ends.
     - serious
     - No queue between pick and lanes. The pick allocates the slot, the lane keeps each tile's descriptor in its slot, and the slot is the only credit.
     - Bench run ``test=cleared`` (all-cleared RGBA8, write latency about 100 cycles). Bench check of at most 16 tiles in flight per lane. Assertions in ``fce_order`` that no tile goes to a lane without a free slot.
   * - 2
     - ``cb_stall`` lasts one cycle. A hit at cycle 20 raises the stall in cycle 23, a miss in cycle 21 drops it in cycle 24, and the queue commits the held write before the tile's write-back, which then overwrites it.
     - serious
     - A waiting bit in each table entry, set by a hit (the entry being written included) and cleared when the entry is released. ``cb_stall`` is the registered OR of the waiting bits.
     - Bench run ``test=hazard`` (hit then misses, stall held until the write response). Pipeline model in :doc:`ordering`, with the one-cycle stall as a variant that must fail.
   * - 3
     - A backend write whose address transfers before its tile is allocated is never compared. Held by a stall for another tile, or slow to commit, it can land between the engine's read and write-back of its tile and be overwritten.
     - serious
     - No hardware change. A write that commits before the allocation changes the compressed data that the engine then reads, whatever the engine does, and holding every uncommitted one would need a store as deep as the backend's queue, which is not bounded. The guarantee starts one cycle before allocation, the integration notes require the backend to stay off tiles that a walk has not yet allocated, and ``PROGRESS`` gives the line that the pick has passed.
     - Message model in :doc:`ordering`, with the counterexample outside the guarantee. Bench run ``test=hazard`` sweeps backend writes over every cycle around each tile's first access.
   * - 4
     - Lane queues draining in parallel allocate up to four entries in one cycle, but the hazard bypass compares one. An address captured at edge 0 for a tile that a second lane allocates at edge 1 misses.
     - serious
     - Allocation happens at the pick, at most one tile a cycle, on one dispatch bus to the lanes and the table, so one bypass covers it.
     - Assertions of at most one allocation a cycle in ``fce_order`` and ``fce_top``. Bench run ``test=hazard``. Pipeline model variant with two allocations in a cycle, which must fail.
   * - 5
     - A start toggle with one domain in reset creates a start. After one start, a reset of the ``clk`` domain alone clears its last-seen flop while the synchronizer still shows 1, and the kept configuration is walked again over half-expanded lines. A reset of the ``pclk`` domain alone after an odd number of starts starts a walk of reset values.
     - serious
     - A four-phase request and acknowledge that rests at both sides' reset values. The configuration is copied only when idle. A ``clk``-domain reset aborts the walk and reports it.
     - Bench runs ``test=clk_reset`` and ``test=pclk_reset``: each reset alone in mid-walk after an odd and an even number of starts, with an access in the first cycle after each reset ends.
   * - 6
     - With only synchronized resets, AXI4 valids stay high for two to four edges after ``rst_n`` falls while the subordinates are already in reset.
     - minor
     - Each partition and the top has its own synchronizer that asserts asynchronously, and the logic uses it synchronously, so valids are low from the first edge after ``rst_n`` falls.
     - Bench check on every AXI4 valid and ready at the first edge after ``rst_n`` falls, in ``test=clk_reset``.
   * - 7
     - AXI4 error responses still mark tiles as expanded. A compressed tile with a read error is rebuilt from junk, written, and rewritten as expanded, and nothing reports it.
     - serious
     - A failed read is not written back, a failed tile keeps its code, a failed metadata read drops the line, and every error sets a status bit, records the first address and can raise ``irq``. Reserved codes are handled the same way.
     - Bench run ``test=errors``: lane read and write errors, metadata read and rewrite errors, a reserved code and a sector count too large for the format.
   * - 8
     - The 128-cycle round trip includes the engine's own cycles. A compressed tile holds its entry for about R + W + 22 cycles, so at 64 entries each L2 access must stay near 53 cycles, and the plan's wording hid that. Covering a single access of 127 cycles would need about 135 entries, beyond the 96 accepted.
     - serious
     - The requirements fix the covered time at two cycles an entry, so the lifetime reading stands, and the specification states the split into read latency, write-response latency and engine cycles, and the L2 latency that it allows at the chosen depth.
     - Bench run ``test=workload`` at the largest latencies that keep the lifetime under ``2 x TABLE_DEPTH``, printing them and ``FIGURE rgba8_kilotile_cycles``.
   * - 9
     - A trial gate of 5% of 0.943 ns admits a netlist already 10 ps short at 1.02 GHz before the tree and routing, which leaves the ECO too much to find.
     - serious
     - Replaced by the gate of row 14.
     - Trial placement run records.
   * - 10
     - Cores sized from synthesized area miss the utilization targets once the hold buffers on the SRAM inputs and the scan flip-flops are in (lane about 52%, order about 60%), and an outline locked from them would be wrong.
     - serious
     - Cores sized from placed area plus the expected growth, so that the routed database measures 48% and 56% within a point, with both the project's and the sign-off tool's figures reported.
     - The floorplan check script on each placed and routed database.
   * - 11
     - The top cannot fit in 10,000 cells. Port buffers for about 3,900 switching pins and a 64-entry table alone come to about 12,000.
     - minor
     - The top's estimate counts them (about 14,000) and is corrected with the measured figure before ``TABLE_DEPTH`` is set.
     - Cell counts at the first synthesis and placement, in the run records.
   * - 12
     - The SRAM views are typical only. The kit's cells are about 1.5 times slower at SS, so the read is nearer 320 ps than the derated 240 ps, 80 ps that the 1.06 GHz ECO cannot find in a fixed pipeline.
     - serious
     - Every SRAM output is registered before heavy logic and the extraction pipeline is laid out for about 320 ps of read at SS. Hold margin is kept at the SRAM inputs at FF, and figures that rest on these views are marked as estimates.
     - Placed timing of the extraction path in the trial run record.
   * - 13
     - A ``clk`` reset soon after a start makes the aborted walk run again. The ``clk`` side accepts the request and raises acknowledge, ``rst_n`` falls before the ``pclk`` side has seen it, and acknowledge returns to 0. The request is still high, so after the reset the ``clk`` side sees a request with no acknowledge, which looks like a new start, and walks the surface again over half-expanded tiles.
     - serious
     - The request stays high until the walk's end has been reported. After a reset the ``clk`` side is not armed, and a request that is high when it leaves reset is acknowledged as aborted, without a walk.
     - Bench run ``test=clk_reset``, with ``rst_n`` falling about 5 ns after the start is written and with a start written during the reset.
   * - 14
     - The trial gate of -20 ps against 0.943 ns leaves 17 ps, not 57 ps, for the clock tree and routing at the base period. If they take the 57 ps allowed, the base revision fails by 40 ps and the 1.06 GHz revision by 77 ps once the RTL, floorplan and tree are frozen.
     - serious
     - The trial gate is a placed setup slack of +20 ps or better against 0.943 ns, with scan, OCV, uncertainty and the SRAM derate in.
     - Trial placement run records, and the README's targets table.
   * - 15
     - Retrying a walk after a failed write or rewrite corrupts expanded tiles. All 128 tiles of a line are expanded and the rewrite fails, so memory holds raw pixels while the metadata still says compressed. A second walk decodes raw pixels as block records, writes wrong colors and reports success. A failed tile write can have overwritten part of the compressed sectors in the same way.
     - serious
     - ``STATUS`` separates the errors after which the surface must be redrawn (tile write, metadata rewrite, abort) from those after which a walk can be repeated (tile read, metadata read, reserved code), and :doc:`interface` and :doc:`integration` say so.
     - Bench run ``test=errors`` checks each error's status bit and that read errors leave the tile and its code unchanged.
   * - 16
     - The lowered north row puts the order partition at its east end. With the dispatch and completion pins anywhere under the column between its SRAMs, a pin near the column's centre (x 369 um on the die) is 356 um from lane 0's pin, and at the 1.37 ps/um of the dispatch wire timed in run 014 (331 ps over 241 um) the top's share comes to about 490 ps, the whole half period between partitions.
     - serious
     - The dispatch and completion pins sit in a 20 um span at the west end of the column (x 285.9 to 305.9 um on the die). Lane 0's pin is then about 280 um away and lane 3's at most about 120 um.
     - Top timing of ``disp_*`` and ``done*`` at each run, and the flat timing.
   * - 17
     - The top's IR-drop sources were generated on the 217.89 um die. On the 194.13 um die 45 of its 523 VDD points and 90 of its 523 VSS points lie outside the die.
     - moderate
     - ``make top-feed-points`` is run again on the new top floorplan and its output committed with the layout that it was made from.
     - The top's ``ir`` check, which reads the committed sources.
   * - 18
     - An order partition 231.12 um wide, with its east edge on lane 3's, holds its 4,397 um2 of routed cells at 57.06% of the area beside the SRAMs, outside the floorplan check's one-point window around 56%.
     - minor
     - The partition is 234.36 um wide and starts on the 10.8 um grid 7.56 um short of lane 3's east edge, which gives 55.95% within the 11,700 um2 limit (11,580 um2).
     - The floorplan check's outline and utilization items on the placed and routed order partition.
   * - 19
     - The order's floorplan database carries no signal pins, because the flow places them after global placement, so a review of pin fit on that database sees only the supply straps.
     - minor
     - Pin fit is judged on a trial placement of the pin constraints or on the database after pin placement.
     - The floorplan check's pin-edge item on the placed database.
   * - 20
     - The top's M5 straps keep the order partition's strap phase, and in run 012's view 12 of its 236 north-edge M5 pins lie under a top strap (``axi_araddr[61]`` at 50.016 to 50.040 um against a VSS strap at 49.92 to 50.04 um), which the router can reach only by a detour.
     - minor
     - No change. The top's router reached every such pin in run 014, and the grid's comment no longer says that the pins stay clear of the straps.
     - Detailed routing of the top and its DRC.
   * - 21
     - With a slot offered in the cycle of its release, the completion's free path and the allocation both act on the slot's free bit at the next edge. If the free path wins, the slot still shows free and the next tile of the lane is dispatched into it while the first is in flight.
     - serious
     - The free register takes the free and released slots less the one taken, so the allocation wins, and a completion sets a slot free only in its own cycle. The RTL asserts that no completion releases a slot that is free or awaits a restore.
     - The workload run, whose lanes hold 8 tiles each, and the bench's check that no lane ID is reused while its tile is in flight. No unit case holds the lanes full, and no mutant in which the free path wins was run.
   * - 22
     - Offering the slot of any completion in its own cycle lets a failed tile's slot take a new tile before the restore engine has read the slot's line and index, so the failed tile's code is lost and its line is rewritten as expanded.
     - serious
     - Only a completion with status 0 offers its slot in its own cycle. Status 1 and 2 keep the slot until the restore frees it, as before.
     - Bench runs ``test=errors`` and ``+case=errors`` and the order unit cases with failed tiles. No run holds the lanes full while tiles fail, and no mutant that ignores the status was run.
   * - 23
     - If ``line_passed`` and the take of the staged line followed the highest-index work tile, a line whose last tiles sit in free lanes would pass while tiles of a full lane were still in the window, so ``PROGRESS`` would count unallocated tiles and the window reload would drop them.
     - serious
     - ``line_passed`` and the take of the staged line follow the dispatch that empties the window when no group of the line is left, and the window is reloaded only when it is empty.
     - The order unit testbench's checks of ``line_passed`` and of each dispatch against the earlier tiles of its lane, and the bench's line-order and ``PROGRESS`` checks.
   * - 24
     - The throughput rule counted an entry's lifetime against ``2 x TABLE_DEPTH``, but an entry is busy for 2 more cycles before its next allocation. At R + W = 39 a lane writes 8 tiles in 66 cycles, and the figure is 2058.
     - moderate
     - :doc:`specification` counts the entry's lifetime plus the 2 cycles of reuse, which leaves R + W = 37, and the bench derives its latencies that way. The bound has no margin: one cycle more per entry gives 2030.
     - Bench run ``test=workload`` (figure 2000 at R = 19 and W = 18) and its check of the reuse gap.
   * - 25
     - The order unit testbench required every work tile of a line to be dispatched in walk order, which a correct pick by lane breaks.
     - minor
     - The check takes walk order within each lane, and a mutant that dispatches a lane's tiles out of order fails it.
     - ``tests/unit/order/run.sh`` and ``mutants.sh``.
   * - 26
     - ``presetn`` and then ``rst_n`` in one walk. After ``presetn`` the walk's reports are taken with ``req`` low and set ``hidden``. ``rst_n`` then cuts the walk, which sends no ``ack``, so ``hidden`` never clears: the next walk's write error is taken but ``STATUS`` reads 0x01, ``ERROR_ADDR`` 0 and ``irq`` stays low, a W1C of bit 4 is ignored, and that walk ends at 0x1A with ``ERROR_ADDR`` on the cut walk's tile.
     - serious
     - ``hidden`` also clears once the synchronized ``active`` falls, so the cut walk's errors appear then and the next walk's errors show as they arise.
     - Bench run ``test=preset_clk_walk`` of release 1.1, folded into the ``pclk_reset`` entry of sign-off's runs.
   * - 27
     - If ``walk_end`` rose in the cycle in which the last error reaches the top's pins, the handshake would leave ``WALK`` before that error reaches ``events``, and its report would be taken after ``DONE``, with ``req`` low, and hidden into the next walk. If ``walk_end`` were a pulse, a walk waiting for its last report would never end.
     - moderate
     - No change. ``walk_end`` is the level ``sent_all & ~settling & order_idle_q`` and holds until ``FINISH``. ``order_idle`` rises at least one edge after the order partition registers the last ``done_valid`` at its pins, or at the edge after its last ``oerr_valid``, and the top registers it once more, so ``walk_end`` rises at least one edge after the event is in ``events``, when ``reported`` is already low.
     - Bench runs ``test=errors``, ``test=clear_walk`` and ``+case=errors``, which read the error bits with ``DONE``. No assertion in the RTL ties ``walk_end`` to the last event.
   * - 28
     - ``rst_n`` in mid-walk with a report crossing: in 53 of 1,536 simulated offsets with a late-settling synchronizer only part of the report was taken (``CODE_ERROR`` with ``ERROR_ADDR`` at the report's read-error tile), and 455 times none of it.
     - minor
     - No change. The interface states only ``ABORTED`` for a walk cut by ``rst_n``, and release 1.0 takes such reports in part too.
     - Bench run ``test=clk_reset``, which judges ``ABORTED`` and the registers after each cut.
   * - 29
     - A report that is crossing when ``presetn`` falls is taken again after the reset, so an error that arose before the reset can show with ``DONE`` (0x3A where only errors after the reset would give 0x32).
     - minor
     - No change. "(and any error bits)" does not say whether such an error counts, and it is reported once to software after the reset.
     - Bench run ``test=preset_walk``, which requires 0 until the walk's end and the walk's own errors then.
   * - 30
     - Two behaviours of release 1.0 that the change keeps: ``presetn`` and then ``rst_n`` in one walk sets no ``ABORTED``, since the ``pclk`` side no longer owns the walk, and the cut walk's ``DONE`` is set while ``BUSY`` stays set for a start taken after the ``presetn``.
     - minor
     - No change in this release. Both follow from ``presetn`` clearing the ``pclk`` side's ownership of the walk, which :doc:`top` describes under the reset cases.
     - Bench run ``test=pclk_reset`` for the start taken after ``presetn``.

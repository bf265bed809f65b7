038: a tile pick that keeps the RGBA8 rate, and the order partition's area
==========================================================================

The single-window pick of commit d594b6d loads the next group of eight tiles only when the last live tile of its window goes, so one tile of a full lane holds back every other lane (order partition chapter, Tile pick).
This run wrote a pick that never holds a lane with a free slot behind another lane's tile, measured its rate at 32, 64 and 96 entries, and placed the order partition with it.
The pick keeps the rate on every measured walk, up to and including R + W = 2 x ``TABLE_DEPTH`` - 27 at all three depths.
It does not fit the order partition's locked outline at its utilization target, so it is not in the design, and ``runs/038-pick-mend.patch`` holds it with the changes that go with it.

Pick
----

The pick works on columns: tile 8 x row + column of a line, whose column always maps to one lane, two columns a lane.
The first pending tile of each column is its head, and of a lane's two heads the one earlier in the walk leads the lane.
The staged line, which the line stage holds decoded, has heads of its own, and a lane with no pending tile left in the current line is led by its head there.
In every cycle the pick dispatches the leading tile of a lane with a free slot, lanes taking turns, and clears its pending bit in the pick's mask or in the line stage's.
Tiles of one lane keep walk order, and a lane runs at most one line ahead of the current line.
The heads are found from the masks as they will be after the cycle and registered, which keeps the 16-bit searches out of the pick loop.

Four steps led there, measured with ``scripts/throughput_depths.py`` at 32 entries on run 034's surfaces:

.. code-block:: text

   pick                                                      R + W = 36         R + W = 37         +test=rate_pick
   single window (d594b6d, run 036, 30 surfaces)             31 of 150 miss     0 of 150 miss      2,015.1 (fail)
   columns of the current line only                          240 of 1,000       120 of 1,000       pass
   columns of both lines, the current line's first           20 of 1,000        20 of 1,000        pass
   columns of both lines, lowest lane first                  walks at 18 / 18 of uniform_c2 fail the bench (a lane's lone tile lost)
   columns of both lines, lanes in turn (patch)              0 of 1,005         0 of 1,005         pass

With the current line alone, lanes keep the offsets that they take at the start of a walk, and every lane that is ahead waits at each line's end, 2 cycles a line (``mix10_c3_6`` at 2,013.7 on every split).
With both lines and the current line's tiles served first, a lane that went into the next line lost 2 cycles to the lanes still in the current one.
With the lowest lane first, the current line's lone tile could lose its turn while the line was replaced.
The turn starts again at lane 0 whenever the pick is empty, so a walk repeats exactly, as the bench's hazard sweep requires.

Rate of the patch's pick, every walk with the bench's checks passed (``tb/bench.sh`` 19 of 19):

.. code-block:: text

   TABLE_DEPTH   R + W        surfaces   walks    slowest
   32            2 to 35      30         4,650    2,000.0
   32            36, 37       201        2,010    2,000.5
   64            95 to 99     30         750      2,000.0
   64            100, 101     201        2,010    2,000.5
   96            159 to 163   30         750      2,000.0
   96            164, 165     201        2,010    2,000.5

Tests
-----

A lane may now be dispatched a tile of the line after the one that the pick holds, so two checks that assumed strict line order were rewritten from the specification's new text.
The order unit testbench attributes a dispatch to the pick's line or the next one and checks walk order within a lane across both, and the bench's bound on ``PROGRESS`` after a cut allows the line of the last tile seen to be two beyond the lines passed.
``tests/unit/order/run.sh`` passes 31 of 31 and ``mutants.sh`` catches 9 of 9, among them a lane that takes the next line while it has tiles left.
``+test=rate_pick`` joins sign-off's runs as ``+test=cleared,rate_pick``.

Area
----

The order partition's outline is 234.36 x 49.41 um (11,580 um2 against the locked 11,700), with 7,859.3 um2 of core free of the SRAMs, so 57% allows 4,480 um2 of routed cells, and the design of commit d594b6d has 4,477.1 (56.97%).
The widest outline under the limit would allow 4,544 um2.
A pick that keeps every lane moving needs a second set of heads, for the staged line, and the two-window picks of commits 5274934 and 73b8769 needed about as much again.

Clock gates on the order partition's enabled registers recover part of it: 3,784 of its 5,168 flops hold their value through a multiplexer in front of D, whose driving cells cover 382.7 um2 in run 037's routed database.
The patch gates 153 register groups with ``fce_clock_gate`` and the pick's line registers with one more.

.. code-block:: text

   order partition                         synthesis   placement                            clock tree                 global route
   d594b6d (run 037)                       6,879.7     30,500 cells, 55.12%, WNS +22.8      209 clock, 1,627 hold      7,589 um2 (57.0%)
   clock gates alone                       6,367.8     25,156 cells, 48.91%, WNS +26.0      917 clock, 4,313 hold      7,479 um2 (55.6%)
   patch pick, 8 wide gates                7,012.2     33,954 cells, 59.02%, WNS -45.3      not run                    not run
   patch pick and every gate (patch)       6,602.0     29,645 cells, 54.26%, WNS -8.1       see below                  see below
   two windows of commit 73b8769           7,077.8     not run                              not run                    not run

Synthesis is the flow's chip area in um2, the two SRAMs' 3,030 um2 included, and WNS is at 0.943 ns.
The patch's own row ran at six threads, the others at the order partition's four.
The gates save 512 um2 in synthesis and 488 at placement, but the tree builder puts about four buffers under each small gate and delays the whole tree to balance them, and hold repair then adds three times the buffers, so that at global route 110 um2 are left.
The patch's design places at 54.26% and would, with the same growth as the gates alone, route at about 61%, against 56% within a point. Its own clock tree step reported 7,578 um2 (56.8%) once the tree was built, before any repair, and its setup repair had not ended after an hour, when it was stopped.
``runs/038-order.png`` shows it placed, the SRAMs at the west and east ends.

Hold repair with HB3xp67 and HB4xp67 allowed in place of BUFx2 was tried on the design of commit d594b6d: placement at 55.26% and WNS +1.1 ps, and after the tree 617 hold buffers that left hold at -16.6 ps, so it gains nothing.

Timing
------

At placement, setup misses on one endpoint, the pick's registered ``lone`` flag (-8.1 ps).
An earlier form with the heads searched inside the pick loop missed by 213 ps, on paths from ``work`` through the searches, the choice and the address adder to ``disp_tile_addr``.
The patch finds the heads after the cycle, counts a column's second pending tile beside the search, and chooses the address's high part from carries known before the choice.

Not done
--------

- The patch is not in the design: the order partition, the top and their sign-offs are those of run 037, and the throughput target stays in ``signoff/pending``.
- The patch's clock tree step was stopped in its repair, so nothing past placement was completed on it, and no sign-off, scan shift, four-state check or flat timing was run.
- The clock gates widen the order partition's port-register skew at SS after the tree, from -8.3 to +16.9 ps to -25.6 to +15.4 ps, which the top's flat-timing bound of 30 ps may not allow.
- The patch also holds the next layout run's flow changes: the trunk and lane-tree nets at double spacing in the top's global-route hook (run 037, ``flat_port_skew``), and the order partition's ECO round as threshold-voltage swaps with 5 ps of margin in place of ``eco/order_base.edits``, which names cells of the netlist of commit 800bb8f.
- ``runs/038-pick-mend.patch`` was written by ``git diff`` against commit a3ab1d7; it applies with ``git apply``.

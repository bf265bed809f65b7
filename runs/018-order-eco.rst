018: order partition's ECO round by threshold-voltage swaps, signed off
=========================================================================

Run 016's order partition missed setup at 0.9804 ns by 5.1 ps on one input, ``lreq_tile_addr[11]`` into ``request_tile[11]``, through three RVT hold buffers, one SLVT hold buffer and its port buffer.
The first ECO round on it (commit d4ab114) repaired setup by the flow's own timing, which put that input at +3.4 ps, so the path was not touched.
This run finds why the two timings differ, makes the round work by threshold-voltage swaps that need no routing, and signs the partition off.
It starts from run 016's routed database (RTL of commit 3517021, flow of commit 1ea4102); the round and sign-off ran at four threads beside the lane's round and the top's run.

Cause of the disagreement
-------------------------

The partition's SDC counts its port budgets from the register nearest the tree's mean arrival, chosen by ``at_mean_arrival`` when the SDC is read.
The round read the SDC before the parasitics, so the mean came from a tree without wires and the reference was another register than sign-off's, which is ``u_slots.line_of[8][1]`` (its clock arrives 36 ps after that of ``request_tile[11]`` at SS).
``eco/route.tcl`` and ``eco/timing.tcl`` now read the parasitics first.
The round's timing of the start database then reads -5.3 ps on that input, against sign-off's -5.1 ps.

Edits
-----

The lreq inputs carry up to four hold buffers that the FF corner asked for.
Sign-off's own parasitics and constraints, loaded in an STA session of the routed database, gave each RVT-to-LVT swap of such a buffer about 10 ps at SS for 2 to 3 ps of hold at FF.
``eco/order_base.edits`` swaps 13 of them on the six inputs under 10 ps of setup slack.
An LVT buffer has the RVT buffer's outline and pins, so the swap keeps every wire:

- the first try made the swaps with ``replace_cell`` inside the incremental global route, and ``global_route -end_incremental`` then destroyed the wires of the 25 nets on the swapped cells (the round's DEF comparison showed them unrouted);
- the round now makes such swaps on the database after global routing has closed, and routes any net that global routing leaves without wires.

.. code-block:: text

   | Figure | Before | After edits (estimated) | Routed (extracted) |
   | setup WNS at SS (ps) | -5.3 | 11.2 | 11.2 |
   | hold WNS at FF (ps) | 6.1 | 6.1 | 6.1 |
   | cells swapped in place | 13 |
   | nets released | 0 |
   | nets rerouted (DEF against base) | 0 |
   router violations by pass: none reported
   runtime: round 193 s, final report and GDS 348 s, timing 93 s

Sign-off
--------

``signoff run signoff/fce_order.toml --record`` on the round's database:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 825 s
   PASS  clocks       10 of 10 items passed, 1287 s
   PASS  drc          3 of 3 items passed, 1786 s
   figures: bench_rgba8_kilotile_cycles=2000 synth_cells=30258 die_area_um2=11580 core_area_um2=10971 cell_area_um2=4441.2 wire_length_um=2.8993e+05 power_mw=19.836 period_ns=0.9804 setup_slack_ns=0.011414 hold_slack_ns=0.006088 timed_endpoints=22749 exceptions=7 excepted_endpoints=874 max_delays_ns=10.98
   SIGNOFF PASS fce_order: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is now ``lreq_tile_addr[22]`` at +11.4 ps, through three RVT hold buffers that the edits left, and the worst hold +6.1 ps.
IR drop 0.62%, power 19.84 mW, 32,031 placed cells, clock skew 31.8 ps, port registers within 18.0 ps of the mean.
The figures are recorded in ``runs/signoff.csv`` and the partition's pending rows are removed.
A first sign-off run on this database, before the pending rows were removed, passed ``slack`` on all its items and failed only on the pending row that had nothing left under it; it was stopped and run again.

.. image:: 018-order.png
   :width: 640

The picture is the round's routed database; it looks as run 016's, since no cell moved.

Open
----

- The round's own timing reads the SDC with both corners loaded, where ``at_mean_arrival`` picks the register nearest the mean at both; sign-off reads one corner a session. The two agreed within 0.2 ps on this partition's worst input.
- ``make signoff`` reruns this round from run 016's database with the same edit list (``scripts/signoff.sh``); the instance names in ``eco/order_base.edits`` hold only for the flow of commit 1ea4102 at the pinned thread count.

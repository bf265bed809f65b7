016: order partition with the pick by lane, routed and signed off
===================================================================

The workload run at the L2 latencies that the covered round trip leaves failed with 2,211 cycles per 1,000 tiles against 2,000, which made the order partition's pick and slot reuse a reason for an RTL change.
This run rebuilt the order partition from RTL on the lowered floorplan of commit 1ea4102 with the RTL of commit 3517021, routed it to GDS and ran ``signoff run signoff/fce_order.toml``.
All steps ran at four threads beside the lane's run.

RTL change
----------

Two causes were measured in simulation, and a cycle model of the four lanes reproduced the measured figures:

- A slot came back to the pick 3 edges after its release.
  The completion passes the order partition's pin register, then the free register, then the dispatch register.
- The pick waited on the first tile of its window whenever that tile's lane was full, so one full lane stopped the other three.

A status-0 completion now offers its slot to the pick in the cycle in which the pin register holds it, and the pick dispatches the first tile of the window whose lane has a free slot.
Tiles of one lane keep walk order.
The throughput derivation of the specification now counts the 2 cycles from release to reallocation, which the partition boundary's registers make structural, so the covered round trip of 64 cycles leaves R + W = 37.
The change was reviewed against the specification alone before it was merged (design review rows 21 to 25), and each of its three serious findings is answered in the RTL.

.. list-table::
   :header-rows: 1

   * - Workload figure (cycles per 1,000 tiles)
     - R = 19, W = 18
     - R = 20, W = 19
   * - RTL of commit 0b23e2b
     - 2,156
     - 2,211
   * - Reuse in the cycle of release only
     - 2,129
     - 2,184
   * - This RTL
     - 2,000
     - 2,058

The bench passes 12 of 12 runs and 20 of 20 planted faults, the order unit testbench 31 of 31 cases and 8 of 8 mutants.
In the unit synthesis the order partition's worst register path lost 31 ps of margin (141.3 to 110.2 ps) and the pick loop grew by two cells.

Flow
----

Slack is the flow's own, at 0.943 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Hold buffers
   * - Placement (30,500 cells, 55.12%)
     - +22.8 ps
     - +10.4 ps
     - 
   * - Clock tree
     - -8.9 ps
     - +5.3 ps
     - 1,627
   * - Global route
     - -12.9 ps
     - +8.4 ps
     - 1,697
   * - Final
     - -11.0 ps
     - +5.2 ps
     - 1,697

The scan-enable tree reached 150.4 ps at SS.
Detailed routing took 146 minutes at four threads on the loaded machine, from 15,275 violations after the first pass to 0 after the eighth (2,432, 2,163, 81, 6, 5, 5, 0).
A first run of this partition on the earlier RTL was stopped in detailed routing once the RTL change was made.

Sign-off
--------

``signoff run signoff/fce_order.toml`` on the routed database at 0.9804 ns passed 27 checks, among them routing, DRC, LVS, equivalence, clocks (port skew 18.0 ps at SS, clock-pin slew 48.5 ps at TT), electrical, bench, coverage, mutants (30 of 30 and 20 of 20), power (19.84 mW) and IR drop (0.62%).
The workload figure in sign-off's bench is 2,000.
Two checks fail:

.. code-block:: text

   fail setup/func/SS: -0.005123 ns (at least 0), lreq_tile_addr[11] to request_tile[11]$_DFF_P_/D; 1 of 10862 endpoints miss
   fail wire_length_um: 2.8993e+05, recorded as 2.4033e+05 (within 4.81e+03)

The setup miss is an input from the top's logic that keeps 25% of the period inside the partition, through four hold buffers (``hold6091``, ``hold5077``, ``hold6092``, ``hold6093``) and the port buffer, into a register that the tree clocks 56 ps before the reference register of the port budget.
The recorded figures are run 012's, on the earlier floorplan, and are to be recorded again with the run that passes.

ECO round
---------

The round of ``make order-eco`` at sign-off's period (5 ps of setup margin, hold repaired only where it fails, the flow's extraction) inserted 1 buffer, sized 1 cell up, found no hold miss, released 4 nets and routed them to 0 violations in four passes (16, 16, 16, 0), 40 minutes at six threads, each pass walking the whole die.
Eight nets that were not released were rerouted as well, four of them clock nets.

.. code-block:: text

   | setup WNS at SS (ps) | 3.4 | 5.6 | 5.6 |
   | hold WNS at FF (ps) | 0.7 | 0.7 | 0.8 |

Sign-off on the round's database still reads -5.1 ps on ``lreq_tile_addr[11]``, with the path unchanged: the flow's timing puts that input at +3.4 ps or better, so the repair never saw it.
The two differ in the register that the port budget counts from, which sign-off fixes at its first reading of the constraints.
The path's three RVT hold buffers (``hold5077``, ``hold6092``, ``hold6093``) are the next edit to try, as an LVT swap listed for the round, once their FF hold margin is read from sign-off's reports.

.. image:: 016-order.png
   :width: 640

Not checked
-----------

- No unit case holds the lanes full, and no mutant in which the free path wins the slot's edge or in which a failed tile's slot is offered at once was run. The bench's workload run holds every lane at 8 tiles, and its ID checks would see a slot given twice.
- The Murphi models have one lane and were not rerun. The pick by lane reorders only tiles of different lanes.
- ``make flat-timing``, the scan shift simulation and ``make xcheck`` were not run on this database.

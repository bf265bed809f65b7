022: the top's misses of run 021 fixed at their causes, and flat timing over joined parasitics
==============================================================================================

This run rebuilt the top over the partitions of run 021 (the same routed databases, rebuilt from the same commits) to remove the misses that run 021's second top had left: hold at FF on ``scan_in[0]``, one slew, static IR drop, ``equiv`` and ``rtl`` on the partitions' scan inputs and three handshake registers, and flat timing off by the views' tree delay.
Each fix below is a commit of its own; the third top of this run was built with all of them up to commit 7965dbf.
The machine this run ran on was replaced before its records were written, and its databases and reports were lost with it: the figures below are those read off the reports during the run, and the layout picture of the same flow is that of run 023, which rebuilt every level from the committed files.

Causes and fixes
----------------

Views estimated on their global routes (commit 65185c5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 021 found the global-route views' tree delays 17 ps (lane) and 31 to 35 ps (order partition) above the routed views', because the views were timed on placement estimates.
``scripts/top_abstract.tcl`` now runs ``estimate_parasitics -global_routing`` when it writes a view from a global-route database (``FCE_ESTIMATE``, set by ``scripts/top_stage.py``).

.. list-table::
   :header-rows: 1

   * - Tree delay of the view (registers' mean arrival)
     - SS
     - FF
   * - ``fce_lane``: placement estimate / global routes / routed
     - 278.3 / 270.6 / 261.3 ps
     - 175.7 / 164.3 / 158.6 ps
   * - ``fce_order``: placement estimate / global routes / routed
     - 232.0 / 206.0 / 197.0 ps
     - 156.1 / 129.3 / 124.7 ps

The offset left is 9 ps at both partitions at SS and 4 to 6 ps at FF, against 17 and 31 to 35 ps.
The views are still written one corner per run of ``openroad`` (``signoff help closing``: with several corners loaded, the fast view gets the slow delays).

The partitions' scan inputs start on RTL registers (commit ac905b6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``equiv`` and ``rtl`` failed on the partitions' ten ``scan_in`` pins, which the top's flow stitched after synthesis to whatever flop ended a top chain, and the hold miss of 4.8 ps was on the path from the die's ``scan_in[0]`` into the table's chain.
``rtl/fce_top.sv`` now has ten registers ``scan_head[9:0]``, each loading the die's ``scan_in[k]`` in every mode and driving a partition's ``scan_in`` pin, so that those pins have RTL drivers for ``equiv`` and ``rtl`` and the long wire from the west scan pins to an east partition is a register-to-register path; ``flow/fce_top/scan.tcl`` gives each head's scan input the net of its data input and leaves the heads out of the top's own chains (commit 7965dbf matches their names with the database's escapes stripped, which the first try had missed).
The specification (the top level's scan section) states the heads.

The three handshake registers without partner (commit ac905b6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Yosys had re-encoded ``fce_top_handshake``'s state register one-hot (``fsm`` pass), which left three unnamed registers beside ``ack``, ``active`` and ``result``, whose next states then differed from the RTL in sign-off's ``rtl`` group.
The state register now carries ``(* fsm_encoding = "none" *)``, and synthesis keeps it in binary as the RTL writes it.

Grid, hold margin and long wires (commit b8e04a6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Static IR drop of 1.01% and 1.04% at the order partition's pins: the top's M7 straps go from one every 10.8 um to one every 5.4 um (``flow/fce_top/pdn.tcl``), and ``signoff/fce_top.sources.toml`` was written again from the new grid (``make top-feed-points``: 900 VDD and 810 VSS points, commit 7bf136e).
- Hold at FF: the top's hold repair keeps a margin of 20 ps (``HOLD_SLACK_MARGIN``, read by ``flow/fce_top/cts_after.tcl`` from the environment), since the views and the routed partitions still differ by 4 to 6 ps at FF.
- The slew of 327.3 ps at SS on one long net: ``repair_design -max_wire_length 160`` in ``flow/fce_top/repair.tcl`` buffers wires over 160 um.

Results of the third top
------------------------

The flow: 21,071 own cells with 5,752 hold buffers; at global route +10.1 ps setup and +19.9 ps hold at the flow's 0.943 ns; the own registers' clock arrival 596.6 / 626.0 / 659.4 ps at SS (min / mean / max), the partitions' clock-pin slew 72.2 ps at SS.

``signoff run signoff/fce_top.toml`` with the ``fce_top`` pending rows of run 021 taken out: 22 groups passed, among them ``drc`` (0 markers, 2,414 s), ``lvs``, ``equiv``, ``rtl``, ``parasitics``, ``electrical`` (worst slew 298.2 ps at SS, against 320 ps), ``ir`` and ``slack``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second top (run 021)
     - Third top (this run)
   * - setup at 0.9804 ns, worst of all modes and corners
     - +16.3 ps
     - +50.4 ps
   * - hold at FF
     - -4.8 ps on 4 paths from ``scan_in[0]``
     - +9.6 ps
   * - worst data slew at SS
     - 327.3 ps
     - 298.2 ps
   * - static IR drop, VDD / VSS
     - 1.01% / 1.04%
     - 0.55% / 0.74%
   * - ``equiv``, ``rtl``
     - 10 scan inputs, 3 handshake registers
     - pass

It failed on ``clocks``: slew 61.4 ps at TT, against 60 ps, on three clock pins of the leaf ``clkbuf_leaf_1_clkbuf_clk_own_registers_net``, 20 registers spread over 66 x 35 um; on ``levels``, because the partitions' sign-off reports predate the RTL change above (each level's report holds the hash of the RTL it signed off, so the partitions were signed off again on the new RTL: ``fce_order`` gave SIGNOFF PASS with 29 groups); and on the rows of ``signoff/pending`` that had nothing left under them.
The 1.06 GHz round of the third top met setup at 0.943 ns (+31.7 ps) and hold (+9.6 ps), and failed on the same ``clocks`` item.
``make scan-shift-top`` passed on the third top with the scan heads in its chains.

A threshold-voltage swap of that leaf's buffer to SLVT alone took the slew from 72.2 ps to 68.3 ps at SS (the flow's estimate): the wire, not the driver, sets it.
``flow/fce_top/clock_trunk.tcl`` now splits, before the top's clock tree is balanced, every leaf that drives only registers and whose sinks span more than 60 um of half perimeter into the leaf and a twin buffer, each driving the half of the sinks on its side of the longer axis (``fce_trunk::split_leaves 60``, commit 8ec8e7d); on the third top's tree it splits leaves 1, 9 and 10.
Run 023 builds the top with it.

Flat timing joined at the partitions' pins (commit 5eecbcb)
-----------------------------------------------------------

On the third top the old flat timing gave setup +26.6 ps at SS in the function mode and hold -22.4 ps at FF (``u_order/oerr_addr[33]`` into ``u_status.order_address[33]``).
Reading the path showed the order partition's clock net at the top with 0 fF of wire in the flat run, against 13.9 fF in the top's own sign-off: OpenSTA's ``read_spef -path`` for each level leaves every net that crosses a partition's pin without the wire of the level that does not own its driver.
``scripts/measure/flat_spef.py`` now merges the top's and the partitions' SPEF into one flat SPEF, joining each boundary net's parts at the partition's pin, and ``scripts/measure/flat_timing.tcl`` reads it and checks a new item, ``parasitics/boundary``: every net that crosses a partition pin has wire on both sides.
``tests/measure`` has a test in which the item fails on a netlist whose boundary nets have no wire (``pytest tests/measure -k flat``: 5 passed).

With the merged SPEF the same path met hold by 10.3 ps, and the function mode at FF gave:

.. code-block:: text

   PASS parasitics/boundary: 4283 nets crossing partition pins, all with wire
   PASS hold/func/FF: worst       2.6 ps
   PASS port_skew: port registers -13.2 to +13.5 ps from the flat mean, against 30.0 ps

The other three mode and corner pairs were not run on the third top with the merged SPEF before the machine was replaced; run 023 runs all eight.

Open
----

- The third top's ``clocks`` miss, for which the leaf split is the fix; run 023 shows whether it holds.
- ``make signoff`` end to end: run 023.

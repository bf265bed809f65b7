027: release 1.1, the functional ECO on both revisions' routed tops, first try
===============================================================================

``make top-eco-r11`` and ``make top-eco-r11-1g06`` ran on run 024's routed tops (``base`` at 0.9804 ns, ``1g06`` at 0.943 ns), four threads each side by side, with the RTL patch of commit 95a98bf and the stage scripts as they stood at 05:02; ``eco/top_eco.tcl`` and ``eco/top_eco_timing.tcl`` were changed after the run started (the new-path timing below), so a rerun at the committed scripts gives other stage figures.
The stages synthesize the patched RTL with the released top's settings, compare it with the released synthesis endpoint by endpoint, carry the changed cones into the database, place the new cells in free sites with every other cell locked, repair hold on the new paths, and route the changed nets with incremental global routing and detailed routing, then fill, extract and merge the GDS.
Both databases routed with no violation and are equivalent to the patched synthesis, but neither meets timing or the 1% target, so release 1.1 is not signed off.

.. code-block:: text

   released RTL synthesized again: identical to base/1_2_yosys.v apart from source attributes
   patched RTL: 10932 cells against 10781 released
   changed endpoints 177
   cells added 553 (registers 9, clock gates 1, clock buffers 4, logic 539, ties 0)
   cells removed 61 (registers 0)
   PASS equivalence of the database to the patched synthesis (0 endpoint or clock failures, 0 scan problems)
   run times: synth 82 s, plan 101 s, layout 2739 s, final 433 s

.. list-table::
   :header-rows: 1

   * - Figure
     - base, before
     - r11, after
     - 1g06, before
     - r11_1g06, after
   * - Setup WNS at SS, function (ECO stage's timing)
     - +49.6 ps
     - -184.0 ps
     - +30.9 ps
     - -210.3 ps
   * - Setup TNS at SS
     - 0
     - -4,034.7 ps
     - 0
     - -6,264.5 ps
   * - Hold WNS at FF, function
     - +9.3 ps
     - -18.5 ps
     - +9.3 ps
     - -18.5 ps
   * - Cells added (hold buffers among them)
     -
     - 705 (131)
     -
     - 705 (131)
   * - Cells removed, resized, moved
     -
     - 61, 0, 0
     -
     - 61, 0, 0
   * - Added and moved against the placed cells
     -
     - 3.33% (705 of 21,184; target 1%)
     -
     - 3.33%
   * - Nets released / rerouted
     -
     - 1,408 / 1,584
     -
     - 1,408 / 1,584
   * - SLVT share
     - 5.49%
     - 5.55%
     - 5.49%
     - 5.56%

``signoff run`` on each ECO'd database, from the checkout with the locked limits compared, six threads each; the runs were stopped after 2 h 40 min, with ``drc`` still running and ``antenna``, ``levels``, ``goals``, ``faults`` and ``record`` not reached:

.. code-block:: text

   fce_top_r11 and fce_top_r11_1g06 alike, unless noted
   PASS  lock size structure parasitics corners design grid placement bench equiv macros routing
         power coverage gatesim rtl exceptions clocks constrained sdc lvs ir mutants
   FAIL  slack        setup/func/SS: -0.18401 ns (r11_1g06: -0.21031 ns), u_status.lane_error[7]$_SDFF_PP0_/QN
                      to u_status.order_address[58]$_DFF_P_/D; 56 of 8293 endpoints miss (r11_1g06: 64)
                      hold/func/SS: -0.038316 ns, u_sequencer.meta_full[2]$_DFF_P_/QN to
                      u_status.order_address[2]$_SDFF_PP0_/SI (and at TT, FF and in shift)
   FAIL  electrical   slew/func/SS: 93 pins over; worst eco_13866_/B1 0.3944 ns (at most 0.32)
                      port_buffers: 15 ports meet logic with no buffer or pad between: apb_paddr[10], ...
   FAIL  frozen       clock_tree: 30 changes: clkbuf_eco_1_0_u_status.u_order_gate (added), ...,
                      u_status.error_address[0]$_DFF_P_ (added) and 25 more
   FAIL  crossings    unlisted/func: 4 crossings with no [[crossing]] entry: u_handshake.state[2] (clk)
                      to u_registers.apb_prdata[16] (pclk), u_handshake.u_req_sync.q (clk) to ...
   ir: 0.55% on VDD and 0.74% on VSS, as released

The gate simulation passes all twelve entries of the ECO's bench on the ECO netlist, the new runs among them, the mutants at the top meet their bars (28 of 30, 20 of 20), and LVS and the IR drop pass.

Causes
------

- The stages replace the whole cone of every endpoint whose function changed, and the patch changes 177: all 32 bits of ``apb_prdata`` (the ``STATUS`` and ``ERROR_ADDR`` words of the read mux), the 64 bits of ``order_address`` (its input mux moved there from ``error_address``), the handshake's state and the new registers. The patched synthesis maps those cones afresh, so 539 logic cells come in where the RTL change needs a few tens, and their 131 hold buffers follow. Reaching 1% needs the new cones to reuse the released cones' internal nets wherever they compute the same function.
  Of the added cells, about 316 rebuild the whole read path of ``apb_prdata``, because the patched synthesis groups the APB address decode differently and no net of the routed database matched; 64 are inverters, since ``error_address`` now loads from ``order_address`` and the scan flops have only QN; 64 are the two-input muxes (AO22) of ``order_address``'s new source; and about 132 are hold buffers, about 64 of them on the new path from ``order_address`` to ``error_address`` and about 6 on each of three scan links where the new gate's clock arrives about 60 ps early.
- The worst setup path runs from the lane error registers through the one-hot select of the table's address into a new mux (``eco_mux_598``, AO22x1, 16.7 fF and 265 ps of slew) far from its register, with ``order_address`` moved to the new clock gate ``u_order_gate``. The stage's own check of the new paths counted paths through released nets but not paths into registers whose clock net changed, so it estimated +30.7 ps and repaired nothing; its timing script has since been changed to time those registers too.
- The hold misses are scan paths into and out of ``order_address``, which now hangs on the new clock gate and its four new clock buffers.
- The slew misses are on new cells (``eco_*``), which no repair of the stages buffers. The 15 ``apb_`` inputs that meet logic with no buffer between are most likely new loads joined to the port's own net instead of its buffer's output; this was not yet traced.
- The frozen check's ``except`` list names the new registers but not the 21 registers that the patched synthesis renamed (``error_address`` and ``error_flags`` among them, with new type suffixes) nor the new gate's clock buffers.
- The four unlisted crossings from ``clk`` registers to ``apb_prdata[16]`` were not yet traced; the patched RTL has no such path.

The project's own checks on the ECO'd base top (``make xcheck-r11``, ``make flat-timing REVISION=r11``):

.. code-block:: text

   fce_top (netlist): 34 control outputs, on r11/6_final.v
     checked from 50.0 ns to 1140.4 ns, reset released at 100.0 ns, register reads 19, errors 0
   XCHECK PASS
   PASS clocked/*: all four mode and corner pairs, 0 register clock pins without an active clock edge
   FAIL setup/func/SS: worst -184.0 ps  u_status.lane_error[7]$_SDFF_PP0_/QN -> u_status.order_address[58]$_DFF_P_/D
   FAIL hold/func/FF:  worst  -18.5 ps  u_status.order_address[4]$_SDFF_PP0_/QN -> u_sequencer.meta_full[0]$_DFF_P_/SI
   PASS setup/shift/SS: worst 3814.8 ps
   FAIL hold/shift/FF: worst  -18.5 ps  the same path as in the function mode
   port registers within 20.3 ps of the flat mean at SS and 13.0 ps at FF (547 a lane, 918 in the order partition)

Flat timing repeats sign-off's setup miss exactly, so the miss lies in the top's own logic and not at the partitions' edges.

The stages' own equivalence check of the edited database against the patched synthesis (``scripts/top_eco_cones.py``) was seen to fail on a database with one register moved to another clock and on one with a broken scan chain (``FAIL clock of state:u_status.error_flags[0]``, ``FAIL scan: chain 10 ends at no scan_out port``) while the stages were written; no committed test plants those faults yet.

Not done
--------

- The same stages run in a second work home on a machine loaded by this run did not finish: detailed routing of ``r11_1g06`` stayed at 677 violations (M2 end-of-line spacing and shorts around x 190 to 210 um, y 140 to 150 um) and ``r11``'s router was stopped twice for lack of memory, so run 027's clean routes are the stages' only finished ones.
- A second try with cone reuse, buffering of the new nets from the port buffers, timing repair of the re-clocked registers and a balanced leaf for the new gate.
- ``drc`` of either ECO'd top, flat timing of the 1.06 GHz revision, the four-state check of the 1.06 GHz revision's netlist, the scan shift simulation of either (80 minutes at run 024's pace), the hand-off of release 1.1, ``signoff run --record`` and ``--release``.
- ``make signoff`` with the release 1.1 steps (51 steps) has not run.

.. image:: 027-r11.png
   :width: 480

The ECO'd base top (``eco/top_eco_image.tcl``), the added cells highlighted.

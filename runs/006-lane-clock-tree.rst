006: lane clock tree and routing
================================

This run took the lane from the placement of run 004 through the clock tree and global routing, with a tree designed from the lane's clock structure, and then started detailed routing.
The RTL is that of commit ccc87c4 and the placement steps are unchanged, so placement came out as in run 004.
Every step ran at six threads in its own work area.

Clock structure
---------------

The lane's 5,744 flip-flops sit behind 24 RTL clock gates (ICGx1 behind ``fce_lane_clock_gate``) except for 628 free registers, most of them the AXI4 and dispatch port registers along the south and north edges.
The largest gated branches are ``u_advance_gate`` (1,926 flops over the whole core), the six ``g_sector`` gates (256 each) and the eight ``g_queue`` gates (63 each).
The two sector SRAMs take the root clock directly.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Treatment
   * - Free registers
     - 628
     - register tree, delayed at its root to the gated branches' latency
   * - Gated registers
     - 5,116 behind 24 gates
     - one subtree per gate, the gates balanced on the root
   * - SRAM clock pins
     - 2
     - off the tree while it is built, then each on a BUFx12 of its own fed from the register tree about 40 ps ahead of the mean

The stock tree of run 005 put the SRAMs and the 24 gates on one macro tree with 150 to 250 ps of latency, built the free registers a tree of their own, and left the register latencies spread over 309 ps.

Settings and their reasons:

- Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``, 19 ohm/um) in place of the platform's 51 ohm/um, and the tree uses BUFx12 only.
- The SRAM clock pins are disconnected in ``cts_before.tcl``, so that the builder balances the gates against the registers alone.
  Its latency balancer then added 16 delay buffers at the free tree's root.
- Sink clusters of up to 30 sinks within 60 um on two levels gave every branch one depth.
  Four settings were tried on the placed lane before the run, judged by the spread of register latency at SS:

  .. list-table::
     :header-rows: 1

     * - Clusters
       - Free registers (ps from the mean)
       - All registers (ps)
     * - builder's own choice
       - -13.5 to +33.2
       - 47
     * - 16 sinks, 30 um
       - -7.9 to +16.9
       - 68 (one gated branch 48 ps early)
     * - 30 sinks, 60 um, two levels
       - -9.2 to +17.4
       - 31
     * - 20 sinks, 40 um, two levels
       - +1.2 to +26.1
       - 51

- ``cts_after.tcl`` reads the lane's SDC again with ``clock_tree_built``, hangs each SRAM on a new BUFx12 placed beside a driver of the free tree that arrives 55 to 110 ps ahead of the mean, reads the SDC again, and repairs setup with 10 ps of margin and then hold with the placement's 10 ps.
  A first attempt hung the SRAM pins straight on an upper net of the free tree: the two pins and their 30 to 47 um of wire slowed that branch, and port registers below it ended 63 ps after the mean.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005, stock tree
     - After the tree
     - After global routing
   * - Register latency at SS (min / mean / max)
     - up to 427 ps, 309 ps of skew
     - 302 / 316 / 334 ps
     - 309 / 326 / 348 ps
   * - Register latency at FF (min / mean / max)
     -
     - 173 / 182 / 203 ps
     - 177 / 188 / 215 ps
   * - Port registers from the mean, SS
     -
     - -11.8 to +15.8 ps
     - -14.0 to +19.8 ps
   * - Port registers from the mean, FF
     -
     - -7.1 to +18.5 ps
     - -8.4 to +24.9 ps
   * - Clock gates, arrival at SS
     - from 148 ps
     - 141 to 253 ps
     -
   * - Register and gate clock-pin slew at SS
     -
     - 51.5 ps
     - 71.7 ps
   * - Tree cells
     -
     - 335 buffers, 16 delay buffers, 110 dummy loads, 2 SRAM buffers
     -
   * - Setup WNS / TNS at SS
     - -152.7 / -867 ps
     - -103.8 / -1,075 ps
     - -113.1 / -609 ps
   * - Hold WNS / TNS at FF
     - -81.7 / -16,100 ps
     - -2.5 / -2.5 ps
     - -3.8 / -22.4 ps
   * - Hold buffers inserted after the tree
     - 4,509
     - 2,894
     - 158 more
   * - Hold buffers in the block
     -
     - 3,309
     - 3,437
   * - Cells
     -
     - 34,654
     - 34,785
   * - Global-route overflow
     -
     -
     - 0 (M3 at 54.7%, the fullest layer)
   * - Step time
     - 5.1 min
     - 4.7 min
     - 10.4 min

Slack is read in the flow with both corners loaded, placement-style estimates after the tree and global-route parasitics after global routing.
The mean is sign-off's, midway between early and late latency, over the registers without the gates and SRAMs.

Paths that the tree cannot mend
-------------------------------

After global routing every failing setup path is one of three kinds, and none of them is a tree or routing problem:

.. code-block:: text

   setup  u_reset_sync.u_stage1/SETN                   -113.1  (rst_n, max delay 943 ps)
   setup  u_extract.u_head_gate.u_cell/ENA              -71.9  (axi_wready, OR2, clock gate)
   setup  beat_hot[2]$_SDFF_PP0_/D                      -57.5  (axi_rid[2], four levels)
   setup  beat_hot[4..7]                          -25.4 to -27.9
   setup  beat_data[13]$_DFF_P_/D                        -0.2
   hold   format[1]$_DFF_P_/D                            -3.9  (cfg_format[1])

- The reset release: ``set_max_delay -ignore_clock_latency 943`` from ``rst_n`` counts its input delay (707 ps) from the register at the mean, so the launch carries the tree's 326 ps of latency while the capture drops its own.
  It met with ideal clocks and can only fail with a built tree, by about the tree's latency less 210 ps.
  The fix belongs in ``constraints/fce_lane.sdc``: the input delay of ``rst_n`` counted from the clock without the reference register, or a bound that adds the latency.
- ``u_head_gate``: ``axi_wready`` reaches the gate's enable through one OR2, so a partition input drives a clock-gating check.
  The gate must be clocked ahead of its 257 registers by its own delay and its subtree's (the gate at 176 ps against registers at 316 ps), so the enable loses about 150 ps against a path that keeps only 25% of the period.
  This is the RTL's clock gating, and no tree can repair it: the enable needs a register or the gate's load a flop-enable instead.
- ``beat_hot``: ``axi_rid`` still decodes through four levels before its register (noted in run 004).
  Its shortest branch needs hold buffers, and the hold repair put them on the shared input net, where they add 130 ps to the long branch.
  The direct ``axi_rdata`` inputs fit both checks only just, since a hold buffer costs about four times its FF delay at SS.

Hold repair inserted 2,894 buffers after the tree.
Before the repair, 1,726 of the 2,026 failing endpoints were scan-shift paths (``SI``) between neighbouring registers on branches up to 30 ps apart, and about 400 were the port inputs, which sign-off times from the mean with a minimum delay of 0.
A chain order that follows the tree's leaves after the tree would remove most of the shift buffers.

.. image:: 006-lane.png
   :alt: fce_lane after global routing

Detailed routing
----------------

Detailed routing started from the global-route database at six threads.
Its first pass took 23 minutes and left 15,783 violations, most of them on M2 and M3 beside the cells' pins:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0    893      0    273      0     77      0      8
   Metal Spacing      244    374      0    934      0    104      0     86
   Recheck              7   2322      0   1519      0    360      0     48
   Short                0   1421     69    515      9     92     17     78
   eolKeepOut           0   4824      0    869      0    356      0     33

The second pass had brought the count to 11,831 at 30% after another 9 minutes, at about 40 minutes a pass.
The run was stopped there, unfinished, to leave the cores to the order partition's clock tree.
The lane has therefore no routed database, no DRC count, no antenna check and no fill yet.
The 3,437 hold buffers crowd the rows next to the AXI4 pins, which may explain much of the M2 count, but where the violations lie was not examined.

Clock-pin slew at typical
-------------------------

The flow loads SS and FF only, so slew at typical was read in a separate session with the TT libraries on the global-route database, with the tree's wires estimated on M5.
Every register and gate clock pin stays below 43 ps, under sign-off's 60 ps.
The SRAM clock pins do not: ``u_sector_hi`` reads 107 ps and ``u_sector_lo`` 76 ps.
Each SRAM buffer stands beside its driver and drives the 41 to 59 um wire to the pin, whose 25 fF load makes the wire's RC the larger part of the slew.
The buffer belongs beside the SRAM's clock pin instead, where it drives only the pin and leaves the wire to the tree's driver.
The flow now places it there.
On a copy of the tree taken before timing repair, that gave 19.5 ps at both SRAM clock pins at typical, clocked the SRAMs 33 and 39 ps ahead of the mean, and moved the port registers to -12.8 to +22.8 ps at SS and -7.6 to +22.7 ps at FF, since the tree's branch now carries the wire.
The run itself was made before this change, with the flow of commit 5600c66.

Open points
-----------

- ``constraints/fce_lane.sdc``: the bound on the reset release has to allow for the tree's latency.
- RTL: ``axi_wready`` into ``u_head_gate``'s enable and the ``axi_rid`` decode ahead of ``beat_hot`` need registers next to the pins.
- Scan chains reordered after the tree by clock leaf, so that shift paths stay on one branch and need no hold buffers.
- Detailed routing of the lane to zero violations, then antenna check and fill; ASAP7's technology LEF has no antenna rules, so that check can only pass.

Not checked
-----------

The typical slew figures rest on estimated wires, not on extraction.
The order partition had no clock tree run.

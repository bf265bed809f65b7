013: lane clock tree rebuilt, lane to GDS and its second sign-off run
=====================================================================

Run 010's sign-off of the lane failed ``slack`` at the write port's registers and ``clocks`` on clock-pin slew, both traced to the clock tree.
This run rebuilt the lane from its placed database of run 010 (whose inputs are unchanged) with the tree edits of ``flow/fce_lane/cts_after.tcl``, routed it to GDS and ran ``signoff run signoff/fce_lane.toml``.
The RTL is that of commit 0b23e2b and the flow that of commit b781200.
The tree and global routing ran at three threads, detailed routing at eight beside two other routing runs, and the final stage at eight.

Cause
-----

A reading of run 010's routed database with its extracted parasitics showed where the late port registers came from:

- The tree builder drives the 637 registers on the free clock (``clk_regs``, most of the port registers among them) from a branch behind five delay buffers of 25 ps each, which it added to balance that branch against the clock gates' branches.
  Every leaf of the branch arrived 23 to 39 ps after the mean of all 5,753 registers, while the gated branches arrived from 21 ps before the mean to 22 ps after it.
  A late port register costs its output paths setup, and its input paths hold buffers, whose delay at SS costs setup in turn.
- The worst clock-pin slews (90.9 ps at SS, 78.3 ps at TT) sat on leaves of up to 31 sinks spread over the clustering's 60 um, where the routed wire was longer than the estimate.

Tree edits
----------

After the builder, before the common script hangs the SRAMs on the tree and repairs timing:

1. Each clock net driven by a tree buffer whose worst clock pin exceeds 45 ps of slew at SS, as placement estimates it, keeps the half of its sinks nearest its driver.
   The other half moves to a copy of the driver, fed from the same net and placed at their centre, so both halves keep their depth.
   14 nets were split, among them the two free-register leaves of run 010's worst slew.
2. The free registers' branch loses as many of its delay buffers as its offset from the mean calls for.
   It was measured at +16.7 ps, one buffer of 25 ps was removed, and the branch now sits about 8 ps before the mean.
3. The block's SDC is read only after these edits, because ``at_mean_arrival`` fixes its reference register at the first reading and a later reading cannot move it.

After timing repair, nets over 55 ps are split once more by the same rule (three nets).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - This run
   * - Port registers from the mean at SS, after the tree
     - +2.5 to +47.9 ps
     - -17.7 to +14.6 ps
   * - Port registers from the mean at SS, routed (flow's report)
     - -2.9 to +44.6 ps
     - -22.5 to +20.1 ps
   * - Hold buffers, routed
     - 3,860
     - 3,434
   * - Worst clock-pin slew at SS, routed
     - 90.9 ps
     - 64.9 ps
   * - Worst clock-pin slew at TT (sign-off)
     - 78.3 ps
     - 57.1 ps
   * - Setup WNS / TNS at 0.943 ns, routed (flow's report)
     - -31.6 / -2,559 ps
     - -46.4 / -712 ps
   * - Hold WNS at FF, routed (flow's report)
     - -13.2 ps
     - -8.0 ps
   * - Cells
     - 35,022
     - 34,596
   * - Utilization
     - 48.52%
     - 48.14% (``make measure-utilization``)
   * - SLVT share
     - 12.76%
     - 12.61% (``make measure-slvt``)

Detailed routing took 102 minutes, from 8,309 violations after the first pass to 0 after the seventh.

Sign-off
--------

``signoff run signoff/fce_lane.toml`` at 0.9804 ns passed 24 checks, among them routing, DRC, LVS, equivalence, RTL match, crossings, gate simulation, coverage, mutants, power (20.9 mW) and IR drop (0.51%).
``clocks`` met its limits (clock-pin slew at TT 57.1 ps against 60 ps, port skew 22.5 ps) and failed only on its pending row, which was removed.
It failed two others:

.. code-block:: text

   OPEN  slack       setup/func/SS: -0.036419 ns, axi_rdata[23] to beat_data[23]$_DFF_P_/D; 26 of 11804 endpoints miss
                     hold/func/FF: -0.008049 ns, axi_rdata[109] to beat_data[109]$_DFF_P_/D; 2 of 11803 endpoints miss
   FAIL  electrical  slew/func/SS: 12 pins over; worst beat_data[17]$_DFF_P_/SE 0.3387 ns (at most 0.32)

- ``slack``: run 010's output misses on ``axi_wdata`` and its hold misses on ``axi_wready`` are gone.
  All the misses are now on the 256 ``axi_rdata`` inputs into the ``beat_data`` registers.
  At FF these paths need about 45 ps of delay, hold margin included, and the flow met that with up to four BUFx2 hold buffers, which take about 150 ps at SS out of a budget of about 160 ps.
  Registers at the mean leave the window too narrow, and moving the branch earlier would trade the same delay against the output ports on it.
  Hold buffers with a lower SS-to-FF delay ratio (SLVT BUFx2 is 1.63 against 1.90 for RVT), or a hold margin of zero at these inputs, are the next steps.
- ``electrical``: 12 scan-enable pins of ``beat_data`` registers, all on one net of the scan-enable tree (``place5476``, BUFx6f, 56 loads), reach 339 ps at SS.
  Run 010 passed this item, so the net changed with the new tree and repair.
- ``record`` stays pending until a run meets slack.

.. image:: 013-lane.png
   :alt: fce_lane routed with the rebuilt tree

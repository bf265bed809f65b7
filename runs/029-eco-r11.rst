029: release 1.1, the ECO's new gate on its own clock buffer, and sign-off of both ECO'd tops
===========================================================================================

Run 028's two sign-off runs ended after its record was written.
This run found the cause of the port-skew miss at 1.06 GHz and of the goal's name clash, fixed both (commit daa9301), ran ``make top-eco-r11`` and ``make top-eco-r11-1g06`` again from run 024's routed tops (four threads each, side by side), and signed off both ECO'd tops with ``--record``.
Both now give SIGNOFF OPEN: every check passes except the 1% goal, which three tries missed and which stays in ``signoff/pending``.

End of run 028's sign-off
-------------------------

.. code-block:: text

   fce_top_r11       drc PASS (5,010 s), levels PASS, goals OPEN (1.6664), record ERROR (no row yet)
                     SIGNOFF FAIL fce_top_r11 (not signed off): 30 passed; failed: record; open: goals
   fce_top_r11_1g06  drc PASS (4,997 s), levels PASS
                     FAIL clocks: port_skew/func/SS/clk: 0.050872 ns (at most 0.04715), scan_head[3]$_DFF_P_/CLK at
                          0.6826, mean 0.6317; 5 of 78 port registers over (also at TT and FF)
                     OPEN goals; error eco_disturbed_pct: eco_disturbed_pct is already a figure; give the formula
                          another name
                     SIGNOFF FAIL fce_top_r11_1g06 (not signed off): 29 passed; failed: clocks, record; open: goals

Port skew at ``scan_head``
--------------------------

The capture clock path of ``scan_head[3]`` at SS, read with OpenSTA on the released 1.06 GHz top and on run 028's ECO'd top, each with its sign-off SPEF:

.. code-block:: text

                                                      fanout  cap (fF)  delay (ps)  arrival (ps)
   released  clkbuf_0_clkbuf_clk_own_registers_net/Y      2       6.0        23.8        1425.4
             clkbuf_1_0_0_clkbuf_clk_own_registers_net/Y 11      33.3        35.3        1460.7
             scan_head[3]$_DFF_P_/CLK                                                    1564.7
   run 028   clkbuf_0_clkbuf_clk_own_registers_net/Y      3      19.1        25.5        1428.5
             clkbuf_1_0_0_clkbuf_clk_own_registers_net/Y 11      34.5        50.5        1479.0
             scan_head[3]$_DFF_P_/CLK                                                    1583.7

The plan clocked the new gate from the net two buffers above its registers' released leaf, the output of ``clkbuf_0_clkbuf_clk_own_registers_net``.
The gate sits among its registers, so its clock pin added 13 fF of wire to that net.
The driver's slew rose, the next buffer took 15 ps longer, and every register under that branch, the scan heads among them, came about 19 ps later than in the release.

The plan now puts a new BUFx12, ``clkbuf_eco_tap_u_status.u_order_gate``, beside that driver, fed from the net above it. The new buffer drives the gate's wire.
The gate's branch keeps the same number of buffers from the trunk as the released leaf had, and the released net carries one buffer input more.
The new buffer falls under ``clkbuf_eco_*`` in the ``[frozen]`` except list.

The goal's name
---------------

``fce_top_r11_1g06`` held two goals named ``eco_disturbed_pct``: the ECO's, at most 1%, and the 1.06 GHz revision's own, at most 2%, which ``scripts/eco_configs.py`` had copied.
The revision's goal counts against the base revision's database, which its ``[frozen]`` part named. That part is replaced in the ECO's configuration, so the script now drops the goal together with it.
Run 028's record read the error as a clash with a figure that sign-off computes itself. That reading was wrong.

The ECO
-------

.. code-block:: text

   plan: cells added 286 (registers 9, clock gates 1, clock buffers 5, logic 271, ties 0)
   new gate u_status.u_order_gate.u_cell clocked by the new buffer clkbuf_eco_tap_u_status.u_order_gate, which
     sits beside clkbuf_0_clkbuf_clk_own_registers_net, two buffers above the released leaf
     clknet_leaf_7_clkbuf_clk_own_registers_net, and takes that buffer's input net
   planned netlist against the patched synthesis: 7349 endpoints, 0 failures
   r11       routed: setup 29.8 ps at SS, hold -9.8 ps at SS and -25.1 ps at FF
             repair: 0 faster flavours, 44 hold buffers on 32 endpoints
   r11_1g06  routed: setup -7.6 ps at SS, hold -9.8 ps at SS and -25.1 ps at FF
             repair: 17 faster flavours, 44 hold buffers on 32 endpoints
   PASS equivalence of the database to the patched synthesis (0 endpoint or clock failures, 0 scan problems)
   run times (r11_1g06): synth 80 s, plan 212 s, layout 1994 s, repair 1460 s, final 373 s, report 128 s

.. list-table::
   :header-rows: 1

   * - Figure
     - base (release 1.0)
     - r11
     - 1g06 (release 1.0)
     - r11_1g06
   * - Setup WNS at SS, function (sign-off)
     - +51.3 ps
     - +29.9 ps
     - +32.6 ps
     - +11.9 ps
   * - Setup TNS at SS (ECO stage)
     - 0
     - 0
     - 0
     - 0
   * - Hold WNS, function (sign-off, worst corner)
     - +10.1 ps
     - +5.4 ps at FF
     - +10.1 ps
     - +5.3 ps at FF
   * - Port skew of ``clk`` at SS (sign-off)
     - 
     - 36.2 ps (scan_head[3]; limit 49.02)
     - 35.5 ps
     - 36.2 ps (limit 47.15; 50.9 in run 028)
   * - Cells added (hold buffers among them)
     -
     - 351 (44)
     -
     - 351 (44)
   * - Cells removed, resized, moved
     -
     - 72, 0, 0
     -
     - 72, 17, 0
   * - Added and moved against the placed cells (goal)
     -
     - 1.6569% (at most 1%)
     -
     - 1.6569%
   * - Nets rerouted (DEF against the source; not released among them)
     -
     - 806 (111)
     -
     - 806 (111)
   * - SLVT share (ECO stage)
     - 5.49%
     - 5.51%
     - 5.49%
     - 5.51%

The added cells count the 21 registers that take the patched synthesis's names.
The fourth column's release figures are from run 024.

Sign-off
--------

``signoff run signoff/fce_top_r11.toml --record -j 6`` on this run's database:

.. code-block:: text

   PASS lock size structure equiv placement design grid crossings frozen parasitics electrical slack corners bench
        rtl routing clocks exceptions constrained sdc macros gatesim power coverage lvs mutants ir drc levels faults
   PASS  drc          3 of 3 items passed, 4827 s
   OPEN  goals        2 of 3 items passed, 0 s
         fail eco_disturbed_pct: 1.6569 (at most 1) [open: three tries (runs 027, 028): ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=104.67 period_ns=0.9804 setup_slack_ns=0.029941 hold_slack_ns=0.005389 ... eco_disturbed_pct=1.6569
   SIGNOFF OPEN fce_top_r11 (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, record

   frozen clock_tree pass 0 changes; pins, pin_order, outline pass 0 changes; listed pass
   clocks port_skew/func/SS/clk pass 0.036197 ns (at most 0.04902), scan_head[3]$_DFF_P_/CLK at 0.6666, mean 0.6304
   electrical port_buffers pass 0 ports meet logic with no buffer or pad between

The first ``fce_top_r11_1g06`` run was stopped once ``clocks`` had run. Port skew then passed, and the one failing item was ``pending/port_skew``, a pending row under which nothing failed any more.
The row was removed, and the run started again with ``--record``:

.. code-block:: text

   PASS lock size structure equiv placement design grid crossings frozen parasitics electrical slack corners bench
        rtl routing clocks exceptions constrained sdc macros gatesim power coverage lvs mutants ir drc levels faults
   PASS  drc          3 of 3 items passed, 5081 s
   OPEN  goals        2 of 3 items passed, 0 s
         fail eco_disturbed_pct: 1.6569 (at most 1) [open: ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=107.31 period_ns=0.943 setup_slack_ns=0.011853 hold_slack_ns=0.005348 ... eco_disturbed_pct=1.6569
   SIGNOFF OPEN fce_top_r11_1g06 (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, record

   slack setup/func/SS pass 0.011853 ns, u_status.lookup_slot[0]$_DFF_P_/QN to u_status.order_address[16]$_DFF_P_/D
   slack hold/func/FF pass 0.005348 ns, u_status.order_address[59]$_DFF_P_/QN to u_status.error_address[38]$_DFF_P_/SI
   clocks port_skew/func/SS/clk pass 0.036163 ns (at most 0.04715), scan_head[3]$_DFF_P_/CLK at 0.6665, mean 0.6303
   ir drop/VDD pass 0.56857 %, drop/VSS pass 0.76029 %
   frozen clock_tree, pins, pin_order, outline pass 0 changes

Project checks on this run's databases
---------------------------------------

.. code-block:: text

   make scan-shift-top REVISION=r11       shifts 2942, chains 12, errors 0, SCAN PASS
   make scan-shift-top REVISION=r11_1g06  shifts 2942, chains 12, errors 0, SCAN PASS
   make xcheck-r11, make xcheck-r11-1g06  register reads 19, errors 0, XCHECK PASS (each)
   make flat-timing REVISION=r11
     PASS setup/func/SS: worst 19.3 ps   lane3_axi_wready -> u_lane3/u_extract.read_entry[13]$_SDFFE_PP0P_/D
     PASS hold/func/FF and hold/shift/FF: worst 2.6 ps  u_lane1/u_extract.g_sector[4].sector[56] -> ...[5].sector[56]/SI
     PASS port_skew: port registers -19.9 to +19.0 ps from the mean, against 30.0 ps
   make flat-timing REVISION=r11_1g06
     PASS setup/func/SS: worst 1.7 ps    lane3_axi_wready -> u_lane3/u_extract.read_entry[13]$_SDFFE_PP0P_/D
     PASS hold/func/FF and hold/shift/FF: worst 2.6 ps, the same path
     PASS port_skew: port registers -19.9 to +19.0 ps from the mean, against 30.0 ps
   make handoff-r11  handoff: r11 in build/handoff/r11; handoff: r11_1g06 in build/handoff/r11_1g06; every
                     sign-off constraint file read back with PASS

The flat worst paths are the released ones, inside and into the lanes; the ECO's paths are not among them.

Release bars
------------

``signoff run --release -j 7`` on this run's databases, both side by side, from the checkout of commit aded9d9.
``record`` now compares with the rows written above:

.. code-block:: text

   FAIL  goals        2 of 3 items passed, 0 s
         fail eco_disturbed_pct: 1.6569 (at most 1) [open: ...]
   SIGNOFF FAIL fce_top_r11 (not signed off): 31 passed; failed: goals; not applicable: antenna, rebuilt
   SIGNOFF FAIL fce_top_r11_1g06 (not signed off): 31 passed; failed: goals; not applicable: antenna, rebuilt

Under the release bars the open goal fails, and nothing else does, so release 1.1 is not released.

Not done
--------

- ``make signoff`` end to end (53 steps) from a clean checkout.
- The 1% goal: 351 cells added at both revisions (1.66%). The best was 330 (1.56%, run 028). Three tries have missed it, and it stays in ``signoff/pending``.

Weaknesses
----------

- The repair stage sizes its hold-buffer chains from constants (18 ps a buffer at SS, 10 ps at FF), not from the cells' delays.
- Flat timing's port-register spread covers the partitions' port registers. The top's own port registers are judged only by sign-off's ``clocks`` check.
- The fix of the port skew rests on one case: the new gate's placement. No check in the ECO stages measures a released clock net's load before and after.

.. image:: 029-r11.png
   :width: 480

The ECO'd base top of this run (``eco/top_eco_image.tcl``), with the added cells highlighted.

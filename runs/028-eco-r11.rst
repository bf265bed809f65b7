028: release 1.1, the functional ECO on both revisions' routed tops, second and third tries
===========================================================================================

``make top-eco-r11`` and ``make top-eco-r11-1g06`` ran twice more on run 024's routed tops, four threads each side by side.
The second try (commit 9bfcc5d) changed how the plan carries the patch into the database.
The third try (commits 30a123a and 29d5260) kept that plan, fixed the new clock gate and the choice of driver for new inputs, and moved hold repair to the routed database.
The third try meets setup and hold in the stages' own timing at both revisions, at 1.56% to 1.67% of the top's instances added against the 1% target.

Plan
----

Run 027 replaced the whole cone of each of the 177 changed endpoints.
The plan now keeps the released cones and changes them where the patch needs it:

- An endpoint whose new function a released cone computes with one input rewired takes that cone over. ``order_address`` takes the released address mux of ``error_address`` with its register input moved to the complement of ``oerr_addr`` (64 cones, one inverter each), and ``error_address`` loads ``order_address`` through an inverter, or through its released NOR2 for bits 7 to 0.
- Endpoints that differ from their released function only while a new register is high get that register on the released nets where it matters. The ``ERROR_ADDR`` word selects of the read mux (``_08216_`` and ``_08224_``, 28 loads each) and five ``STATUS`` terms take ``| hidden``, so all 32 bits of ``apb_prdata`` keep their released read path.
- The read-path endpoints differ only when a read of an ``ERROR_ADDR`` word meets ``hidden``, which random patterns never hit. SAT counterexamples from ABC for those 29 endpoints now seed the simulation's last patterns.
- A new input on a port's net takes the port's buffer, as sign-off wants.

.. code-block:: text

   cells added 285 (registers 9, clock gates 1, clock buffers 4, logic 271, ties 0)
   cells removed 72 (registers 0)
   released cones taken over with one input rewired 66
   released nets patched with a new register 7
     patch _08216_ | u_registers.hidden at 28 loads
     patch _08224_ | u_registers.hidden at 28 loads
   planned netlist against the patched synthesis: 7349 endpoints, 0 failures

Second try
----------

With this plan both revisions routed clean and stayed equivalent to the patched synthesis, at 334 cells added (1.58%).
A partial sign-off of ``fce_top_r11`` (``--only frozen,crossings,electrical,slack``) then passed ``frozen`` and ``crossings`` and the slew limits.
It still failed the following:

.. code-block:: text

   fail setup/func/SS: -0.094443 ns, u_status.lane_error[7]$_SDFF_PP0_/QN to u_status.u_address_gate.u_cell/ENA
   fail hold/func/SS: -0.11991 ns, u_sequencer.meta_full[2]$_DFF_P_/QN to u_status.order_address[2]$_SDFF_PP0_/SI; 66 of 8147 endpoints miss
   fail port_buffers: 3 ports meet logic with no buffer or pad between: apb_paddr[7], apb_paddr[8], apb_paddr[9]

There were three causes:

- The synthesized ``ICGx1`` of the new gate drove four leaf buffers. Routed, it took 108 ps at FF with 89 ps of slew, so ``order_address`` was clocked about 110 ps later than before and the paths into it missed hold.
- The plan connected new inputs to the nearest buffered copy of their nets. The new gate enable then took the lookup select behind a BUFx3 with 33 loads, which cost 109 ps.
- A slip in the same copy choice left three port nets unbuffered.

Third try
---------

- The new gate is an ICGx4, clocked from the net above its registers' released leaf buffer.
- New inputs move only from a port to its buffer, and new logic is LVT.
- Hold is no longer repaired on the layout's placement estimates. In a first run of this setting they put the new gate's leaves 50 ps early and asked for 238 buffers.
- A new stage, ``repair``, extracts the routed database and swaps the cells of paths that miss setup at SS to faster flavours. It then puts chains of hold buffers ahead of endpoints that miss hold at SS or FF, routes the touched nets and hands the result to ``final``.
- On release 1.0's base top, the repair stage finds nothing to do and routes clean.

.. code-block:: text

   r11       routed: setup 23.9 ps at SS, hold -9.9 ps at SS and -32.5 ps at FF
             repair: 0 faster flavours, 47 hold buffers on 32 endpoints
   r11_1g06  routed: setup -17.6 ps at SS, hold -5.5 ps at SS and -27.9 ps at FF
             repair: 24 faster flavours, 24 hold buffers on 13 endpoints
   PASS equivalence of the database to the patched synthesis (0 endpoint or clock failures, 0 scan problems)

.. list-table::
   :header-rows: 1

   * - Figure (ECO stage's timing on the final extraction)
     - base, before
     - r11, after
     - 1g06, before
     - r11_1g06, after
   * - Setup WNS at SS, function
     - +49.6 ps
     - +22.6 ps
     - +30.9 ps
     - +15.8 ps
   * - Setup TNS at SS
     - 0
     - 0
     - 0
     - 0
   * - Hold WNS at FF, function
     - +9.3 ps
     - +5.1 ps
     - +9.3 ps
     - +5.3 ps
   * - Hold WNS at FF, shift
     - +13.5 ps
     - +10.3 ps
     - +13.5 ps
     - +6.3 ps
   * - Cells added (hold buffers among them)
     -
     - 353 (47)
     -
     - 330 (24)
   * - Cells removed, resized, moved
     -
     - 72, 0, 0
     -
     - 72, 24, 0
   * - Added and moved against the placed cells
     -
     - 1.67% (353 of 21,184; target 1%)
     -
     - 1.56%
   * - Nets rerouted (DEF against the source)
     -
     - 807
     -
     - 805
   * - SLVT share
     - 5.49%
     - 5.51%
     - 5.49%
     - 5.52%

The counts of added cells include the 21 registers that take the patched synthesis's names (``error_address`` and ``error_flags`` with a new type suffix, ``order_address[7:0]``).

The 1% target
-------------

Three tries missed the 1% target: 705 cells added in run 027 with whole cones, 334 with cone reuse, and 353 and 330 with the routed hold repair.
The patch alone sets a floor well above the 212 cells that 1% allows:

- 9 registers and a clock gate;
- two inverters for each of the 64 address bits, since the scan flops have only QN;
- about 100 cells of report logic;
- 21 renamed registers;
- whatever hold repair the re-clocked ``order_address`` needs.

The target stays in ``signoff/pending`` with its best figure, 1.56% (330 cells, ``r11_1g06``).

Sign-off
--------

``signoff run`` on each third-try database, started at 11:52 with six threads each, had not ended when this record was written (``drc``, ``levels`` and ``record`` still running).
The checks that had finished are listed below.

.. code-block:: text

   fce_top_r11 and fce_top_r11_1g06 alike, unless noted
   PASS  lock size structure equiv placement crossings grid design frozen parasitics electrical slack corners
         bench rtl coverage routing macros gatesim exceptions constrained sdc power mutants ir lvs faults
         clocks (r11 only)
   FAIL  clocks (r11_1g06): port_skew/func/SS/clk: 0.050872 ns (at most 0.04715), scan_head[3]$_DFF_P_/CLK at
         0.6826, mean 0.6317; 5 of 78 port registers over (also at TT and FF)
   OPEN  goals: eco_disturbed_pct 1.5578 (at most 1), listed in signoff/pending; the configuration's formula
         is named like the figure that sign-off now computes itself ("eco_disturbed_pct is already a figure")

The last reading was wrong: run 029 found that ``fce_top_r11_1g06`` held two goals of that name, the ECO's and the
1.06 GHz revision's own, which ``scripts/eco_configs.py`` had copied (``runs/029-eco-r11.rst``).

The project's own checks pass on the third try's databases.
Flat timing (``make flat-timing REVISION=r11`` and ``r11_1g06``, both modes, SS and FF) passes, with port registers within 20.0 ps of the flat mean.
``make xcheck-r11``, ``make xcheck-r11-1g06`` and ``make scan-shift-top REVISION=r11`` (2,942 shifts, 12 chains, 0 errors) pass too.

Not done
--------

- ``drc`` of both tops, and the verdicts of those two sign-off runs.
- The r11_1g06 port skew at its ``scan_head`` registers.
- Renaming the goal's formula.
- The scan shift of ``r11_1g06``.
- ``make handoff-r11``, ``--record`` and ``--release``.
- ``make signoff`` end to end.

.. image:: 028-r11.png
   :width: 480

The ECO'd base top (``eco/top_eco_image.tcl``), the added cells highlighted.

014: top level routed to GDS and its first sign-off run
=======================================================

This run finished the top's detailed routing from run 011's global-route database, wrote its GDS with the routed partitions of runs 012 and 013 merged in, and ran ``signoff run signoff/fce_top.toml`` on it.
The top's netlist, placement, tree and global routing are those of run 011 (RTL of commit 0b23e2b), built over the lane's global-route views of run 010 and the order partition's routed views of run 009.
Sign-off and the project's checks read the partitions' views written from their routed databases of runs 012 and 013 (``-D views=build/top_views_signoff``), one corner a session.
The lane's LEF from run 013 equals the one that the top was routed over, apart from its header.
Detailed routing ran at twelve threads beside the partitions' runs, and the final stage at four, with the flow of commit c02d754.

Detailed routing
----------------

Detailed routing took 124 minutes, from 11,162 violations after the first pass to 0 after the thirteenth:

.. code-block:: text

   pass 0   11,162 violations   19.9 min
   pass 1    3,287              28.0 min
   pass 2    2,856              24.3 min
   pass 3      465              22.9 min
   pass 4      239              11.0 min
   pass 5 to 9  192, 186, 179, 160, 143   2 to 5 min each
   pass 10 to 12  4, 4, 0

The 192 violations in the router's report after the sixth pass all lay within 7 um of the south edge, in the port-buffer strips under the lanes' AXI4 pins, where run 011's first global route overflowed.

GDS
---

The first GDS merge stopped with ``LEF Cell 'fce_lane' has no matching GDS/OAS cell``: the top's flow did not name the partitions' layouts.
The top now lists them under ``ADDITIONAL_GDS``, and flow_stage counts their content at the final step only.

Sign-off
--------

The table gives the top's figures as the flow's final report saw them, over the views the top was built on, and as sign-off saw them, over the routed partitions' views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's final report, 0.943 ns
     - Sign-off, 0.9804 ns
   * - Setup WNS at SS
     - -53.0 ps (``u_status.error_address[33]``)
     - -76.4 ps, 144 endpoints (``lane3_axi_rdata[127]`` into lane 3)
   * - Hold WNS
     - -35.8 ps at FF (``u_lane3/axi_wready``)
     - -7.6 ps at SS, -3.9 ps at FF (``cb_aw_addr[32]`` into ``u_table``), 1 to 7 endpoints
   * - Register latency at SS (min / mean / max)
     - 546 / 602 / 647 ps
     -
   * - Clock-pin slew
     - 72.1 ps at SS
     - 60.5 ps at TT on 3 of 3,095 pins (limit 60)
   * - Own cells
     - 25,006, with 9,961 hold buffers
     -

The run ended with:

.. code-block:: text

   SIGNOFF FAIL fce_top (not signed off): 25 passed; failed: ir, slack, clocks, levels, record; not applicable: frozen, antenna, rebuilt, faults

Among the 25 are electrical, crossings, structure, equivalence, RTL match, gate simulation, coverage, mutants, routing, LVS (the partitions traced to their pins), DRC (0 violations on the 216 of 1,078 windows that sign-off drew), power (2.37 mW for the top's own cells) and macros.
The failures:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.076398 ns, lane3_axi_rdata[127] to u_lane3/axi_rdata[127]; 144 of 8268 endpoints miss
                 hold/func/SS: -0.007553 ns, cb_aw_addr[32] to u_table.cb_address_q[32]$_DFF_P_/D; 1 of 8123 endpoints miss
                 hold/func/FF: -0.003898 ns, the same path; 7 of 8123 endpoints miss (and alike in the shift mode)
   FAIL  clocks  slew/func/TT: 60.513 ps (at most 60), u_status.order_address[13]$_DFF_P_/CLK; 3 of 3095 pins over
   FAIL  ir      drop/VDD: 7.305 % (at most 1), 51.1 mV at delaybuf_13_clk (294.3, 132.57)
                 drop/VSS: 6.8957 % (at most 1), 48.3 mV at delaybuf_19_clk (198.45, 137.16)
   FAIL  levels  fce_lane: no run of its own has judged this GDS
                 fce_order: no run of its own has judged this GDS
   ERROR record  runs/signoff.csv has no row for fce_top

- ``slack``, setup: the worst path from lane 3's ``axi_rdata`` pins passes six hold buffers (about 200 ps at SS) that the top's repair added in run 011 against the lane's global-route views, where lane 3's inputs missed hold by up to 50 ps.
  Over the routed lane of run 013 they are no longer needed, and they take the setup.
  Lane 3's clock pin is reached over a 200 um wire from a BUFx16f beside lane 2, and arrives with 268 ps of slew at SS.
- ``slack``, hold: ``cb_aw_addr[32]`` reaches its register with too little delay at SS and FF by up to 7.6 ps.
- ``clocks``: three clock pins of ``u_status`` exceed the TT slew limit by 0.5 ps.
- ``ir``: the drop peaks at the clock delay buffers in the channel between the rows, which the top's grid feeds from the M8 crossing points of ``signoff/fce_top.sources.toml``; the grid over the channel is to be reworked.
- ``levels``: in the full run this check came first, while both partitions' runs were still writing their reports, and failed on both.
  Run alone afterwards (``--only levels``), it passes the order partition, signed off in run 012, and fails only the lane: ``build/signoff/fce_lane/report.json says FAIL``.
- ``record``: the top has no recorded figures, and they are to be recorded with a run that meets its items.

The top's tree and hold repair must be redone over the routed partitions' views, with a trunk along the channel between the rows that reaches every lane's clock pin with a short wire.

The project's checks
--------------------

- Scan: ``make scan-shift-top`` shifted all 12 chains clean through the routed top with the routed partitions' netlists (446 to 2,877 flip-flops a chain, 2,941 shifts, 1,725 s of simulation).
- Flat timing: ``make flat-timing`` on the routed netlists and parasitics of runs 012 to 014.

  .. code-block:: text

     FAIL setup/func/SS: worst  -96.7 ps  lane3_axi_rdata[127] -> u_lane3/beat_data[127]$_DFF_P_/D
     FAIL hold/func/FF:  worst  -38.9 ps  cb_aw_addr[32] -> u_table.cb_address_q[32]$_DFF_P_/D
     PASS setup/shift/SS: worst 4224.0 ps
     FAIL hold/shift/FF: worst  -42.7 ps  cb_aw_addr[32] -> u_table.cb_address_q[32]$_DFF_P_/D
     FAIL port_skew/u_lane3/clk: 547 port registers -63.7 to -21.1 ps from the mean, against 30.0 ps (func, SS)

  Flat, lane 3's registers come 21 to 64 ps before the mean of the whole hierarchy at SS and the order partition's 25 to 42 ps after it, which the top's run, timed on the views, does not show.
- Measurements on the routed databases: SLVT share of the top 4.09%, channels 6.48 um between the lanes and 6.75 um between the rows, the top's port registers within 26.0 ps of its own mean at SS (``make measure-port-clock``).
- Hand-off views of every level, from the routed databases with the partitions' views of runs 012 and 013, were written by ``scripts/handoff.py`` into ``build/handoff``.

.. image:: 014-top.png
   :alt: fce_top routed

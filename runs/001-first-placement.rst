001: first placement of both partitions
=========================================

Both partitions were taken from RTL through detailed placement with the flow of commit e51f872, side by side at four threads each (``make -j2 place``).
The lane RTL was still uncommitted in the working tree at the time, so this run records the flow rather than a frozen netlist.
The cores had been sized from the first synthesis: lane 110.16 x 130.95 um, order 170.10 x 84.24 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - fce_lane
     - fce_order
   * - Cells at synthesis
     - 33,636
     - 34,502
   * - SLVT at synthesis
     - 19.3%
     - 17.3%
   * - Cells placed (flops)
     - 33,577 (6,342)
     - 34,238 (5,580)
   * - SLVT placed
     - 12.2%
     - 11.5%
   * - Utilization placed
     - 44.56%
     - 42.77%
   * - Setup WNS / TNS at SS
     - +1.2 / 0.0 ps
     - -0.3 / -0.3 ps
   * - Hold WNS at FF
     - +9.4 ps
     - +9.9 ps
   * - Global placement overflow
     - 0.099
     - 0.100
   * - Flow time, RTL to placement
     - 16.6 min
     - 16.6 min

Both partitions miss the trial gate of +20 ps.
The placement repair ran with no setup margin, so it stopped as soon as every endpoint reached zero.
Its margin is now 25 ps, which leaves 5 ps for legalization.

The worst paths are port paths, each within the partition's 25% of the period:

.. code-block:: text

   fce_order (slack ps, levels)
      -0.3   5  axi_wready  ->  axi_wvalid$_SDFF_PP0_/D
       0.9   6  axi_wready  ->  write_state[0]$_DFF_P_/D
       2.6   3  read_addr[25]$_DFFE_PP_/QN  ->  axi_araddr[25]
       2.7   5  oerr_addr[48]$_DFF_P_/QN  ->  oerr_addr[48]
   fce_lane
       1.2   3  axi_arvalid$_SDFFE_PP0P_/QN  ->  axi_arvalid
       1.5   4  ar_len[2]$_DFF_P_/QN  ->  axi_arlen[2]
       3.2   4  axi_rid[2]  ->  beat_hot[1]$_SDFF_PP0_/D

``axi_wready`` in the order partition and ``axi_rid`` in the lane feed logic before their first register, although every partition input is meant to be registered next to its pin.
An output leaves its register through the QN inverter, the port buffer and the wire to the pin: ``axi_arvalid`` arrives at its pin 205 ps after the clock, against the 206 ps that the budget leaves after the 30 ps of uncertainty.

Sizes
-----

The synthesized cell counts are far above the 20,000 and 21,000 planned, with about 6,000 flops in each partition.
The lane placed at 44.6% against 48% routed, which leaves about 3.5 points for the clock tree, the hold buffers after it and the routing repairs, so its core was cut to 110.16 x 128.52 um.
The order placed at 42.8% against 56%, and its core was cut to 170.10 x 71.01 um.

The floorplan check failed the order partition on its macros: place_macro rounds the SRAMs' origin up to the M4 track, which put their top edge 24 nm above the core.
The macro script now steps a macro down by one M4 pitch until it lies inside the core.

Before this run, a first attempt stopped at global placement with -123 ps on ``rst_n`` through the test-mode reset bypass to every flop.
The SDC now bounds the release to the synchronizer at one period and the bypass at the 10 ns shift period.

Not checked
-----------

Nothing was routed, so there is no DRC count, and the clock tree, the hold buffers after it and the routed utilization are still to come.

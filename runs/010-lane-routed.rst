010: lane write port, lane to GDS and its first sign-off run
============================================================

This run made the last RTL changes of the lane, took it from RTL to GDS and ran ``signoff run signoff/fce_lane.toml`` on the result.
The RTL is that of commit 0b23e2b and the flow that of commit aa183d7.
Placement and the tree ran at six threads, and routing and the final stage at eleven.

The write port's RTL
--------------------

Run 006 left two lane inputs that reached logic before their first register: ``axi_rid`` through the slot decode, and ``axi_wready`` into the enable of the clock gate of the 257 write-data registers.
``axi_rid`` is now registered bare, and the decode reads the register.
The write port took three attempts, each synthesized and placed at 0.943 ns:

.. list-table::
   :header-rows: 1

   * - Commit
     - Write-data registers
     - Placed WNS
     - After the tree
   * - run 006
     - clock gate enabled by ``axi_wready``
     - +33.6 ps
     - -71.9 ps on the gate's enable
   * - b71a688
     - load selected by ``axi_wready`` on the free clock
     - -10.9 ps, ``axi_wready`` to ``axi_wdata[95]`` through 9 levels
     - -39.4 ps on the same paths
   * - d8f524e
     - two entries read out through a mux, one read pointer
     - -18.7 ps, ``read_entry`` to ``axi_wdata[225]`` through 7 levels
     - not built
   * - 0b23e2b
     - two entries, sixteen copies of the read pointer, each selecting 16 bits
     - +16.2 ps
     - -62.5 ps, see below

A ready input or a register that selects 257 bits needs a buffer tree of five to nine levels, which does not fit in the quarter period that a port keeps.
With sixteen pointer copies, ``axi_wready`` reaches only the copies and the two count flops, and each copy drives 16 muxes.

Clock tree
----------

The tree settings are those of run 006.
The register latency at SS spans 283 to 352 ps around a mean of 302 ps, and the port registers sit +2.5 to +47.9 ps from the mean.
The latest are the sixteen pointer copies and ``axi_wvalid``, on two leaves of the free tree at 357 to 368 ps, and the ``beat_data`` registers behind ``axi_rdata``.
A late port register costs the output paths and, at the inputs, needs hold buffers whose delay at SS comes out of the setup budget:

.. code-block:: text

   setup  beat_data[31]$_DFF_P_/D          -62.5   (axi_rdata, hold buffers)
   setup  axi_wdata[89] (output)            -37.6   (read_entry[5], 368 ps latency)
   hold                                     -11.5

The tree builder balances the gated branches against the free registers, but it does not place a given register near the mean.
Moving the late port registers to leaves that arrive near the mean, after the tree and before timing repair, is the fix for the next pass, not made here.

Routing
-------

Global routing reserved more of M2 and M3 for pin access than the stock setting (0.50 and 0.35 against 0.25), since the order partition's first detailed-route pass had two thirds of its violations on M2.
It had no overflow, with M3 the fullest layer at 56.9% and M2 at 49.9%.
Detailed routing took 67 minutes at eleven threads:

.. code-block:: text

   pass 0   12,390 violations   17.6 min
   pass 1    1,872              21.7 min
   pass 2    1,295              17.9 min
   pass 3       27               8.9 min
   pass 4        0

The first pass had 12% fewer violations than the order partition's, whose design differs, so the setting's effect is not separated from the design's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global routing
     - Routed, flow's report at 0.943 ns
   * - Setup WNS / TNS at SS
     - -62.5 / -4,482 ps
     - -39.1 / -3,823 ps
     - -31.6 / -2,559 ps
   * - Hold WNS / TNS at FF
     - -11.5 / -104 ps
     - -12.6 / -716 ps
     - -13.2 / -234 ps
   * - Port registers from the mean, SS
     - +2.5 to +47.9 ps
     - -0.4 to +50.7 ps
     - -2.9 to +44.6 ps
   * - Clock-pin slew at SS
     - 92.7 ps
     -
     - 90.9 ps
   * - Hold buffers
     - 3,668
     - 3,860
     - 3,860
   * - Cells
     - 34,835
     -
     - 35,022
   * - Utilization
     -
     - 48.52% (``make measure-utilization``)
     -

Sign-off
--------

``signoff run signoff/fce_lane.toml`` at 0.9804 ns passed 25 checks, among them routing, DRC, LVS, equivalence, RTL match, crossings, structure, electrical, gate simulation, coverage, mutants, power (20.9 mW, 11.9 mW of it in the SRAMs) and IR drop (0.51%, 3.6 mV, against 2%).
The port registers' spread of 44.6 ps passes the clocks check's 5% of the period.
It failed three:

.. code-block:: text

   FAIL  slack   output_setup/func/SS: -0.021412 ns, u_extract.read_entry[5] to axi_wdata[88]; 129 of 392 endpoints
                 setup/func/SS: -0.014156 ns, axi_wready to u_extract.read_entry[7]; 2 of 11804 endpoints
                 hold/func/FF: -0.013327 ns, axi_wready to u_extract.skid_valid; 96 of 11803 endpoints
   FAIL  clocks  slew/func/TT: 78.325 ps (at most 60), fill_slot[0]$_DFFE_PP_/CLK; 46 of 5753 pins over
   ERROR record  runs/signoff.csv has no row for fce_lane

The same slack and slew misses appear in the shift mode, whose setup has +1.97 ns.
All three slack misses are at the write port's registers on the late leaves described above.
The clock-pin slew limit of 60 ps holds at the typical corner, which the flow does not load, and the flow's tree step sets no slew target of its own, so 46 clock pins on the most loaded leaves stay at up to 78 ps (90.9 ps at SS).
The scan shift simulation of the routed netlist passed both chains (2,875 and 2,876 flip-flops, 2,940 shifts, ``make scan-shift-lane``).

.. image:: 010-lane.png
   :alt: fce_lane routed

025: release 1.0.1, the hand-off corrected
==========================================

Release 1.0.1 changes no RTL, constraint, floorplan or sign-off configuration of release 1.0, so its databases are those of run 024 and the release runs of 1.0 stand for it.
It corrects what integration receives: the constraints and databases in the hand-off, the integration notes' figures, and the README's figures and release names.

Constraints and databases in the hand-off
-----------------------------------------

``make handoff`` copied the SDC that the flow wrote with each database.
That file runs ``clk`` at 0.943 ns in both revisions and is the flow's own mode, with ``scan_en`` and ``scan_mode`` free and the flow's multicycle paths on them, so the base revision's hand-off gave integration the wrong period and no sign-off mode.
``scripts/handoff.py`` now writes the sign-off constraints of each level, revision and mode from ``constraints/``: the SDC is read by the timer on the routed database with its SPEF, the kit's SS Liberty and the mode and period that the revision's sign-off configuration sets, and written out self-contained (``scripts/handoff_sdc.tcl``).
Each file is then read back in a fresh session on the hand-off's own netlist, and the step fails unless ``clk`` has the revision's period (10 ns in shift) and ``scan_en`` and ``scan_mode`` are held at the mode's values.
The hand-off also holds each level's routed database and, at the top, the partitions' views that the top was signed off over.

``make handoff HANDOFF_OUT=...`` on run 024's databases, 304 s at four sessions:

.. code-block:: text

   PASS fce_lane.base.func.sdc: clk 980.4 ps, scan_en 0, scan_mode 0
   PASS fce_lane.base.shift.sdc: clk 10000.0 ps, scan_en 1, scan_mode 1
   PASS fce_order.base.func.sdc: clk 980.4 ps, scan_en 0, scan_mode 0
   PASS fce_order.base.shift.sdc: clk 10000.0 ps, scan_en 1, scan_mode 1
   PASS fce_top.base.func.sdc: clk 980.4 ps, pclk 10000.0 ps, scan_en 0, scan_mode 0
   PASS fce_top.base.shift.sdc: clk 10000.0 ps, pclk 10000.0 ps, scan_en 1, scan_mode 1
   PASS fce_lane.1g06.func.sdc: clk 943.0 ps, scan_en 0, scan_mode 0
   PASS fce_lane.1g06.shift.sdc: clk 10000.0 ps, scan_en 1, scan_mode 1
   PASS fce_order.1g06.func.sdc: clk 943.0 ps, scan_en 0, scan_mode 0
   PASS fce_order.1g06.shift.sdc: clk 10000.0 ps, scan_en 1, scan_mode 1
   PASS fce_top.1g06.func.sdc: clk 943.0 ps, pclk 10000.0 ps, scan_en 0, scan_mode 0
   PASS fce_top.1g06.shift.sdc: clk 10000.0 ps, pclk 10000.0 ps, scan_en 1, scan_mode 1

The same check on the top's base function SDC with its period changed to 943 ps fails, as ``make test-handoff`` also shows with 13 bad inputs:

.. code-block:: text

   FAIL fce_top.base.func.sdc: clk period 943.0 ps, not 980.4

Insertion delay for the chip's clock
------------------------------------

The integration notes gave run 021's clock figures from the flow's tree.
They now give the released databases' figures at SS, TT and FF.
Flat timing gained the TT corner for this (``scripts/measure/libraries.tcl`` and ``flat_timing.tcl``); at TT it times setup and reports the latencies.

.. code-block:: text

   make flat-timing MODE=func CORNER=TT                 (and REVISION=1g06, the same latencies)
   PASS setup/func/TT: worst 142.0 ps (0.943 ns: 124.5 ps)  lane3_axi_wready -> u_lane3/u_extract.read_entry[13]$_SDFFE_PP0P_/D
   clk: 30830 registers, latency 450.1 / 482.7 / 509.6 ps (min / mean / max)
   pclk: 448 registers, latency 238.5 / 245.7 / 257.8 ps (min / mean / max)

   run 024, SS and FF:
   clk: 30830 registers, latency 598.1 / 634.9 / 663.4 ps (min / mean / max)   SS
   clk: 30830 registers, latency 366.5 / 395.6 / 422.8 ps (min / mean / max)   FF

The mean of about 396 ps is the FF figure; at SS every register of the die is clocked 634.9 ps after the ``clk`` die pin on average, and the top's own registers 626.8 ps (sign-off of the top), which is near the 640 ps that the notes gave from run 021's tree.
The partitions' views of the release carry the same tree delays as run 021's, since the partitions did not change after it.

Figures of the release
----------------------

The README's targets table now gives release 1.0's figures where run 024 or the release runs measured them, and names an older run only for a figure that the release did not measure (the hold buffers).
The SLVT share of the 1.06 GHz revision was measured anew on run 024's databases:

.. code-block:: text

   make measure-slvt REVISION=1g06
   PASS slvt: fce_lane 10.45% SLVT against at most 28%
   PASS slvt: fce_order 7.33% SLVT against at most 28%
   PASS slvt: fce_top 5.49% SLVT against at most 28%

Ordering models
---------------

``make model`` had not run since commit 3517021 changed the tile pick.
Run as it was, on commit 8d3aab9 (``rumur`` 2025.02.02 from Debian):

.. code-block:: text

   murphi: 36 passed, 0 failed        5 min 34 s, two at a time

The pipeline model had one lane, freed a slot on every completion and knew nothing of the order partition's free register, and the messages model still dispatched in walk order in one lane.
Both now follow the RTL's rule: the pipeline model has two lanes with their own completion registers and the free and pin registers of ``fce_order_slots`` (the lowest free slot of the lane, an allocation winning over a release), and the messages model has three tiles in two lanes with the window pick, the line passed on the dispatch that empties the window, and a failed tile's slot held until its code is restored.
Eight new runs plant faults (design review rows 21 to 23 among them, and the pick as it was before commit 3517021), and each is seen to fail as ``murphi/runs.tsv`` expects:

.. code-block:: text

   make -j2 model
   murphi: 44 passed, 0 failed        13 min 14 s on a shared machine (7 min 9 s with -j4)

``doc/ordering.rst`` lists what the models leave out: two lanes of one or two slots instead of four of eight, status 0 only in the pipeline model (its state count with the error statuses left no room for the variants), and one line in the messages model.
Two new cover points were not shown unhit on a broken model.

Open
----

- The hand-off's Liberty views are written from the constraints in the flow's mode, as before; their arcs were not compared with views written in the sign-off modes.
- ``make test-handoff`` needs run 024's lane database for its write case, so it is not part of CI.

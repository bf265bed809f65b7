036: the RGBA8 rate inside the covered round trip
=================================================

At R + W inside the covered round trip some walks lost the rate of one RGBA8 tile every two cycles, at 32 entries as well as at 64 and 96 (run 034: misses at R + W = 26 to 28 and 34 to 36 at 32 entries, by up to 12 cycles in 2,048 tiles).
Two stalls inside the engine caused them.
This run mends the lane's and leaves the pick's open, because every mend of the pick that was tried overflows the order partition's floorplan.

Cause
-----

In the lane, read beats arriving from L2 always took the sector buffer's single port, because ``rready`` was held high.
A compressed tile's second and third sectors are read into the tile register only a few cycles before its first beat reaches the extractor's buffer stage.
When beats of later tiles arrived in those cycles, the buffer stage lacked its sector, ``advance`` fell and every stage stopped, the beats of the tile then on W included.
Below the covered round trip slots free early, the pick sends a lane several tiles at once, and their read data returns in bunches, so these collisions were frequent.

In the order partition, the pick's single window of eight tiles is reloaded only once empty, so one tile of a full lane holds back the next tiles of every other lane until its lane frees a slot.

Lane
----

Commit 5274934 gives the sector buffer's port to the tile being filled first, then to the staging read of the next tile's first sector, then to arriving beats (lane chapter, Sector buffer).
A beat lands in a register and moves to a second one while the port is busy, and the registered ``rready`` is low while both hold a beat.
In the lane's unit cases ``rready`` was low for at most 3 cycles in a row.
The lane synthesizes to 31,779 cells, against 30,905 in run 035.

With this port order, every sector that a beat needs is in the tile register when the beat reaches the buffer stage, with no cycle to spare on the last sector of a half.
An instrumented copy of the RTL counted 0 cycles with ``missing`` high over 853,504 beats that needed sectors, in the 18 bench runs, the lane's unit cases and 240 random unit runs, 353 of those beats with their last sector arriving in that same cycle, and none in 11 directed unit runs of sparse dispatch.
The wait is kept as a guard.

Commit 2d56bb1 balances the lane tree's free branch over both corners: balanced at FF alone, the new lane's branch lost a delay buffer and its port registers sat up to 36 ps before the mean at global route, against 20.4 ps with the buffer kept.

Pick
----

Three two-window picks were written, each with an older and a newer group of eight, a tile of the newer group going only when no tile of the older one can:

.. code-block:: text

   pick                                        generic synthesis   placed order partition    rate
   single window (commit 20c8c1f, kept)        463 um2             55.12%                    misses at R + W = 36
   windows over one line                       521 um2             not placed                misses at 37 (680 walks), rate_pick 2,004.4
   windows with copies, next line (5274934)    610 um2             57.53%                    every walk to 37 kept
   windows, next line read from the stage      594 um2             not placed                rate and rate_pick pass, not swept
     (commit 73b8769)

The order partition's floorplan check allows 56% placed utilization plus 0.5 points, toward 56% routed within a point on the locked outline, and the design of commit 800bb8f routed at 56.97%.
The picks that keep the rate add 131 and 147 um2 in the generic synthesis, and the one of commit 5274934 added 2.41 points of placed utilization, so commit d594b6d restores the single-window pick, and CI's ``floorplan-order`` step, which failed on commit 0b6d722 with 57.53%, passes again.
Mending the pick needs area recovered elsewhere in the order partition, or another outline, which the locked die area does not allow.

Results
-------

``scripts/throughput_depths.py`` (run 034's method), every walk with the bench's checks passed, on 30 surfaces (``random_000`` to ``random_011`` and ``random_024``, ``random25_0``, ``random75_0``, ``runs01_c3``, ``runs04_c3``, ``runs16_c3``, ``uniform_c1``, ``uniform_c3``, ``mix90_c1_0``, ``mix90_c3_0``, ``mix90_c123_0`` to ``_3``, ``mix60_c123_0``, ``mix25_c123_0``, ``skew_0``, ``skew_1``) at five splits of each sum:

.. code-block:: text

   TABLE_DEPTH 32                     walks   RTL of 20c8c1f (run 034)   lane mended (d594b6d)    lane and pick (5274934)
   R + W 2-35, 37                     4,800   misses at 26-28, 34-35     2000.0 on every walk     2000.0 on every walk
   R + W 36                             150   misses, to 2005.9          31 miss, to 2014.6       2000.0 on every walk
   R + W 38, 39, 40                     450                                                       140, 140, 150 miss

The column of commit 5274934 ran sums 2 to 19 on 8 of the surfaces, and 30 to 37 also on run 034's 200 surfaces (8,000 walks), all at 2000.0.

.. code-block:: text

   TABLE_DEPTH 64 and 96, lane mended (d594b6d)      walks   result
   64: R + W 95-99                                   750     2000.0 on every walk
   64: R + W 100, 101                                300     36 and 14 of 150 miss, to 2009.8 and 2020.0
   96: R + W 159-163                                 750     2000.0 on every walk
   96: R + W 164, 165                                300     26 and 30 of 150 miss, to 2007.8 and 2018.1

With the pick of commit 5274934 every walk kept the rate up to 100 at 64 entries (7,020 walks from 60) and up to 164 at 96 (7,470 from 120), and a few missed at 101 and 165.

``+test=rate`` runs three such walks at 32 entries and ``+test=rate_pick`` a fourth:

.. code-block:: text

   walk                               RTL of 20c8c1f    lane of 5274934, pick of 20c8c1f    RTL of 5274934 or 73b8769
   rate50_rgba8, R = 33, W = 2        2,004.4 (fail)    2,000.0                            2,000.0
   rate50_rgba8, R = 17, W = 17       2,005.9 (fail)    2,000.0                            2,000.0
   rate90_rgba8, R = 13, W = 13       2,001.5 (fail)    2,000.0                            2,000.0
   rate50b_rgba8, R = 18, W = 18      2,000.0           2,015.1 (fail)                     2,000.0

``tb/bench.sh`` passes 18 of its 19 runs on commit d594b6d, ``+test=rate_pick`` failing as listed, and ``tb/bench.sh faults`` catches its 19 planted faults.

``make ci`` passes 17 of 17 steps on commit d594b6d in 1,677 s, with sign-off's function checks at every level:

.. code-block:: text

   fce_top    bench 12 runs, lines 1,148/1,148, branches 551/551, mutants 28/30 and 20/20, planted fault caught (29 failures)
   fce_lane   bench 12 runs, lines 425/425, branches 253/253, mutants 30/30 and 18/20
   fce_order  bench 12 runs, lines 370/370, branches 162/162, mutants 30/30 and 20/20

The surviving mutants:

- ``fce_lane_extract.sv:571``, ``missing`` stuck at 0 (lane, control), and ``fce_lane_extract.sv:518``, the base sector's need stuck at 0 (top): both reach only ``missing``, which no longer rises, so no stimulus tells them apart.
- ``fce_lane_extract.sv:812``, ``entry_last[0]`` stuck at 0 (lane, control), as in runs 024 and 032.
- ``fce_lane_extract.sv:202``, bit 161 of the staging register stuck at 1 in the header bits (top).

On the RTL of commit 5274934 the same checks passed with the top at 27/30, its third survivor being bit 2 of ``older_lanes`` stuck at 1 in that commit's pick, which 600 walks at R + W = 26 to 37 did not tell apart.

Layout
------

The order partition's RTL is that of commit 800bb8f again, so run 032's layout of it stands (56.97% routed).
The lane of commit d594b6d was laid out anew from its RTL, by the steps of ``make signoff`` run by hand in a clone under ``/work``: ``lane-grt`` at 8 threads, then ``lane-eco`` from the global-route database with no edits, and ``signoff run signoff/fce_lane.toml``.

.. image:: 036-lane.png
   :width: 480

.. code-block:: text

   fce_lane                              release 1.0 (run 024)    run 036
   cells at global route                 34,529                   36,514
   hold buffers                          3,303 (run 021)          4,527
   port registers from the mean, SS      -14.5 to +11.4 ps        -20.4 to +18.6 ps (global route)
   router violations                     0                        0
   sign-off setup, 0.9804 ns             +10.2 ps                 +6.2 ps
   sign-off hold                         +2.6 ps                  -2.4 ps (1 endpoint)
   data slew at SS                       296.7 ps                 326.7 ps on 9 pins (limit 320)
   clock-pin slew at TT                  58.8 ps                  56.2 ps
   power                                 20.67 mW                 20.85 mW
   IR drop                               0.50%                    0.50%
   routed utilization                    48.07%                   50.45% (48% within a point)

   signoff run signoff/fce_lane.toml: SIGNOFF FAIL fce_lane, 26 passed; failed: slack, electrical
   fail slew/func/SS: 9 pins over; worst place4528/A 0.3267 ns (at most 0.32), place4527/A 0.3261 ns
   fail hold/func/FF: -0.002443 ns (at least 0), cfg_clear[4] to clear_color[4]$_DFF_P_/D; 1 of 12331 endpoints miss

The nine pins over the slew limit are the loads of one net, which an SDFHx1 in the extractor drives.
The hold miss is an input path captured on the free registers' branch, which now keeps its delay buffers.
``eco/lane_rate.edits`` resizes that flop to SDFHx2 and moves the port buffer and an SLVT hold buffer of the input path to RVT, and ``make signoff`` applies the edits on the lane's global-route database.
As a check, the same edits were applied to the routed database by an ECO round that rerouted the 5 nets it released, with 0 router violations, and sign-off's slack, electrical and clock checks alone then pass on it:

.. code-block:: text

   signoff run (slack, electrical, clocks) on the routed lane with eco/lane_rate.edits: 3 passed
   setup/func/SS   +6.3 ps   scan_in[1] to u_extract.entry_data[273]$_DFF_P_/SI
   hold/func/FF    +0.6 ps   disp_code[1] to alloc_code[1]$_DFF_P_/D
   slew/func/SS    0 pins over; worst place4474/A 304.7 ps

The round from the global-route database that ``make signoff`` runs, and the lane's full sign-off after it, did not finish in this run, so the lane is not signed off.

The lane's cell area grew 5% and its routed utilization is 50.45% against 48% within a point, so ``signoff/pending`` lists ``utilization_lane``; most of the growth is hold buffers.
The top over the new lane, the lane's 1.06 GHz revision and the project's checks that follow them were not run.
A route of the top over the partitions' global-route views, begun with the pick of commit 5274934, was stopped when that pick was left out.

Not checked
-----------

- Depths other than 32, 64 and 96, other formats, latencies that vary, and ready low, as in run 034.
- The Murphi models were not run again; the pick they model is the one of commit 20c8c1f.
- The lane's unit testbench fails its lint step on ``MULTIDRIVEN`` for ``entry_data`` and ``entry_last`` in ``fce_lane_extract.sv``, which predates this change; its scripts and the top's could not build since the clock gate moved to ``rtl/fce_clock_gate.sv``, until their file lists were mended here.

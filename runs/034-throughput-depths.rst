034: throughput at 32, 64 and 96 entries
=========================================

The specification gave the larger depths the bound R + W below ``2 x TABLE_DEPTH - 27``, taken from the lifetime of a three-sector tile and checked on the bench's own workload and on a stream of three-sector tiles.
It had not been measured on surfaces that mix cleared tiles with compressed tiles of one to three sectors, nor at several splits of each sum, and on such surfaces some walks at 96 entries miss the rate at R + W = 164 and below.
This run measured the rate at 32, 64 and 96 entries over many surfaces and splits.

Method
------

``scripts/throughput_depths.py`` copies ``rtl/``, ``models/``, ``tb/`` and the cases into a scratch folder, sets ``TABLE_DEPTH`` in ``fce_pkg.sv`` and adds one test to the scratch testbench, ``+test=depth_rate``.
The test sets every lane port to fixed latencies R and W with every ready high, the metadata port to 19 cycles for reads and 18 for writes, runs the named case to its end with the usual memory and register compare, and prints each tile's last W beat.
The figure is the span between the last W beats of tile 1,024 and tile 3,072, sorted by that beat, over 2,048 tiles.
A walk is slow when the span exceeds 4,096 cycles and misses when it exceeds 4,098, one tile's share more.

Surfaces hold 4,096 RGBA8 tiles (1,024 x 4, 32 metadata lines).
``random_NNN`` draws every tile cleared with probability 1/2, or else compressed in one, two or three sectors with equal chance, and ``random25_N`` and ``random75_N`` draw cleared tiles at 1/4 and 3/4.
``mixPP_cS_N`` draws cleared tiles at PP% (10, 25, 40, 60, 75 and 90), and compressed tiles of one sector, of three, or of one to three (``c123``).
``skew_N`` gives each lane a cleared share of its own (0, 1/3, 2/3 and 1, shuffled), ``runsLL_cS`` puts runs of LL cleared tiles and then LL compressed ones in every lane, and ``uniform_cS`` holds one kind alone.
Each sum runs at five splits, R = 2, a quarter, a half, three quarters and R + W - 2 (fewer, with R down to 0, below R + W = 12).
The base set is ``random_000`` to ``random_011``, ``random25_0`` to ``_3``, ``random75_0`` to ``_3``, the twelve ``runs`` and the four ``uniform`` surfaces (36).

.. code-block:: text

   surfaces                                       TABLE_DEPTH 32     64                    96
   base set (36)                                  2-37               70-101, 10,37,50,60   120-165, 10,37,60,80,100
   random_012 to random_095                       26-37              74-97                 140-161
   random_096 to random_395                       28-33              90-97                 150-161
   mix and skew families (152)                    28-33              90-97                 150-161
   mix90 families (24)                            2-37               60-97, 10,37,50       120-149, 10,37,60,80,100

   throughput_depths.py --depth D --sums S --surfaces NAMES --random-surfaces 396 --jobs 3 --results F
   throughput_depths.py --summary dD*.csv

The runs were made at 3 threads each, niced, beside run 035: 29,292 walks at 32 entries, 39,500 at 64 and 49,680 at 96, every one with the bench's checks passed.
A check of the script on a bad input: with one sector of ``uniform_c1``'s expected memory changed, its five runs gave no figure, the script exited 1, and ``--summary`` gave no bound and exited 1.

Results
-------

``--summary`` over every walk of a depth, the sums with a missed walk (walks, surfaces, distinct R values, slow walks, missed walks, slowest walk in cycles per 1,000 tiles and where):

.. code-block:: text

   TABLE_DEPTH 32
     R+W  walks surfaces splits   slow missed  worst
      26    720      144      5     11      3  2001.5 (mix90_c123_3, 13 / 13)
      27    720      144      5     13      3  2001.5 (mix90_c123_3, 13 / 14)
      28   2980      572      5     15      6  2001.5 (mix90_c123_3, 14 / 14)
      34    720      144      5    156     98  2004.9 (random_014, 2 / 32)
      35    720      144      5     98     11  2002.4 (random_055, 2 / 33)
      36    720      144      5     31     20  2005.9 (random_024, 2 / 34)
   largest R + W with every walk at or below it within 2 cycles of 4096: 25
   TABLE_DEPTH 64
     R+W  walks surfaces splits   slow missed  worst
      69    120       24      5     11      3  2001.5 (mix90_c123_3, 34 / 35)
      70    300       60      5     14      3  2001.5 (mix90_c123_3, 35 / 35)
      71    300       60      5     14      5  2001.5 (mix90_c123_3, 35 / 36)
      72    300       60      5     18      2  2001.5 (mix90_c123_1, 54 / 18)
      76    720      144      5      5      2  2001.5 (mix90_c3_2, 57 / 19)
      77    720      144      5      2      2  2001.5 (mix90_c3_2, 57 / 20)
      81    720      144      5     18      3  2001.5 (mix90_c3_7, 40 / 41)
      83    720      144      5     30      3  2001.5 (mix90_c3_4, 41 / 42)
      84    720      144      5     25      6  2001.5 (mix90_c3_4, 42 / 42)
      85    720      144      5     21      7  2001.5 (mix90_c3_4, 21 / 64)
      86    720      144      5     20      3  2001.5 (mix90_c123_1, 43 / 43)
      87    720      144      5     14      3  2001.5 (mix90_c123_1, 43 / 44)
      88    720      144      5     18      3  2001.5 (mix90_c123_1, 44 / 44)
      90   2980      572      5     49      8  2001.5 (mix90_c123_3, 22 / 68)
      91   2980      572      5     51      8  2001.5 (mix90_c123_3, 22 / 69)
      92   2980      572      5     31      8  2001.5 (mix90_c123_3, 23 / 69)
      98    180       36      5     14      5  2002.0 (random_008, 2 / 96)
     100    180       36      5     20     20  2002.9 (random_009, 2 / 98)
   largest R + W with every walk at or below it within 2 cycles of 4096: 68
   TABLE_DEPTH 96
     R+W  walks surfaces splits   slow missed  worst
     133    300       60      5     16      4  2001.5 (mix90_c123_3, 33 / 100)
     134    300       60      5     20      4  2001.5 (mix90_c123_3, 33 / 101)
     135    300       60      5     20      7  2001.5 (mix90_c123_3, 33 / 102)
     136    300       60      5     24      3  2001.5 (mix90_c123_1, 68 / 68)
     140    720      144      5      7      3  2001.5 (mix90_c3_2, 70 / 70)
     141    720      144      5      3      3  2001.5 (mix90_c3_2, 70 / 71)
     145    720      144      5     24      4  2001.5 (mix90_c3_7, 36 / 109)
     147    720      144      5     35      4  2001.5 (mix90_c3_4, 36 / 111)
     148    720      144      5     27      8  2001.5 (mix90_c3_4, 37 / 111)
     149    720      144      5     23      8  2001.5 (mix90_c3_4, 37 / 112)
     150   2860      572      5     36      4  2001.5 (mix90_c123_1, 37 / 113)
     151   2860      572      5     28      4  2001.5 (mix90_c123_1, 37 / 114)
     152   2860      572      5     21      4  2001.5 (mix90_c123_1, 38 / 114)
     154   2860      572      5     30      4  2001.5 (mix90_c123_3, 38 / 116)
     155   2860      572      5     29      4  2001.5 (mix90_c123_3, 38 / 117)
     156   2860      572      5     17      4  2001.5 (mix90_c123_3, 39 / 117)
     162    180       36      5     14      5  2002.0 (random_008, 2 / 160)
     163    180       36      5     11      5  2003.9 (random25_2, 2 / 161)
     164    180       36      5     11      9  2003.4 (random_008, 2 / 162)
     165    180       36      5      6      6  2013.2 (random75_3, 2 / 163)
   largest R + W with every walk at or below it within 2 cycles of 4096: 132

Two kinds of miss stand out.
Surfaces of nine tenths cleared tiles (``mix90``) miss by 3 cycles in 2,048 tiles at scattered sums well below the covered round trip, from 26, 69 and 133 upward, and by up to 10 cycles at 34 to 36 at 32 entries.
Every other measured mix misses only at the covered round trip or up to three sums below it, by up to 12, 6 and 27 cycles.
A miss hardly depends on the split: the surfaces that missed did so at nearly every split of the sum, by the same span.
Slow walks one or two cycles over, within the allowance, came at many sums.
With the base set alone, the bounds would have read 33, 97 and 161 (``2 x TABLE_DEPTH - 31``); the 300 further random surfaces found no miss below those, and the ``mix90`` surfaces did.

Specification
-------------

The Throughput section now gives the measured depths and sums, the criterion above, and the bound at each depth: 25, 68 and 132, at and below which every measured walk kept the rate.
It says that above the bound the ``mix90`` surfaces miss by a few cycles and the other mixes only near the covered round trip, and that at 32 entries every measured walk kept the rate at R + W = 37, where the bench's workload runs (R = 19, W = 18) and gives 2,000.
The README's throughput row for the delivered 32 entries is unchanged.

Not measured
------------

- Depths other than 32, 64 and 96.
- At 64 entries the sums below 60 other than 10, 37 and 50, and at 96 the sums below 120 other than 10, 37, 60, 80 and 100. Sums 61 to 69 at 64 entries ran on the ``mix90`` surfaces alone.
- Other formats, other metadata latencies, latencies that vary from burst to burst, and ready low at any port.
- Surfaces beyond the ones named: the bounds rest on sampling, and a mix that was not drawn can miss below them.
- The cause of either kind of miss was not traced in the RTL, and the design is unchanged.

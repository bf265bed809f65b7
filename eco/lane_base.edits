# lane, run 015 at 0.9804 ns: two slew misses of the routed database
#
# Clock leaf of sector 5 of the extract stage, 30 sinks: 62.9 ps of pin slew
# at TT against 60 ps. The leaf is a BUFx12 in LVT. As sign-off's timing of
# the routed database gives it, with the wires as they are, an SLVT swap
# leaves 61.3 ps, a BUFx16f 59.7 ps, a BUFx24 in LVT 58.5 ps and in SLVT
# 57.8 ps, with hold unchanged (+4.3 ps at FF). A split of the leaf, its far
# 15 sinks on a copy of the buffer, took hold to +0.4 ps on the flow's
# extraction of run 018's round.
resize clkbuf_leaf_7_u_extract.g_sector\[5\].sector_clk BUFx24_ASAP7_75t_SL
# placement buffer of 52 loads whose far pins reached 333.4 ps of slew at SS
# against 320 ps; an SLVT swap leaves 322.6 ps, a BUFx12f 300.3 ps
resize place4946 BUFx12f_ASAP7_75t_L
# The placement repair left that buffer beside its source, the inverter
# _46556_ at about (60, 81) um, while its 52 loads lie 50 um south, at 45 to
# 75 um by 20 to 31 um: routed anew in run 021 the trunk gave 396.5 ps at SS
# even with the BUFx12f. The buffer moves to its loads' centre, and the long
# wire goes to its input, a single load of the inverter.
move place4946 loads
# Run 021's routed lane missed hold at FF by 0.4 ps on one scan path,
# u_extract.s3_base[48] QN into u_extract.s3_base[20] SI with no cell between,
# launched from a leaf 35 ps earlier than the capture's. The launching flop
# goes from LVT to RVT (same outline and pins): with sign-off's parasitics of
# run 021 the path gains 9.4 ps of hold at FF, the block's worst hold becomes
# +3.2 ps on another path, and the flop's worst setup path keeps 794 ps.
swap u_extract.s3_base\[48\]$_DFF_P_ SDFHx1_ASAP7_75t_R

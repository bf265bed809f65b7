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

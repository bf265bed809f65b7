# lane, run 015 at 0.9804 ns: two slew misses of the routed database
#
# clock leaf of sector 5 of the extract stage, 30 sinks: 62.9 ps of pin slew
# at TT against 60 ps. The leaf is already LVT; as sign-off's timing of the
# routed database gives it, an SLVT swap leaves 61.3 ps and a BUFx16f 59.7 ps,
# so the leaf is split: its far 15 sinks move to a copy of the buffer at
# their centre. The hold paths out of these registers had 9.6 ps at FF.
split clkbuf_leaf_7_u_extract.g_sector\[5\].sector_clk
# placement buffer of 52 loads whose far pins reached 333.4 ps of slew at SS
# against 320 ps; an SLVT swap leaves 322.6 ps, a BUFx12f 300.3 ps
resize place4946 BUFx12f_ASAP7_75t_L

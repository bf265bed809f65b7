# lane: clock leaf of sector 5 of the extract stage, 62.9 ps of pin slew at TT against 60 ps
swap clkbuf_leaf_7_u_extract.g_sector\[5\].sector_clk BUFx16f_ASAP7_75t_L
# lane: placement buffer of 52 loads whose far pins reached 333.4 ps of slew at SS against 320 ps
swap place4946 BUFx12f_ASAP7_75t_L

# lane, run 036 at 0.9804 ns on commit d594b6d: the two misses of its routed
# database at sign-off
#
# u_extract.s2_select_low[11] drives seven placement buffers and an OA22 from
# an SDFHx1, whose net reached 326.7 ps of slew at SS against 320 ps
resize u_extract.s2_select_low\[11\]$_DFF_P_ SDFHx2_ASAP7_75t_L
# cfg_clear[4] into clear_color[4] missed hold at FF by 2.4 ps through the port
# buffer and three hold buffers, captured on the free registers' branch, which
# now keeps its delay buffers; the SLVT hold buffer and the LVT port buffer go
# to RVT (same outline and pins), about 2 ps more each at FF
swap hold6253 BUFx2_ASAP7_75t_R
swap input350 BUFx2_ASAP7_75t_R

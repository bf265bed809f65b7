# order partition, run 016 at 0.9804 ns: setup -5.1 ps on lreq_tile_addr[11]
#
# The partition's input paths from lreq_* carry up to four RVT hold buffers
# that the FF corner asked for. Swapping a path's RVT hold buffers to LVT (same
# outline and pins, so no wire changes) buys about 10 ps each at SS for 2 to 3
# ps at FF. As sign-off's timing of run 016's routed database gives it, the
# swaps below take the five inputs under 10 ps of setup slack to +11.4 ps or
# more at SS; the worst FF hold stays +6.1 ps, on paths that these swaps do
# not touch.
# lreq_tile_addr[11] -> request_tile[11], -5.1 ps
swap hold5077 BUFx2_ASAP7_75t_L
swap hold6092 BUFx2_ASAP7_75t_L
swap hold6093 BUFx2_ASAP7_75t_L
# lreq_meta_addr[36] -> request_meta[36], +1.1 ps after the first three
swap hold6112 BUFx2_ASAP7_75t_L
swap hold6113 BUFx2_ASAP7_75t_L
# lreq_tile_addr[30] -> request_tile[30], +1.4 ps
swap hold5462 BUFx2_ASAP7_75t_L
swap hold5463 BUFx2_ASAP7_75t_L
# lreq_tile_addr[18] -> request_tile[18], +7.8 ps
swap hold6116 BUFx2_ASAP7_75t_L
swap hold6117 BUFx2_ASAP7_75t_L
# lreq_meta_addr[39] -> request_meta[39], +8.9 ps
swap hold5503 BUFx2_ASAP7_75t_L
swap hold5504 BUFx2_ASAP7_75t_L
# lreq_tile_addr[19] -> request_tile[19], +9.9 ps
swap hold6040 BUFx2_ASAP7_75t_L
swap hold6041 BUFx2_ASAP7_75t_L

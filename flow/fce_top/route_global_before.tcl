# global-route capacity by layer
# the top's layers are 7% used over the die, but the port-buffer strips under
# the lanes' AXI4 pins overflowed at the stock 25% adjustment (16 edges under
# lane 3), so the top keeps only a small reserve
set_global_routing_layer_adjustment M2-M7 0.10

# clock nets on M5 and M6, in place of the platform's M4 to M7. The lane
# tree's arms run along the channel between the lanes and the north row,
# whose M4 the lanes' and order partition's signal wires fill. With M4 to M7
# open to clocks, the router took the west arm from the hub on M6 and its
# mirror, east, on M4, and in run 037's first routed top lanes 2 and 3 took
# the clock 9.2 and 6.5 ps after lane 0 at SS; with M4 and M5 alone the west
# arm dropped to M2 for 19 um of the channel. M5 and M6 are 2% used, and both
# arms run on M6. They still differ: beside the west arms run the trunk and
# signal wires, whose coupling made lanes 0 and 1 take the clock 11 to 14 ps
# after lanes 2 and 3 at SS in run 037's second routed top, so that flat
# timing (make flat-timing) found lanes 2 and 3's port registers up to
# 30.6 ps before the mean of every register, against 30 ps (lane 2's 32.7 ps
# after it with M4 to M7)
set_routing_layers -clock M5-M6

# timing repair after global placement, setup only
# with ideal clocks the partitions' views still carry their own insertion
# delay (about 280 ps at SS in a lane), so every path into a partition looks
# short by that much and hold repair here would buffer paths that the built
# tree balances. Hold is repaired once, after the tree.
repair_timing -setup -setup_margin $::env(FCE_SETUP_MARGIN) -repair_tns 100 -verbose

# long wires are buffered. In run 021, cfg_clear[29], one INVx5 into all four
# lanes over about 360 um, met the slew target by the placement and
# global-route estimates and had 327.3 ps at SS routed, against 320 ps.
repair_design -max_wire_length 160 -slew_margin $::env(SLEW_MARGIN) -verbose

# repair buffers join the supply nets
global_connect

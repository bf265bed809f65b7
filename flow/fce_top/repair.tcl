# timing repair after global placement, setup only
# with ideal clocks the partitions' views still carry their own insertion
# delay (about 280 ps at SS in a lane), so every path into a partition looks
# short by that much and hold repair here would buffer paths that the built
# tree balances. Hold is repaired once, after the tree.
repair_timing -setup -setup_margin $::env(FCE_SETUP_MARGIN) -repair_tns 100 -verbose

# repair buffers join the supply nets
global_connect

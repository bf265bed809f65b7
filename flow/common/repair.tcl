# timing repair after global placement
# both corners are loaded, so setup is repaired at SS and hold at FF; the hold
# margin covers the few ps that a block loses once it is timed inside the top
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -repair_tns 100 -verbose

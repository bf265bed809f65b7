# timing repair after global placement
# both corners are loaded, so setup is repaired at SS and hold at FF
# setup is repaired past the trial gate of +20 ps by what legalization costs
# the block (FCE_SETUP_MARGIN); the hold margin covers what a block loses once
# it is timed inside the top
repair_timing -setup -setup_margin $::env(FCE_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -repair_tns 100 -verbose

# repair buffers join the supply nets
global_connect

# global-route capacity by layer
# the first detailed-route pass of the order partition left 14,006
# violations, two thirds of them on M2 beside the cells' pins (end-of-line
# keep-out, shorts), with M2 the fullest layer at 56% in global routing while
# M5 and M6 stayed under 20%. Less global-route capacity on M2 and M3 keeps
# their tracks for pin access and moves the long wires up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.15

# global-route capacity by layer
# the top's layers are 7% used over the die, but the port-buffer strips under
# the lanes' AXI4 pins overflowed at the stock 25% adjustment (16 edges under
# lane 3), so the top keeps only a small reserve
set_global_routing_layer_adjustment M2-M7 0.10

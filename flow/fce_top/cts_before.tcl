# clock wires are estimated on M5, where the tree is routed, instead of the
# platform's clock figure of 51 ohm/um
set_wire_rc -clock -layer M5

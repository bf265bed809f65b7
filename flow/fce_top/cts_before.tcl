# clock wires are estimated on M5, where the tree is routed, instead of the
# platform's clock figure of 51 ohm/um
set_wire_rc -clock -layer M5

source $::env(FCE_TOP)/clock_trunk.tcl
set nets [fce_trunk::build]

# the builder grows trees only on the own roots and behind the clock gates, and
# leaves the trunk alone. ORFS reads CTS_ARGS after this hook.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [lmap net $nets {$net getName}]]}"

# clock wires are estimated on M5, where the tree is routed, instead of the
# platform's clock figure of 51 ohm/um
set_wire_rc -clock -layer M5

# the SRAMs come off the clock before the tree is built, because the builder
# would put them on a macro tree of their own, balanced apart from the
# registers; cts_after.tcl hangs them on the register tree
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
  }
}

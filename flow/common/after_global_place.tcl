# the hold buffer strips only steer global placement: the legalizer would take
# them for hard blockages, and the repairs after this point need the room
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(FCE_COMMON)/scan_enable_tree.tcl

# buffers from timing-driven placement and the scan trees join the supply nets
global_connect

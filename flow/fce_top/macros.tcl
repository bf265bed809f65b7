# partitions at the origins that the die was sized with: lanes 0 to 3 from west
# to east in the south row, the order partition at the east end of the north row
set block [ord::get_db_block]
set core [$block getCoreArea]
set max_gap [ord::microns_to_dbu 8.0]

foreach {name x y} $::env(FCE_PLACEMENT) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    utl::error FLW 961 "macros: $name is not a hardened partition of this netlist"
  }
  # the pin script has placed them already, and place_macro would take the old copy for an overlap
  $inst setPlacementStatus NONE
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 962 "macros: $name lies outside the core"
  }
  dict set boxes $name $box
}

# rows: lanes side by side and the order partition above them, each gap at most 8 um
for {set index 1} {$index < 4} {incr index} {
  set west [dict get $boxes u_lane[expr {$index - 1}]]
  set east [dict get $boxes u_lane$index]
  set gap [expr {[$east xMin] - [$west xMax]}]
  if {$gap < 0 || $gap > $max_gap || [$east yMin] != [$west yMin]} {
    utl::error FLW 963 "macros: u_lane$index is [ord::dbu_to_microns $gap] um from its west neighbour"
  }
}
set order [dict get $boxes u_order]
set channel [expr {[$order yMin] - [[dict get $boxes u_lane0] yMax]}]
if {$channel < 0 || $channel > $max_gap} {
  utl::error FLW 964 "macros: u_order is [ord::dbu_to_microns $channel] um above the lanes"
}

utl::info FLW 965 "macros: lanes at\
  [lmap index {0 1 2 3} {ord::dbu_to_microns [[dict get $boxes u_lane$index] xMin]}] um,\
  u_order at ([ord::dbu_to_microns [$order xMin]], [ord::dbu_to_microns [$order yMin]]),\
  channel [ord::dbu_to_microns $channel] um"

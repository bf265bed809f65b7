# channels between the partitions of the placed top
source [file join [file dirname [info script]] libraries.tcl]

set limit 8.0
measure_read_db [measure_setting MEASURE_DB]
set block [ord::get_db_block]
proc um {value} {
  ord::dbu_to_microns $value
}

set boxes {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_order} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    measure_verdict 0 setup "$name is missing or no hardened partition"
    measure_finish
  }
  dict set boxes $name [$inst getBBox]
}

# south row, west to east
set lanes [lsort -command {apply {{a b} {
  upvar 1 boxes boxes
  expr {[[dict get $boxes $a] xMin] - [[dict get $boxes $b] xMin]}
}}} {u_lane0 u_lane1 u_lane2 u_lane3}]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  measure_verdict 0 south_row "lanes run $lanes from west to east"
}
for {set index 1} {$index < 4} {incr index} {
  set west [lindex $lanes [expr {$index - 1}]]
  set east [lindex $lanes $index]
  set gap [um [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]]
  measure_verdict [expr {$gap >= 0 && $gap <= $limit}] channel/$west-$east \
    [format "%.3f um against at most %.1f um" $gap $limit]
}

# between the lane row and the order partition, over the lanes below it
set order [dict get $boxes u_order]
set row_top {}
foreach lane $lanes {
  set box [dict get $boxes $lane]
  if {[$box xMax] > [$order xMin] && [$box xMin] < [$order xMax]} {
    lappend row_top [$box yMax]
  }
}
if {![llength $row_top]} {
  measure_verdict 0 channel/lanes-u_order "u_order lies over no lane"
} else {
  set gap [um [expr {[$order yMin] - [tcl::mathfunc::max {*}$row_top]}]]
  measure_verdict [expr {$gap >= 0 && $gap <= $limit}] channel/lanes-u_order \
    [format "%.3f um against at most %.1f um, over [llength $row_top] lanes" $gap $limit]
}
measure_finish

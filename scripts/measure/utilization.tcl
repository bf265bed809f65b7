# utilization of a partition against its routed target
source [file join [file dirname [info script]] libraries.tcl]

set level [measure_setting MEASURE_LEVEL]
set targets {fce_lane 48.0 fce_order 56.0}
set band 1.0
if {![dict exists $targets $level]} {
  measure_verdict 0 setup "no utilization target for $level"
  measure_finish
}
measure_read_db [measure_setting MEASURE_DB]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  measure_verdict 0 setup "the database holds [$block getName], not $level"
  measure_finish
}

# standard cells with taps, without fill and decap, over the core less the macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $core_area <= $macro_area} {
  measure_verdict 0 utilization "no standard cell or no free core area"
  measure_finish
}
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set goal [dict get $targets $level]
measure_line [format "core %.1f um2, macros %.1f um2, %d cells of %.1f um2" \
  [expr {$core_area / $um2}] [expr {$macro_area / $um2}] $cells [expr {$cell_area / $um2}]]
measure_verdict [expr {abs($utilization - $goal) <= $band}] utilization \
  [format "%s %.2f%% against %.0f%% +/- %.0f point" $level $utilization $goal $band]
measure_finish

# placement summary: cells, utilization, threshold flavours, slack and worst paths
# written to fce_place.rpt for reading and fce_place.txt for the run records
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set taps 0
array set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    incr flavours($flavour)
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set setup_wns [sta::worst_slack -max -scene slow]
set setup_tns [sta::total_negative_slack -max -scene slow]
set hold_wns [sta::worst_slack -min -scene fast]
set hold_tns [sta::total_negative_slack -min -scene fast]

set summary [open $::env(REPORTS_DIR)/fce_place.txt w]
foreach {key value} [list \
  cells $cells flops $flops taps $taps \
  cell_area_um2 [format %.1f [expr {$cell_area / 1e6}]] \
  core_area_um2 [format %.1f [expr {$core_area / 1e6}]] \
  macro_area_um2 [format %.1f [expr {$macro_area / 1e6}]] \
  utilization_pct [format %.2f $utilization] \
  lvt_pct [format %.1f [expr {100.0 * $flavours(L) / $cells}]] \
  rvt_pct [format %.1f [expr {100.0 * $flavours(R) / $cells}]] \
  slvt_pct [format %.1f [expr {100.0 * $flavours(SL) / $cells}]] \
  setup_wns_ps [format %.1f $setup_wns] setup_tns_ps [format %.1f $setup_tns] \
  hold_wns_ps [format %.1f $hold_wns] hold_tns_ps [format %.1f $hold_tns]] {
  puts $summary "$key $value"
}
close $summary

# worst paths
# levels count the cells between the launching register and the endpoint
proc fce_path_rows {path_delay count} {
  set rows {}
  set ends [find_timing_paths -path_delay $path_delay -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set points [get_property $end points]
    set levels [expr {[get_property [get_property [lindex $points 0] pin] is_port] ? 0 : -1}]
    foreach point $points {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr levels
      }
    }
    lappend rows [list [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] $levels]
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

set report [open $::env(REPORTS_DIR)/fce_place.rpt w]
puts $report "cells $cells (flops $flops), taps $taps, utilization [format %.2f $utilization]%"
puts $report "flavours: LVT $flavours(L), RVT $flavours(R), SLVT $flavours(SL)\
  ([format %.1f [expr {100.0 * $flavours(SL) / $cells}]]% SLVT)"
puts $report "setup at slow: WNS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps"
puts $report "hold at fast: WNS [format %.1f $hold_wns] ps, TNS [format %.1f $hold_tns] ps"
foreach {title path_delay} {"worst setup paths" max "worst hold paths" min} {
  puts $report "\n$title (slack ps, levels, startpoint, endpoint)"
  foreach row [fce_path_rows $path_delay 20] {
    lassign $row slack start finish levels
    puts $report [format "%8.1f %3d  %s  ->  %s" $slack $levels $start $finish]
  }
}

# SRAM paths: the read through the outputs, hold into the inputs
puts $report "\nSRAM paths (slack ps, kind, startpoint, endpoint)"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach {kind path_delay pins} [list read max [get_pins $name/rd_out*] \
      hold min [get_pins -filter {direction == input} $name/*_in*]] {
    set ends [find_timing_paths -path_delay $path_delay -through $pins -group_path_count 1]
    foreach end $ends {
      puts $report [format "%8.1f  %-5s %s  ->  %s" [get_property $end slack] $kind \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}
close $report
utl::info FLW 931 "placement: $cells cells, [format %.2f $utilization]% utilization,\
  setup WNS [format %.1f $setup_wns] ps, hold WNS [format %.1f $hold_wns] ps"

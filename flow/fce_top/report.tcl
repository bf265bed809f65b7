# placement summary of the top: die, own cells and port buffers, slack and worst paths
# written to fce_place.rpt for reading and fce_place.txt for the run records
set block [ord::get_db_block]
set die [$block getDieArea]

# own cells, partitions apart
set cells 0
set cell_area 0.0
set port_buffers 0
set flops 0
set clock_gates 0
set taps 0
array set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr clock_gates
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    incr flavours($flavour)
  }
  if {[string match BUF* $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
        incr port_buffers
        break
      }
    }
  }
}

# utilization as for the partitions: cells and taps over the core less the partitions
set core [$block getCoreArea]
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area) / (double([$core dx]) * [$core dy] - $macro_area)}]

set setup_wns [sta::worst_slack -max -scene slow]
set setup_tns [sta::total_negative_slack -max -scene slow]
set hold_wns [sta::worst_slack -min -scene fast]
set hold_tns [sta::total_negative_slack -min -scene fast]

set summary [open $::env(REPORTS_DIR)/fce_place.txt w]
foreach {key value} [list \
  die_um "[ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]]" \
  cells $cells port_buffers $port_buffers flops $flops clock_gates $clock_gates taps $taps \
  cell_area_um2 [format %.1f [expr {$cell_area / 1e6}]] \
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
# levels count the cells between the launching register or pin and the endpoint,
# a partition counting as one
proc fce_path_rows {path_delay count args} {
  set rows {}
  set ends [find_timing_paths -path_delay $path_delay -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack {*}$args]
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
puts $report "die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report "  [$inst getName] ([[$inst getMaster] getName]) at\
      ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]])"
  }
}
puts $report "own cells $cells (port buffers $port_buffers, flops $flops, clock gates $clock_gates),\
  taps $taps, [format %.1f [expr {$cell_area / 1e6}]] um2, utilization [format %.2f $utilization]%"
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

# worst setup path of each interface
set partitions [get_cells {u_lane* u_order}]
set own_registers [lmap cell [all_registers -cells] {
  if {[get_property $cell ref_name] in {fce_lane fce_order}} continue
  set cell
}]
set groups [list \
  "lane axi inputs" [list -from [get_ports -filter {direction == input} lane*_axi_*]] \
  "lane axi outputs" [list -to [get_ports -filter {direction == output} lane*_axi_*]] \
  "metadata axi" [list -through [get_ports meta_axi_*]] \
  "colour backend" [list -through [get_ports cb_*]] \
  "apb" [list -through [get_ports {apb_* irq}]] \
  "partition to partition" [list -from $partitions -to $partitions] \
  "partition to top" [list -from $partitions -to $own_registers] \
  "top to partition" [list -from $own_registers -to $partitions] \
  "top to top" [list -from $own_registers -to $own_registers]]
puts $report "\nworst setup path by interface (slack ps, levels, startpoint, endpoint)"
foreach {title selection} $groups {
  set rows [fce_path_rows max 1 {*}$selection]
  if {[llength $rows] == 0} {
    puts $report [format "%-24s no path" $title]
    continue
  }
  lassign [lindex $rows 0] slack start finish levels
  puts $report [format "%-24s %8.1f %3d  %s  ->  %s" $title $slack $levels $start $finish]
}

close $report
utl::info FLW 991 "placement: $cells own cells ($port_buffers port buffers),\
  setup WNS [format %.1f $setup_wns] ps, hold WNS [format %.1f $hold_wns] ps"

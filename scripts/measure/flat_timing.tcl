# flat timing of fce_top with its partitions in OpenSTA, one mode and one
# corner a session: setup at SS, hold at FF, and at TT setup with the clock
# latencies that integration needs
source [file join [file dirname [info script]] libraries.tcl]
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

set mode [measure_setting FLAT_MODE]
set corner [measure_setting FLAT_CORNER]
set clock_tree_built [expr {[info exists ::env(FLAT_CLOCK_TREE)] ? $::env(FLAT_CLOCK_TREE) : 1}]
set instances {
  u_lane0 fce_lane
  u_lane1 fce_lane
  u_lane2 fce_lane
  u_lane3 fce_lane
  u_order fce_order
}
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  measure_verdict 0 setup "mode $mode and corner $corner, not func or shift and SS, TT or FF"
  measure_finish
}
set path_delay [dict get {SS max TT max FF min} $corner]
set check [dict get {max setup min hold} $path_delay]

# inputs: every netlist, and every level's parasitics once any is named
set netlists {}
foreach {variable level} {FLAT_TOP_NETLIST fce_top FLAT_LANE_NETLIST fce_lane FLAT_ORDER_NETLIST fce_order} {
  set file [measure_setting $variable]
  if {![file isfile $file]} {
    measure_verdict 0 setup "no netlist $file for $level"
    measure_finish
  }
  dict set netlists $level $file
}
set spefs {}
foreach {variable level} {FLAT_TOP_SPEF fce_top FLAT_LANE_SPEF fce_lane FLAT_ORDER_SPEF fce_order} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    dict set spefs $level $::env($variable)
  }
}
if {[dict size $spefs] && [dict size $spefs] < 3} {
  measure_verdict 0 parasitics "parasitics named for [dict keys $spefs] only, every level needs its own"
  measure_finish
}
dict for {level file} $spefs {
  if {![file isfile $file]} {
    measure_verdict 0 parasitics "no parasitics $file for $level"
    measure_finish
  }
}

sta::set_thread_count 1
measure_read_libraries $corner
dict for {level file} $netlists {
  read_verilog $file
  measure_line "netlist $level $file"
}
link_design fce_top

# a cell that links to no liberty would drop its paths unseen
set masters {}
foreach cell [get_cells -hierarchical *] {
  dict set masters [get_property $cell ref_name] 1
}
set unknown {}
foreach master [dict keys $masters] {
  if {$master ni {fce_lane fce_order} && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]
      && ![llength [get_lib_cells -quiet */$master]]} {
    lappend unknown $master
  }
}
if {[llength $unknown]} {
  measure_verdict 0 setup "cells with no liberty: [lrange $unknown 0 9]"
  measure_finish
}
foreach {name level} $instances {
  set cell [get_cells -quiet $name]
  if {![llength $cell] || [get_property $cell ref_name] ne $level} {
    measure_verdict 0 setup "$name is missing or no $level"
    measure_finish
  }
}

# constraints of the top, at sign-off's period of 980.4 ps
set ::env(SIGNOFF_MODE) $mode
if {![info exists ::env(CLK_PERIOD)]} {
  set ::env(CLK_PERIOD) 980.4
}
set ::clock_tree_built $clock_tree_built
read_sdc $root/constraints/fce_top.sdc
measure_sram_derate
measure_line "$mode mode, $corner, clocks [expr {$clock_tree_built ? "propagated" : "ideal"}],\
  clk period [get_property [get_clocks clk] period] ps"

# parasitics: one SPEF of the flat netlist, written by flat_spef.py from each
# level's file. Read one by one (a partition's under its instance path),
# OpenSTA leaves every net that crosses a partition's edge without wire: the
# top's part ends on a hierarchical pin and the partition's part starts on a
# port, and neither is joined to the flat net. The merged file joins them at
# the pin. It is read once and after the constraints: a second read before
# the first timing update doubled the wire load of some nets, and port loads
# set after a read are not applied.
if {[dict size $spefs]} {
  if {[info exists ::env(MEASURE_REPORT)] && $::env(MEASURE_REPORT) ne ""} {
    set merged [file rootname $::env(MEASURE_REPORT)].spef
  } else {
    set merged [file join [file dirname [dict get $spefs fce_top]] flat_[pid].spef]
  }
  set command [list python3 $root/scripts/measure/flat_spef.py --top [dict get $spefs fce_top] --out $merged]
  foreach {name level} $instances {
    lappend command --partition $name=[dict get $spefs $level]
  }
  if {[catch {exec {*}$command 2>@1} message]} {
    measure_verdict 0 parasitics "the flat SPEF was not written: [string range $message 0 400]"
    measure_finish
  }
  measure_line $message
  if {[catch {read_spef $merged} message]} {
    measure_verdict 0 parasitics "$merged not read: $message"
    measure_finish
  }
  file delete $merged
  dict for {level file} $spefs {
    measure_line "parasitics $level $file"
  }
} else {
  measure_line "parasitics none, wires are ideal"
}

# the top's release bound ends at the partitions' rst_n pins, which are no
# endpoints in a flat netlist, so it is given again at their synchronizers
set clk_period [get_property [get_clocks clk] period]
set synchronizers {}
foreach {name level} $instances {
  lappend synchronizers $name/u_reset_sync.u_stage1/SETN $name/u_reset_sync.u_stage2/RESETN
}
set_max_delay $clk_period -from [get_ports rst_n] -to [get_pins $synchronizers]

# annotation: a driver with loads and no parasitics fails, which also catches
# an instance whose parasitics were never read
if {[dict size $spefs]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set section ""
  set unannotated {}
  set partial 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set section full
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      set partial $count
    } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
      lappend unannotated $name
    }
  }
  set loaded {}
  foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    set loads 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        incr loads
      }
    }
    $iterator finish
    if {$loads} {
      set owner [lindex [split $name /] 0]
      if {![dict exists $instances $owner]} {
        set owner fce_top
      }
      dict lappend loaded $owner $name
    }
  }
  foreach owner [list fce_top {*}[dict keys $instances]] {
    set missing [expr {[dict exists $loaded $owner] ? [dict get $loaded $owner] : {}}]
    measure_verdict [expr {![llength $missing]}] parasitics/$owner \
      "[llength $missing] loaded drivers without parasitics[expr {[llength $missing] ? ", such as [lindex $missing 0]" : ""}]"
  }
  measure_line "[llength $unannotated] unloaded drivers without parasitics are ignored;\
    $partial drivers are partly annotated"

  # every net on a partition's pin has wire: a net that crosses the edge
  # without any shows that the levels' parasitics were not joined
  set boundary 0
  set bare {}
  foreach {name level} $instances {
    foreach pin [get_pins -quiet $name/*] {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net]} {
        continue
      }
      sta::redirect_string_begin
      report_net -digits 6 [get_full_name [lindex $net 0]]
      set text [sta::redirect_string_end]
      if {![regexp {Number of loads: (\d+)} $text -> loads] || $loads == 0
          || ![regexp {Number of drivers: (\d+)} $text -> drivers] || $drivers == 0} {
        continue
      }
      incr boundary
      if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire] || $wire <= 0} {
        lappend bare [get_full_name $pin]
      }
    }
  }
  measure_verdict [expr {$boundary > 0 && ![llength $bare]}] parasitics/boundary \
    "[llength $bare] of $boundary partition pins are on nets without wire[expr {[llength $bare] ? ", such as [lindex $bare 0]" : ""}]"
}

# every register is clocked in this mode: one that no active clock edge
# reaches has no paths, and would pass unseen
set unclocked [measure_unclocked_registers {fakeram_256x128 fakeram7_64x256}]
measure_verdict [expr {![llength $unclocked]}] clocked/$mode/$corner \
  "[llength $unclocked] register clock pins without an active clock edge[expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}]"

# worst paths; a path object lives only until the next search, so its
# figures are copied out at once
proc path_summary {path} {
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}
proc path_line {summary} {
  lassign $summary slack start end
  format "%9.1f ps  %s -> %s" $slack $start $end
}
proc get_pins_or_ports {name} {
  set found [get_pins -quiet $name]
  expr {[llength $found] ? $found : [get_ports $name]}
}
proc report_text {args} {
  sta::redirect_string_begin
  {*}$args
  string trimright [sta::redirect_string_end]
}
set worst [lindex [find_timing_paths -path_delay $path_delay -sort_by_slack -group_path_count 1] 0]
if {$worst eq ""} {
  measure_verdict 0 $check/$mode/$corner "no constrained path"
  measure_finish
}
set worst [path_summary $worst]
measure_line [report_text report_tns -$path_delay -digits 1]
measure_line [report_text report_checks -path_delay $path_delay -group_path_count 10 \
  -endpoint_path_count 1 -format end -digits 1]

# paths across each partition's boundary, into it and out of it, and from
# one partition to another
set boundary {}
foreach {name level} $instances {
  foreach pin [get_pins $name/*] {
    if {[get_full_name $pin] ne "$name/clk"} {
      dict lappend boundary $name,[get_property $pin direction] $pin
    }
  }
}
set crossings {}
foreach {name level} $instances {
  lappend crossings [list $name input] [list -through [dict get $boundary $name,input]]
  lappend crossings [list $name output] [list -through [dict get $boundary $name,output]]
}
foreach {source level} $instances {
  foreach {sink level} $instances {
    if {$source ne $sink} {
      lappend crossings [list $source $sink] [list -through [dict get $boundary $source,output] \
        -through [dict get $boundary $sink,input]]
    }
  }
}
measure_line "\nworst $check paths across the partitions' pins"
set crossing_worst ""
foreach {label through} $crossings {
  set path [lindex [find_timing_paths {*}$through -path_delay $path_delay -sort_by_slack \
    -group_path_count 1] 0]
  if {$path eq ""} {
    if {[lindex $label 1] ni {input output}} {
      continue
    }
    measure_line [format "  %-8s %-8s no constrained path" {*}$label]
    continue
  }
  set summary [path_summary $path]
  measure_line [format "  %-8s %-8s %s" {*}$label [path_line $summary]]
  if {$crossing_worst eq "" || [lindex $summary 0] < [lindex $crossing_worst 0]} {
    set crossing_worst [list {*}$summary $through]
  }
}
if {$crossing_worst ne ""} {
  lassign $crossing_worst slack start end through
  measure_line [report_text report_checks -from [get_pins_or_ports $start] {*}$through \
    -to [get_pins_or_ports $end] -path_delay $path_delay -fields {slew cap fanout} -digits 1]
}
measure_verdict [expr {[lindex $worst 0] >= 0}] $check/$mode/$corner "worst [path_line $worst]"

# clock latency at the partitions' port registers against the mean of every
# register, once the clocks are propagated
if {!$clock_tree_built} {
  measure_line "partition port registers: not measured, the clocks are ideal"
  measure_finish
}
set bar_share 0.05
set bar_ps 30.0
set port_registers {}
foreach {name level} $instances {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $name/*] {
    set port [string range [get_full_name $pin] [string length $name/] end]
    if {$port in {clk rst_n} || [string match scan_* $port]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach path [find_timing_paths -through $inputs -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "D"} {
      dict set port_registers [get_full_name [$pin instance]] $name
    }
  }
  foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [$pin instance]] $name
    }
  }
}
set latencies [::clock_arrival::latencies {fakeram_256x128 fakeram7_64x256}]
dict for {clock pins} $latencies {
  set all {}
  set ports {}
  dict for {pin corners} $pins {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend all $time
    set instance [get_full_name [$pin instance]]
    if {[dict exists $port_registers $instance]} {
      dict lappend ports [dict get $port_registers $instance] $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
  set bar [expr {min($bar_share * [get_property [get_clocks $clock] period], $bar_ps)}]
  measure_line [format "%s: %d registers, latency %.1f / %.1f / %.1f ps (min / mean / max)" $clock \
    [llength $all] [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all]]
  dict for {name times} $ports {
    set low [expr {[tcl::mathfunc::min {*}$times] - $mean}]
    set high [expr {[tcl::mathfunc::max {*}$times] - $mean}]
    measure_verdict [expr {max(-$low, $high) <= $bar}] port_skew/$name/$clock \
      [format "%d port registers %+.1f to %+.1f ps from the mean, against %.1f ps" \
        [llength $times] $low $high $bar]
  }
}
measure_finish

# summary of a stage after placement, in fce_STAGE.txt and fce_STAGE.rpt:
# cells, tree, latency spread, port registers against the mean, slack
set block [ord::get_db_block]
set stage $::fce_stage

set cells 0
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match FILLER* $master] || [string match DECAP* $master]
      || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  set name [$inst getName]
  if {[string match clkbuf_* $name] || [string match clkload* $name] || [string match delaybuf_* $name]} {
    incr clock_buffers
  } elseif {[string match hold* $name]} {
    incr hold_buffers
  }
}

# latency of every register clock pin, midway between early and late as
# sign-off takes it; port registers are those that a port path starts or ends at
set inputs {}
foreach port [all_inputs] {
  if {![string match scan_* [get_name $port]] && [get_name $port] ni {clk rst_n}} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend outputs $port
  }
}
set port_registers {}
foreach end [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pin [get_property $end startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

set summary [dict create cells $cells clock_buffers $clock_buffers hold_buffers $hold_buffers]
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner {slow fast} {
  set all {}
  set ports {}
  dict for {pin corners} $latencies {
    set time [expr {[dict get $corners $corner] * 1e12}]
    lappend all $time
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend ports $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  dict set summary ${corner}_latency_min_ps [format %.1f [tcl::mathfunc::min {*}$all]]
  dict set summary ${corner}_latency_mean_ps [format %.1f $mean]
  dict set summary ${corner}_latency_max_ps [format %.1f [tcl::mathfunc::max {*}$all]]
  dict set summary ${corner}_port_registers [llength $ports]
  dict set summary ${corner}_port_skew_min_ps [format %.1f [expr {[tcl::mathfunc::min {*}$ports] - $mean}]]
  dict set summary ${corner}_port_skew_max_ps [format %.1f [expr {[tcl::mathfunc::max {*}$ports] - $mean}]]
}

# clock gates and SRAMs against the register mean
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set pin [get_pins [$inst getName]/CLK]
  } elseif {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/clk]
  } else {
    continue
  }
  lappend rows [format "%8.1f  %s" [get_property $pin arrival_max_rise] [$inst getName]]
}

set max_clock_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $max_clock_slew} {
    set max_clock_slew $slew
  }
}
dict set summary clock_pin_slew_max_ps [format %.1f $max_clock_slew]

# scan-enable and scan-mode trees, which no repair touches
set max_scan_slew 0.0
foreach net [get_nets -quiet fce_scan_*_tree_*_net] {
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $max_scan_slew} {
      set max_scan_slew $slew
    }
  }
}
dict set summary scan_tree_slew_max_ps [format %.1f $max_scan_slew]
dict set summary setup_wns_ps [format %.1f [sta::worst_slack -max -scene slow]]
dict set summary setup_tns_ps [format %.1f [sta::total_negative_slack -max -scene slow]]
dict set summary hold_wns_ps [format %.1f [sta::worst_slack -min -scene fast]]
dict set summary hold_tns_ps [format %.1f [sta::total_negative_slack -min -scene fast]]

set handle [open $::env(REPORTS_DIR)/fce_$stage.txt w]
dict for {key value} $summary {
  puts $handle "$key $value"
}
close $handle

set handle [open $::env(REPORTS_DIR)/fce_$stage.rpt w]
dict for {key value} $summary {
  puts $handle "$key $value"
}
puts $handle "\nclock arrival at gates and SRAMs, slow (ps)"
foreach row [lsort -real -index 0 $rows] {
  puts $handle $row
}
close $handle
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -corner slow \
  >> $::env(REPORTS_DIR)/fce_$stage.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -corner fast \
  >> $::env(REPORTS_DIR)/fce_$stage.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -corner slow \
  >> $::env(REPORTS_DIR)/fce_$stage.rpt
utl::info FLW 943 "$stage: setup WNS [dict get $summary setup_wns_ps] ps, hold WNS\
  [dict get $summary hold_wns_ps] ps, [dict get $summary hold_buffers] hold buffers"

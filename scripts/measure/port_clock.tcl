# clock latency at a level's port registers against the mean of all its registers,
# one corner a session, after the clock tree
source [file join [file dirname [info script]] libraries.tcl]
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]

set corner [measure_setting MEASURE_CORNER]
set mode [expr {[info exists ::env(MEASURE_MODE)] ? $::env(MEASURE_MODE) : "func"}]
# the lesser of 5% of the period and 30 ps: the stricter reading of sign-off's
# ASAP7 bar ('5% or 30'); the locked limits take 5% of the period
set bar_share 0.05
set bar_ps 30.0

set_thread_count 1
measure_read_libraries $corner
set db [measure_setting MEASURE_DB]
measure_read_db $db
set block [ord::get_db_block]
set level [$block getName]
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr clock_buffers
  }
}
if {$clock_buffers == 0} {
  measure_verdict 0 setup "$level has no clock buffer, so no clock tree is built"
  measure_finish
}
measure_line "$level, $mode mode, $corner, $clock_buffers clock buffers"

# parasitics: the SPEF named or lying beside a final database, else global
# routing where the database has it, else the placement
set spef [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
if {$spef eq "" && [file tail $db] eq "6_final.odb" && [file isfile [file rootname $db].spef]} {
  set spef [file rootname $db].spef
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$spef ne ""} {
  if {![file isfile $spef]} {
    measure_verdict 0 setup "no parasitics $spef"
    measure_finish
  }
  set parasitics [list read_spef $spef]
  measure_line "parasitics $spef"
} elseif {[grt::have_routes]} {
  set parasitics {estimate_parasitics -global_routing}
  measure_line "parasitics estimated from global routing"
} else {
  # clock wires on M5, as the flow estimates them from the clock tree on
  set_wire_rc -clock -layer M5
  set parasitics {estimate_parasitics -placement}
  measure_line "parasitics estimated from placement, clock wires on M5"
}
# a SPEF is read once, after the constraints, since a second read before the
# first timing update can double wire loads
if {$spef eq ""} {
  {*}$parasitics
}

# constraints with propagated clocks, at sign-off's period of 980.4 ps
set ::env(SIGNOFF_MODE) $mode
if {![info exists ::env(CLK_PERIOD)]} {
  set ::env(CLK_PERIOD) 980.4
}
set ::clock_tree_built 1
read_sdc $root/constraints/$level.sdc
# the constraints set port loads, which this timer applies only once the
# parasitics are estimated again
{*}$parasitics

# port registers: D reached from a functional input, or an output reached from Q
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && $name ni {rst_n presetn} && ![string match scan_* $name]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_registers {}
foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "D"} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

# latency of each register, midway between its early and late arrival
proc stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set clocks 0
dict for {clock pins} $latencies {
  set all {}
  set ports {}
  dict for {pin corners} $pins {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    lappend all $time
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend ports [list $time [get_full_name [$pin instance]]]
    }
  }
  if {![llength $ports]} {
    measure_line "$clock: [llength $all] registers, none on a port path"
    continue
  }
  incr clocks
  lassign [stats $all] low mean high
  set period [get_property [get_clocks $clock] period]
  set bar [expr {min($bar_share * $period, $bar_ps)}]
  measure_line [format "%s: %d registers, latency %.1f / %.1f / %.1f ps (min / mean / max)" \
    $clock [llength $all] $low $mean $high]
  lassign [stats [lmap entry $ports {lindex $entry 0}]] port_low port_mean port_high
  measure_line [format "%s: %d port registers, latency %.1f / %.1f / %.1f ps, %+.1f to %+.1f ps from the mean" \
    $clock [llength $ports] $port_low $port_mean $port_high [expr {$port_low - $mean}] [expr {$port_high - $mean}]]
  set ranked [lsort -real -decreasing -index 0 [lmap entry $ports {
    list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry
  }]]
  foreach entry [lrange $ranked 0 4] {
    lassign $entry off time name
    measure_line [format "  %+7.1f ps  %s" [expr {$time - $mean}] $name]
  }
  set worst [lindex $ranked 0 0]
  measure_verdict [expr {$worst <= $bar}] port_skew/$clock \
    [format "%s %s: port registers within %.1f ps of the mean, against %.1f ps" $level $corner $worst $bar]
}
if {$clocks == 0} {
  measure_verdict 0 port_skew "no port register on a propagated clock"
}

# with MEASURE_ARRIVALS, every register's latency and the clock network above
# it, pin by pin up to the clock port, for make measure-clock-shift to set two
# databases side by side: a register line per clock pin, and a pin line per
# network pin with its arrival, the pin it is fed from (a cell's clock input
# from the driver of its net, a driver from its clock input) and, at a
# driver, the sink count of its net
proc arrival_ps {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  expr {[lindex [dict values [dict get $times $clock]] 0] * 1e12}
}
proc write_network {handle clock pin seen_name} {
  upvar $seen_name seen
  while {1} {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      return
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "$name has no net"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $drivers] + [llength $ports] != 1} {
      error "the net of $name has [llength $drivers] driving pins and [llength $ports] ports"
    }
    if {[llength $ports]} {
      set port [lindex $ports 0]
      set port_name [get_full_name $port]
      puts $handle [format "pin\t%s\t%.3f\t%s\t-" $name [arrival_ps $pin $clock] $port_name]
      dict set seen $name 1
      if {![dict exists $seen $port_name]} {
        puts $handle [format "pin\t%s\t%.3f\t-\t-" $port_name \
          [arrival_ps [sta::get_port_pin_error port $port] $clock]]
        dict set seen $port_name 1
      }
      return
    }
    set driver [lindex $drivers 0]
    set driver_name [get_full_name $driver]
    puts $handle [format "pin\t%s\t%.3f\t%s\t-" $name [arrival_ps $pin $clock] $driver_name]
    dict set seen $name 1
    if {[dict exists $seen $driver_name]} {
      return
    }
    # the driver's clock input: A of a buffer or inverter, CLK of a clock gate
    set input ""
    foreach candidate [get_pins -of_objects [$driver instance] -filter "direction == input"] {
      if {[get_property $candidate lib_pin_name] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      error "$driver_name drives the clock network and has no input A or CLK"
    }
    set sinks [llength [get_pins -of_objects $net -filter "direction == input"]]
    puts $handle [format "pin\t%s\t%.3f\t%s\t%d" $driver_name [arrival_ps $driver $clock] \
      [get_full_name $input] $sinks]
    dict set seen $driver_name 1
    set pin $input
  }
}
if {[info exists ::env(MEASURE_ARRIVALS)] && $::env(MEASURE_ARRIVALS) ne ""} {
  set handle [open $::env(MEASURE_ARRIVALS) w]
  puts $handle "# clock arrivals of $level at $corner in $mode mode, ps, written by scripts/measure/port_clock.tcl from $db"
  dict for {clock pins} $latencies {
    set seen {}
    dict for {pin corners} $pins {
      set instance [get_full_name [$pin instance]]
      puts $handle [format "register\t%s\t%s\t%.3f\t%d\t%s" $clock $instance \
        [expr {[lindex [dict values $corners] 0] * 1e12}] [dict exists $port_registers $instance] \
        [get_full_name $pin]]
      write_network $handle $clock $pin seen
    }
  }
  puts $handle "end"
  close $handle
  measure_line "clock arrivals written to $::env(MEASURE_ARRIVALS)"
}
measure_finish

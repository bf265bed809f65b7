# sign-off constraints of one level, mode and period written out as plain SDC
# (HANDOFF_ACTION=write), or a written SDC read back on the level's netlist
# (HANDOFF_ACTION=check); write runs in openroad, check in sta
source [file join [file dirname [info script]] measure libraries.tcl]

proc handoff_fail {text} {
  puts "FAIL $text"
  exit 1
}

proc handoff_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    handoff_fail "$name is not set"
  }
  return $::env($name)
}

proc handoff_file {name} {
  set path [handoff_setting $name]
  if {![file isfile $path]} {
    handoff_fail "no file $path ($name)"
  }
  return $path
}

set action [handoff_setting HANDOFF_ACTION]
set level [handoff_setting HANDOFF_LEVEL]
if {$action ni {write check}} {
  handoff_fail "HANDOFF_ACTION is '$action', not write or check"
}
if {$level ni {fce_lane fce_order fce_top}} {
  handoff_fail "HANDOFF_LEVEL is '$level', not fce_lane, fce_order or fce_top"
}

# libraries at SS
# the top's partitions are macros here, timed by the views it was signed off over
sta::set_thread_count 1
measure_read_libraries SS
if {$level eq "fce_top"} {
  set views [handoff_setting HANDOFF_VIEWS]
  foreach partition {fce_lane fce_order} {
    set view $views/${partition}_slow.lib
    if {![file isfile $view]} {
      handoff_fail "no view $view"
    }
    read_liberty $view
  }
}

# write
if {$action eq "write"} {
  read_db [handoff_file HANDOFF_DB]
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    handoff_fail "$::env(HANDOFF_DB) holds [$block getName], not $level"
  }
  read_spef [handoff_file HANDOFF_SPEF]

  # the constraints take their mode and period from SIGNOFF_MODE and
  # CLK_PERIOD, and place the port budgets against the routed tree. The
  # written file leaves out whatever matched nothing, so a warning here fails.
  set mode [handoff_setting SIGNOFF_MODE]
  set ::clock_tree_built 1
  set constraints [handoff_file HANDOFF_CONSTRAINTS]
  sta::redirect_string_begin
  set status [catch {read_sdc $constraints} message]
  set said [string trim [sta::redirect_string_end]]
  if {$said ne ""} {
    puts $said
  }
  if {$status} {
    handoff_fail "[file tail $constraints]: $message"
  }
  if {[regexp {WARNING|ERROR} $said]} {
    handoff_fail "[file tail $constraints] in $mode: warnings while read"
  }

  set sdc [handoff_setting HANDOFF_SDC]
  file mkdir [file dirname $sdc]
  write_sdc -no_timestamp $sdc
  puts [format "WROTE %s: %s, %s, clk %.1f ps, registers' mean clk arrival at SS %.1f ps" $sdc $level $mode \
    [get_property [get_clocks clk] period] [mean_clock_arrival clk]]
  exit 0
}

# read back
set sdc [handoff_file HANDOFF_SDC]
set period [handoff_setting HANDOFF_PERIOD]
set case [handoff_setting HANDOFF_CASE]
read_verilog [handoff_file HANDOFF_NETLIST]
link_design $level

# integration reads the file without the sign-off's helper
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*(source|read_sdc|include)\s} $text] || [string first /opt/signoff $text] >= 0} {
  handoff_fail "[file tail $sdc]: reads another file, so it is not self-contained"
}

# a name that matches nothing is only a warning in the timer, so every
# warning while the SDC is read fails the check
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set said [string trim [sta::redirect_string_end]]
if {$status} {
  handoff_fail "[file tail $sdc]: $message"
}
if {$said ne ""} {
  handoff_fail "[file tail $sdc]: [join [split $said \n] {; }]"
}

set findings {}
set wrong {}
set expected [list clk $period]
if {$level eq "fce_top"} {
  lappend expected pclk 10000.0
}
foreach {name value} $expected {
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} {
    lappend wrong "no clock $name"
    continue
  }
  set actual [get_property $clock period]
  lappend findings [format "%s %.1f ps" $name $actual]
  if {abs($actual - $value) > 0.001} {
    lappend wrong [format "%s period %.1f ps, not %s" $name $actual $value]
  }
}
foreach name {scan_en scan_mode} {
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    lappend wrong "no port $name"
    continue
  }
  set actual [sta::pin_case_logic_value [sta::get_port_pin $port]]
  lappend findings "$name $actual"
  if {$actual ne $case} {
    lappend wrong "$name case value '$actual', not $case"
  }
}

if {[llength $wrong]} {
  handoff_fail "[file tail $sdc]: [join $wrong {, }]"
}
puts "PASS [file tail $sdc]: [join $findings {, }]"
exit 0

# the lane's tree after the builder, before flow/common/cts_after.tcl hangs
# the SRAMs on it and repairs timing
# - leaves whose clock pins exceed a slew target get a second driver
# - the free registers' branch loses the delay buffers that put it after the
#   mean: in run 010 the builder balanced it against the clock gates' branches
#   with five whole delay buffers, and its 637 registers, most of the port
#   registers among them, sat 23 to 39 ps after the mean arrival, which cost
#   the output paths setup and the input paths hold buffers
# the block's SDC is read only by the common script, after these edits: the
# port budgets' reference register is chosen at the first reading and a later
# one cannot move it
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
if {![namespace exists ::clock_arrival]} {
  source /opt/signoff/sdc.tcl
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slew at SS, as placement estimates it, that keeps the typical corner of the
# routed tree under sign-off's 60 ps: run 010 had 90.9 ps at SS for 78.3 ps at TT
# on the worst leaf, and some leaves routed 30 ps above their estimate
set slew_target 45.0

# clock nets driven by a tree buffer, with the clock pins they reach
proc fce_clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# a net over the target keeps the half of its sinks nearest its driver; the
# other half moves to a copy of the driver, fed from the same net and placed
# at their centre, so both halves keep the net's depth
proc fce_split_clock_nets {block target label} {
  set split 0
  foreach net [fce_clock_nets $block] {
    set worst 0.0
    set sinks {}
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    if {$worst <= $target || [llength $sinks] < 4} {
      continue
    }
    set sinks [lsort -real -decreasing -index 0 $sinks]
    set far [lrange $sinks 0 [expr {[llength $sinks] / 2 - 1}]]
    set sx 0
    set sy 0
    foreach sink $far {
      set sx [expr {$sx + [lindex $sink 2]}]
      set sy [expr {$sy + [lindex $sink 3]}]
    }
    set source [$driver getInst]
    set name fce_${label}_clone_$split
    set clone [odb::dbInst_create $block [$source getMaster] $name]
    $clone setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block ${name}_net]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$source findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach sink $far {
      set iterm [lindex $sink 1]
      $iterm disconnect
      $iterm connect $clone_net
    }
    utl::info FLW 950 "[$net getName]: [format %.1f $worst] ps at SS, [llength $far] of\
      [llength $sinks] sinks moved to $name"
    incr split
  }
  return $split
}
fce_split_clock_nets $block $slew_target tree
detailed_placement
estimate_parasitics -placement

# mean arrival of the free registers' branch against all registers, at SS and FF
set root [$block findInst clkbuf_regs_0_clk]
if {$root eq "NULL"} {
  utl::error FLW 951 "no root buffer clkbuf_regs_0_clk of the free registers' branch"
}
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set free_nets [dict create]
set queue [list [[$root findITerm Y] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  dict set free_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
set offset [dict create]
foreach corner {slow fast} {
  set all {}
  set free {}
  dict for {pin corners} $latencies {
    set time [expr {[dict get $corners $corner] * 1e12}]
    lappend all $time
    if {[dict exists $free_nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]]} {
      lappend free $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  dict set offset $corner [expr {[tcl::mathop::+ {*}$free] / [llength $free] - $mean}]
}

# the delay buffers in series ahead of the branch's root, nearest first
set chain {}
set net [[$root findITerm A] getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
    break
  }
  lappend chain [$driver getInst]
  set net [[[$driver getInst] findITerm A] getNet]
}

# The branch is balanced over both corners, each buffer removed only while it
# brings the larger of the two offsets down. Its long wires scale less from FF
# to SS than the gated branches' cells, so in run 013 it sat 26 ps before the
# mean at SS and 41 ps after it at FF, and each input then needed up to four
# hold buffers of about 45 ps at SS for 14 ps at FF. Balanced at FF alone, the
# lane of commit 5274934 had its branch 14 ps early at SS after the tree and
# its port registers up to 36 ps before the mean at global route.
set removed 0
set step [dict create slow 0.0 fast 0.0]
if {[llength $chain]} {
  set first [lindex $chain 0]
  foreach corner {slow fast} {
    set times [dict create]
    foreach pin {A Y} {
      set vertex [lindex [[get_pins [$first getName]/$pin] vertices] 0]
      dict set times $pin [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
    }
    dict set step $corner [expr {([dict get $times Y] - [dict get $times A]) * 1e12}]
  }
  while {$removed < [llength $chain]} {
    set worst_now 0.0
    set worst_after 0.0
    foreach corner {slow fast} {
      set now [expr {abs([dict get $offset $corner] - $removed * [dict get $step $corner])}]
      set after [expr {abs([dict get $offset $corner] - ($removed + 1) * [dict get $step $corner])}]
      set worst_now [expr {max($worst_now, $now)}]
      set worst_after [expr {max($worst_after, $after)}]
    }
    if {$worst_after >= $worst_now} {
      break
    }
    incr removed
  }
  foreach buffer [lrange $chain 0 [expr {$removed - 1}]] {
    set in [[$buffer findITerm A] getNet]
    set out [[$buffer findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $in
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  }
}
utl::info FLW 952 "free registers: [format %+.1f [dict get $offset slow]] ps at SS and\
  [format %+.1f [dict get $offset fast]] ps at FF from the mean of [dict size $latencies];\
  [llength $chain] delay buffers of [format %.1f [dict get $step slow]] and\
  [format %.1f [dict get $step fast]] ps ahead of the branch, $removed removed"
estimate_parasitics -placement

source $::env(FCE_COMMON)/cts_after.tcl

# timing repair and legalization move cells under the tree, so nets over a
# looser target are split once more, with the same depth; the split moves
# clock arrivals, which cost run 015 17 ps of setup and 14 ps of hold at this
# stage, so timing is repaired again
if {[fce_split_clock_nets $block 55.0 repair] > 0} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 10 -repair_tns 100 -verbose
  detailed_placement
  estimate_parasitics -placement
  global_connect
  set ::fce_stage cts
  source $::env(FCE_COMMON)/stage_report.tcl
}

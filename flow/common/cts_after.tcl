set block [ord::get_db_block]

# port budgets count from the built tree's mean arrival, so the block's own
# SDC is read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(FCE_SDC)
estimate_parasitics -placement

# sram clocks
# each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# driver of the free register tree nearest the pin among those that arrive 55
# to 110 ps ahead of the mean: the SRAM is then clocked about 40 ps early, so
# its write and address pins need fewer hold buffers, and the tree's branch
# sees a buffer input and a wire instead of the pin's 25 fF
proc fce_free_clock_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set mean [mean_clock_arrival clk slow]
set candidates {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || ![fce_free_clock_net $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
  if {$arrival <= $mean - 55 && $arrival >= $mean - 110} {
    lappend candidates [list $net [[$driver getInst] getLocation] $arrival]
  }
}
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate net location arrival
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "no free clock net for [$inst getName]"
  }
  lassign $best net location arrival
  set name fce_sram_clkbuf_$count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  incr count
  utl::info FLW 942 "[$inst getName] clocked through $name from [$net getName],\
    [format %.1f $arrival] ps at the driver, [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}
detailed_placement
estimate_parasitics -placement

# the SRAM buffers move the mean a little, so the port delays are set again
read_sdc $::env(FCE_SDC)
estimate_parasitics -placement

# timing repair
# setup gets 10 ps of margin for what routing costs; hold keeps the margin of
# the placement repair
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement

# tree and repair buffers join the supply nets
global_connect

set ::fce_stage cts
source $::env(FCE_COMMON)/stage_report.tcl

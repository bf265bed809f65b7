if {![namespace exists ::clock_arrival]} {
  source /opt/signoff/sdc.tcl
}

namespace eval fce_trunk {
  variable block [ord::get_db_block]
  # repeater spacing on the trunk and its branches, in um
  variable segment 60.0
  # from a partition edge to the buffer that drives its clock pin, past the
  # 1.08 um halo where no row is cut
  variable clearance 2.5
  variable pads {}
  variable hub ""
  variable lane_pins {}
  variable north {}
  variable own {}
  variable views
}

# geometry and netlist

proc fce_trunk::um {dbu} {
  ord::dbu_to_microns $dbu
}

proc fce_trunk::dbu {um} {
  ord::microns_to_dbu $um
}

proc fce_trunk::master {} {
  set arguments $::env(CTS_ARGS)
  set name [lindex $arguments [expr {[lsearch -exact $arguments -root_buf] + 1}]]
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 960 "clock trunk: no buffer '$name' (-root_buf of CTS_ARGS)"
  }
  return $found
}

proc fce_trunk::location {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a clock buffer centred at x y (um), driving the net NAME_net: a net of the
# buffer's own name clashes with it in the Verilog netlist, where sign-off's
# gate simulation refused the netlist and its parasitics left the 88 such
# nets of run 021 without wires, so the trunk was timed without them
proc fce_trunk::add_buffer {name x y input} {
  variable block
  set master [master]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $inst
}

proc fce_trunk::output {inst} {
  [$inst findITerm Y] getNet
}

proc fce_trunk::loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}
}

proc fce_trunk::move {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# points at most one segment apart from start to end, one bend
proc fce_trunk::route {start end {vertical_first 0}} {
  variable segment
  lassign $start x0 y0
  lassign $end x1 y1
  if {$vertical_first} {
    lassign [list $x0 $y1] xc yc
  } else {
    lassign [list $x1 $y0] xc yc
  }
  set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
  set length [expr {$first + abs($x1 - $xc) + abs($y1 - $yc)}]
  set count [expr {max(1, int(ceil($length / $segment - 1e-6)))}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    set distance [expr {$length * $i / $count}]
    if {$distance <= $first} {
      set fraction [expr {$distance / $first}]
      lappend points [list [expr {$x0 + ($xc - $x0) * $fraction}] [expr {$y0 + ($yc - $y0) * $fraction}]]
    } else {
      set fraction [expr {($distance - $first) / ($length - $first)}]
      lappend points [list [expr {$xc + ($x1 - $xc) * $fraction}] [expr {$yc + ($y1 - $yc) * $fraction}]]
    }
  }
  return $points
}

# one buffer at each point, each driving the next
proc fce_trunk::chain {name input points} {
  set buffers {}
  set index 0
  foreach point $points {
    set inst [add_buffer ${name}_$index {*}$point $input]
    lappend buffers $inst
    set input [output $inst]
    incr index
  }
  return $buffers
}

# the spot outside the partition edge that holds the pin
proc fce_trunk::beside_pin {iterm} {
  variable clearance
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
    [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  set side [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
  set x [um $x]
  set y [um $y]
  switch $side {
    west { set x [expr {[um [$box xMin]] - $clearance}] }
    east { set x [expr {[um [$box xMax]] + $clearance}] }
    south { set y [expr {[um [$box yMin]] - $clearance}] }
    north { set y [expr {[um [$box yMax]] + $clearance}] }
  }
  list $x $y $side
}

proc fce_trunk::port_buffer {name port} {
  variable block
  set core [$block getCoreArea]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {min(max($x, [um [$core xMin]] + 1.0), [um [$core xMax]] - 1.0)}]
  set y [expr {min(max($y, [um [$core yMin]] + 1.0), [um [$core yMax]] - 1.0)}]
  add_buffer $name $x $y [$port getNet]
}

proc fce_trunk::centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [um [expr {round($x / [llength $iterms])}]] [um [expr {round($y / [llength $iterms])}]]
}

# sinks of a clock net: partition pins, clock gates (ICG*) and register clock pins
proc fce_trunk::sinks {net} {
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set registers [sta::sta_to_db_pin $pin] 1
  }
  set found {partitions {} gates {} registers {}}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend found partitions $iterm
    } elseif {[string match ICG* [$master getName]]} {
      dict lappend found gates $iterm
    } elseif {[dict exists $registers $iterm]} {
      dict lappend found registers $iterm
    } else {
      utl::error FLW 961 "clock trunk: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]\
        is no partition, clock gate or register clock pin"
    }
  }
  return $found
}

# nets behind the clock gates, which the builder must be given by name
proc fce_trunk::gated_nets {gates} {
  set nets {}
  foreach iterm $gates {
    set net [[[$iterm getInst] findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend nets $net {*}[gated_nets [dict get [sinks $net] gates]]
    }
  }
  return $nets
}

# the trunk

# own logic: a branch to the centroid of the sinks, where one root buffer
# takes the clock gates and one the free registers
proc fce_trunk::own_root {clock input start gates registers} {
  variable own
  set target [centroid [concat $gates $registers]]
  set branch [chain clkbuf_${clock}_own_branch $input [route $start $target]]
  set end [lindex $branch end]
  set gate_root [add_buffer clkbuf_${clock}_own_gates {*}$target [output $end]]
  move $gates [output $gate_root]
  set register_root [add_buffer clkbuf_${clock}_own_registers {*}$target [output $end]]
  move $registers [output $register_root]
  dict set own $clock [list $end $gate_root $register_root $gates]
  utl::info FLW 962 "clock trunk: $clock own root at [format {%.1f %.1f} {*}$target] um\
    for [llength $gates] clock gates and [llength $registers] registers, [llength $branch] branch buffers"
  list [output $gate_root] [output $register_root] {*}[gated_nets $gates]
}

# lanes: a binary tree along the channel whose mirrored arms have the same
# length and the same buffers, down to one buffer beside each clock pin
proc fce_trunk::lane_tree {name input x y pins} {
  if {[llength $pins] == 1} {
    set iterm [lindex $pins 0 1]
    lassign [beside_pin $iterm] px py
    set leaf [add_buffer ${name}_pin $px $py $input]
    move [list $iterm] [output $leaf]
    return [list $leaf]
  }
  set half [expr {[llength $pins] / 2}]
  set buffers {}
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] side {0 1} {
    set centre [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
    set points [route [list $x $y] [list $centre $y]]
    # a single pin gets its buffer beside the pin instead of on the arm
    if {[llength $part] == 1} {
      set points [lrange $points 0 end-1]
    }
    set arm [chain ${name}_${side}_arm $input $points]
    set next [expr {[llength $arm] ? [output [lindex $arm end]] : $input}]
    lappend buffers {*}$arm {*}[lane_tree ${name}_${side} $next $centre $y $part]
  }
  return $buffers
}

# returns the nets that the builder is to grow trees on
proc fce_trunk::build {} {
  variable block
  variable hub
  variable lane_pins
  variable north

  set clock_port [$block findBTerm clk]
  set found [sinks [$clock_port getNet]]
  set partitions [dict get $found partitions]
  if {![llength $partitions]} {
    utl::error FLW 963 "clock trunk: no partition clock pin on clk"
  }

  # rows and channel
  set lowest [tcl::mathfunc::min {*}[lmap iterm $partitions {[[$iterm getInst] getBBox] yMin}]]
  set south {}
  set north_pins {}
  foreach iterm $partitions {
    if {[[[$iterm getInst] getBBox] yMin] == $lowest} {
      lappend south $iterm
    } else {
      lappend north_pins $iterm
    }
  }
  if {![llength $north_pins]} {
    utl::error FLW 964 "clock trunk: every partition is in the south row, so there is no channel"
  }
  set channel_low [um [tcl::mathfunc::max {*}[lmap iterm $south {[[$iterm getInst] getBBox] yMax}]]]
  set channel_high [um [tcl::mathfunc::min {*}[lmap iterm $north_pins {[[$iterm getInst] getBBox] yMin}]]]
  if {$channel_high <= $channel_low} {
    utl::error FLW 964 "clock trunk: the partition rows overlap ($channel_low to $channel_high um)"
  }
  set channel [expr {($channel_low + $channel_high) / 2}]

  # lane pins
  set pins {}
  foreach iterm $south {
    lassign [beside_pin $iterm] x y side
    if {$side ne "north"} {
      utl::error FLW 965 "clock trunk: the clock pin of [[$iterm getInst] getName] is on its $side edge,\
        away from the channel"
    }
    lappend pins [list $x $iterm]
  }
  set pins [lsort -real -index 0 $pins]
  set lane_pins [lmap pin $pins {lindex $pin 1}]
  set middle [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}]

  # trunk
  set root [port_buffer clkbuf_clk_trunk_root $clock_port]
  set trunk [list $root {*}[chain clkbuf_clk_trunk [output $root] \
    [route [location $root] [list $middle $channel] 1]]]
  set hub [lindex $trunk end]
  utl::info FLW 966 "clock trunk: channel $channel_low to $channel_high um, [llength $trunk] trunk buffers\
    from the clk port to [format %.1f $middle] um"

  set tree [lane_tree clkbuf_clk_lane [output $hub] $middle $channel $pins]
  utl::info FLW 967 "clock trunk: [llength $pins] lane clock pins through [llength $tree] lane tree buffers"

  # north row partitions, each on a branch beside the hub that the last trunk
  # buffer drives, so that the trunk is common to every sink of clk and the
  # lane tree carries no other load
  set split [[$hub findITerm A] getNet]
  foreach iterm $north_pins {
    set name [[$iterm getInst] getName]
    lassign [beside_pin $iterm] x y
    set branch [chain clkbuf_clk_${name}_branch $split [route [location $hub] [list $x $y]]]
    move [list $iterm] [output [lindex $branch end]]
    dict set north $name [list [lindex $branch end] $iterm]
    utl::info FLW 968 "clock trunk: $name through [llength $branch] branch buffers"
  }

  # own logic of clk and pclk
  set nets [own_root clk $split [location $hub] [dict get $found gates] [dict get $found registers]]
  set apb_port [$block findBTerm pclk]
  if {$apb_port ne "NULL"} {
    set apb [sinks [$apb_port getNet]]
    set root [port_buffer clkbuf_pclk_root $apb_port]
    lappend nets {*}[own_root pclk [output $root] [location $root] [dict get $apb gates] [dict get $apb registers]]
  }
  return $nets
}

# timing

proc fce_trunk::is_buffer {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}
}

# register clock pins below a net, through buffers and, if asked, clock gates
proc fce_trunk::members {net {through_gates 1}} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$through_gates} {
        lappend found {*}[members [[$inst findITerm GCLK] getNet]]
      }
    } elseif {[is_buffer $inst]} {
      lappend found {*}[members [output $inst] $through_gates]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# {corner ps} at a pin of the clock network, midway between early and late
proc fce_trunk::arrival {iterm clock} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict map {corner seconds} [dict get $times $clock] {expr {$seconds * 1e12}}
}

# register latencies by clock pin, as sign-off takes them
proc fce_trunk::latencies {} {
  estimate_parasitics -placement
  set table {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set table [sta::sta_to_db_pin $pin] $corners
    }
  }
  return $table
}

proc fce_trunk::add {name key value} {
  upvar 1 $name sums
  dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $value}]
}

proc fce_trunk::mean {iterms table} {
  set sums {}
  set count 0
  foreach iterm $iterms {
    if {![dict exists $table $iterm]} {
      continue
    }
    dict for {corner seconds} [dict get $table $iterm] {
      add sums $corner [expr {$seconds * 1e12}]
    }
    incr count
  }
  dict map {corner sum} $sums {expr {$sum / $count}}
}

# the partition's own tree, from the max_clock_tree_path arc of its view
proc fce_trunk::insertion {iterm corners} {
  variable views
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set found {}
  foreach corner $corners {
    set file $::env(FCE_VIEWS)/${master}_$corner.lib
    if {![info exists views($file,$pin)]} {
      set handle [open $file]
      set text [read $handle]
      close $handle
      set pattern [string map [list PIN $pin] {pin\("PIN"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"}]
      if {![regexp $pattern $text -> views($file,$pin)]} {
        utl::error FLW 969 "clock trunk: $file gives $pin no max_clock_tree_path"
      }
    }
    dict set found $corner $views($file,$pin)
  }
  return $found
}

# {corner ps}: mean latency of registers, or mean over partitions of the
# clock pin's arrival plus the view's insertion delay
proc fce_trunk::times {kind data table clock} {
  if {$kind eq "registers"} {
    return [mean $data $table]
  }
  set sums {}
  foreach iterm $data {
    set times [arrival $iterm $clock]
    set inserted [insertion $iterm [dict keys $times]]
    dict for {corner time} $times {
      add sums $corner [expr {$time + [dict get $inserted $corner]}]
    }
  }
  dict map {corner sum} $sums {expr {$sum / [llength $data]}}
}

# balance

# count buffers ahead of the loads, placed on the first load; a second call
# for the same name replaces the chain
proc fce_trunk::delay {name loads count clock} {
  variable pads
  if {[dict exists $pads $name]} {
    lassign [dict get $pads $name] source chain
    move $loads $source
    foreach inst $chain {
      set net [output $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set source [[lindex $loads 0] getNet]
  set spot [location [[lindex $loads 0] getInst]]
  set chain [chain $name $source [lrepeat $count $spot]]
  if {$count} {
    move $loads [output [lindex $chain end]]
  }
  dict set pads $name [list $source $chain $clock]
}

# {corner ps} through one delay buffer, over the chains placed so far
proc fce_trunk::step {corners} {
  variable pads
  set sums {}
  set count 0
  dict for {name pad} $pads {
    lassign $pad source chain clock
    foreach inst $chain {
      set in [arrival [$inst findITerm A] $clock]
      dict for {corner time} [arrival [$inst findITerm Y] $clock] {
        add sums $corner [expr {$time - [dict get $in $corner]}]
      }
      incr count
    }
  }
  if {!$count} {
    # a first guess, before any chain is placed
    return [dict create {*}[concat {*}[lmap corner $corners {list $corner 20.0}]]]
  }
  dict map {corner sum} $sums {expr {$sum / $count}}
}

# groups {name {times count}}: the latest group sets the target, and every
# other one gets the count whose worst error over the corners is least
proc fce_trunk::counts {groups steps} {
  set bases {}
  dict for {name group} $groups {
    lassign $group times count
    dict set bases $name [dict map {corner time} $times {expr {$time - $count * [dict get $steps $corner]}}]
  }
  set first [lindex [dict keys $steps] 0]
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {name base} $bases {list $name [dict get $base $first]}]]] 0]
  set result {}
  dict for {name base} $bases {
    set best 0
    set best_error ""
    for {set count 0} {$count <= 24} {incr count} {
      set error 0.0
      dict for {corner time} $base {
        set off [expr {$time + $count * [dict get $steps $corner] - [dict get $bases $latest $corner]}]
        set error [expr {max($error, abs($off))}]
      }
      if {$best_error eq "" || $error < $best_error} {
        set best $count
        set best_error $error
      }
    }
    dict set result $name $best
  }
  return $result
}

# groups {name {loads kind data}}, in up to three passes
proc fce_trunk::settle {clock groups} {
  variable pads
  for {set pass 0} {$pass < 3} {incr pass} {
    set table [latencies]
    set measured {}
    dict for {name group} $groups {
      lassign $group loads kind data
      set count [expr {[dict exists $pads $name] ? [llength [lindex [dict get $pads $name] 1]] : 0}]
      dict set measured $name [list [times $kind $data $table $clock] $count]
    }
    set corners [dict keys [lindex [dict values $measured] 0 0]]
    set changed 0
    dict for {name count} [counts $measured [step $corners]] {
      if {$count != [lindex [dict get $measured $name] 1]} {
        delay $name [lindex [dict get $groups $name] 0] $count $clock
        incr changed
      }
    }
    if {!$changed} {
      break
    }
  }
}

# own registers of a clock: the free ones against each clock gate's
proc fce_trunk::balance_own {clock} {
  variable own
  lassign [dict get $own $clock] end gate_root register_root gates
  set groups [dict create clkbuf_${clock}_registers_delay \
    [list [list [$register_root findITerm A]] registers [members [output $register_root] 0]]]
  set index 0
  foreach iterm $gates {
    set net [[[$iterm getInst] findITerm GCLK] getNet]
    set registers [members $net]
    if {[llength $registers]} {
      dict set groups clkbuf_${clock}_gate_${index}_delay [list [loads $net] registers $registers]
    }
    incr index
  }
  settle $clock $groups
}

# partitions, each at its clock pin plus its view's insertion delay, against
# the own registers of clk
proc fce_trunk::balance_partitions {} {
  variable hub
  variable lane_pins
  variable north
  variable own
  lassign [dict get $own clk] end
  set groups [dict create \
    clkbuf_clk_lanes_delay [list [list [$hub findITerm A]] partitions $lane_pins] \
    clkbuf_clk_own_delay [list [list [$end findITerm A]] registers [members [output $end]]]]
  dict for {name branch} $north {
    lassign $branch buffer iterm
    dict set groups clkbuf_clk_${name}_delay [list [list [$buffer findITerm A]] partitions [list $iterm]]
  }
  settle clk $groups
}

# figures of the built tree, in the log and in a report file
proc fce_trunk::report {file} {
  variable lane_pins
  variable north
  variable own
  variable pads
  set table [latencies]
  set handle [open $file w]

  # own registers
  foreach clock [dict keys $own] {
    lassign [dict get $own $clock] end
    set times {}
    foreach iterm [members [output $end]] {
      dict for {corner seconds} [dict get $table $iterm] {
        dict lappend times $corner [expr {$seconds * 1e12}]
      }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set means($clock,$corner) $mean
      set line [format "%s own registers at %s: %d, latency %.1f / %.1f / %.1f ps (min / mean / max)" \
        $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
      puts $handle $line
      utl::info FLW 970 "clock trunk: $line"
    }
  }

  # partitions
  puts $handle "\npartition  corner  clock pin (ps)  insertion (ps)  sum (ps)  from the clk mean (ps)  pin slew, worst corner (ps)"
  set pins $lane_pins
  dict for {name branch} $north {
    lappend pins [lindex $branch 1]
  }
  foreach iterm $pins {
    set name [[$iterm getInst] getName]
    set times [arrival $iterm clk]
    set inserted [insertion $iterm [dict keys $times]]
    set slew [get_property [get_pins $name/[[$iterm getMTerm] getName]] slew_max]
    dict for {corner time} $times {
      set sum [expr {$time + [dict get $inserted $corner]}]
      puts $handle [format "%-9s  %-6s  %14.1f  %14.1f  %8.1f  %+22.1f  %27.1f" $name $corner \
        $time [dict get $inserted $corner] $sum [expr {$sum - $means(clk,$corner)}] $slew]
    }
    utl::info FLW 971 "clock trunk: $name clock pin at [join [lmap {corner time} $times {format "%.1f ps %s" $time $corner}] {, }]"
  }

  puts $handle "\ndelay chain                          buffers"
  dict for {name pad} $pads {
    puts $handle [format "%-36s %7d" $name [llength [lindex $pad 1]]]
  }
  close $handle
}

# leaves of the built tree whose registers spread far get a twin. The loads
# are cut at the median of the longer side, the far half moves to a new
# buffer of the same master on the same input, centred on them, and the leaf
# moves to the centre of the rest: the level count stays, and each wire
# halves. Run 022's second top: clkbuf_leaf_1_clkbuf_clk_own_registers_net
# drove 20 registers over 66 x 35 um and gave them 61.4 ps at TT in sign-off,
# against 60 ps; its slew comes from the wire (72.2 ps at SS in the flow's
# extraction, 68.3 ps as SLVT).
proc fce_trunk::split_leaves {limit_um} {
  variable block
  set split {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match *_twin $name]} {
      continue
    }
    set net [output $inst]
    if {$net eq "NULL"} {
      continue
    }
    set registers {}
    set other 0
    foreach iterm [loads $net] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      } else {
        incr other
      }
    }
    if {$other || [llength $registers] < 4} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[um [expr {$dx + $dy}]] <= $limit_um} {
      continue
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set order [lsort -integer -index $axis [lmap iterm $registers x $xs y $ys {list $iterm $x $y}]]
    set half [expr {[llength $order] / 2}]
    set near [lmap item [lrange $order 0 [expr {$half - 1}]] {lindex $item 0}]
    set far [lmap item [lrange $order $half end] {lindex $item 0}]
    lassign [centroid $far] x y
    set twin [add_buffer ${name}_twin $x $y [[$inst findITerm A] getNet]]
    $twin swapMaster [$inst getMaster]
    move $far [output $twin]
    lassign [centroid $near] x y
    set master [$inst getMaster]
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    lappend split $name
    utl::info FLW 935 "clock leaves: $name drove [llength $registers] registers over\
      [format %.1f [um $dx]] x [format %.1f [um $dy]] um; [llength $far] moved to ${name}_twin"
  }
  utl::info FLW 936 "clock leaves: [llength $split] leaves split, over $limit_um um of half perimeter"
  return $split
}

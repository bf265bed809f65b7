# libraries by corner
define_corners SS FF
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner FF $lib
}

read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)

# constraints
# the parasitics are read ahead of the SDC, since the port budgets count from
# the register nearest the tree's mean arrival, chosen when the SDC is read:
# read before them, the choice fell on another register than sign-off's and
# the round's timing of the order partition's worst input was 8 ps off
# Without a SPEF (ECO_SPEF_SLOW empty, a round from a global-route database
# that was never routed), timing starts from the global routes built below.
set have_spef [expr {$::env(ECO_SPEF_SLOW) ne ""}]
if {$have_spef} {
  read_spef -corner SS $::env(ECO_SPEF_SLOW)
  read_spef -corner FF $::env(ECO_SPEF_FAST)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_LAYER_RC)
if {$::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc timing_figures {stage} {
  set slow [sta::find_scene SS]
  set fast [sta::find_scene FF]
  return [list \
    ${stage}_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]] \
    ${stage}_setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] \
    ${stage}_hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]]
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc fce_footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}
proc fce_same_footprint {before master} {
  set old [[ord::get_db] findMaster $before]
  return [expr {$old ne "NULL" && [fce_footprint $old] eq [fce_footprint $master]}]
}

# threshold-voltage repair
# with ECO_VT_MARGIN set, setup is first repaired by swaps of threshold
# voltage alone (eco/vt_swap.tcl), before global routing opens, so that the
# swapped cells' nets keep their wires; the swaps are counted apart from the
# round's other changes
set figures {}
if {$have_spef} {
  set figures [timing_figures start]
}
set vt_swapped 0
if {[info exists ::env(ECO_VT_MARGIN)] && $::env(ECO_VT_MARGIN) ne ""} {
  if {!$have_spef} {
    utl::error FLW 978 "threshold-voltage repair needs the routed parasitics"
  }
  source [file join [file dirname [info script]] vt_swap.tcl]
  set vt_swapped [fce_vt_repair $block $::env(ECO_VT_MARGIN) $::env(ECO_VT_PASSES)]
  lappend figures {*}[timing_figures vt]
}

# ECO_FROM_GRT=1: the source is a global-route database, whose detailed
# routing the flow makes after the round
set from_grt [expr {[info exists ::env(ECO_FROM_GRT)] && $::env(ECO_FROM_GRT) eq "1"}]

# starting point without fill
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [net_pins $block]

# insert_buffer crashes in the placer on a database read from disk until the
# placer's grid is built, which check_placement does
check_placement

# global route layers
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
# from a global-route database the routes are built again first, as the
# flow's global routing step builds them, since the incremental router does
# not take over the routes stored in the database (it stopped with GRT-0116)
if {$from_grt} {
  global_route -congestion_iterations 30 -verbose
}
global_route -start_incremental

# parasitics
# the estimate from global routes is what the resizer uses for the nets that
# it changes, and the SPEF read after it replaces the estimate on every other
# net. Extraction is kept out of this session, because ahead of
# detailed_route it multiplied the first pass's violations and broke nets.
estimate_parasitics -global_routing
if {$have_spef} {
  read_spef -corner SS $::env(ECO_SPEF_SLOW)
  read_spef -corner FF $::env(ECO_SPEF_FAST)
}
lappend figures {*}[timing_figures before]

# timing repair
if {$::env(ECO_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}
if {$::env(ECO_HOLD_MARGIN) ne ""} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100 -verbose
}

# listed edits
# one a line: resize INSTANCE CELL, swap INSTANCE CELL, insert CELL
# LOAD_PIN..., which buffers the listed loads off their net, split INSTANCE,
# or move INSTANCE loads, which puts a driver at the centre of its output
# net's loads before legalization. They are made
# after the repairs, because repair_timing stops with EST-0104 after an edit
# made outside it in the same session. For the same reason the buffers go in
# ahead of the resizes: insert_buffer stops likewise after a replace_cell
# unless repair_timing has run.
if {$::env(ECO_EDITS) ne ""} {
  set inserts {}
  set resizes {}
  set splits {}
  set moves {}
  set handle [open $::env(ECO_EDITS)]
  foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    switch [lindex $words 0] {
      "" {}
      insert {
        lappend inserts [lrange $words 1 end]
      }
      resize - swap {
        lappend resizes [lrange $words 1 end]
      }
      split {
        lappend splits [lindex $words 1]
      }
      move {
        if {[lindex $words 2] ne "loads"} {
          utl::error FLW 971 "move takes an instance and the word loads: $line"
        }
        lappend moves [lindex $words 1]
      }
      default {
        utl::error FLW 960 "unknown edit in $::env(ECO_EDITS): $line"
      }
    }
  }
  close $handle
  # without the names insert_buffer crashes; it numbers them itself
  foreach words $inserts {
    insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $words 0]] 0] \
      -load_pins [get_pins [lrange $words 1 end]] -buffer_name eco_buffer -net_name eco_net
  }
  # a resize to a cell of the same outline and pins (a threshold-voltage
  # swap) waits until global routing has closed: a replace_cell inside the
  # incremental global route makes global_route -end_incremental destroy the
  # detailed wires of the cell's nets. Made on the database afterwards, it
  # keeps them, and the nets need no routing.
  set in_place {}
  foreach words $resizes {
    lassign $words name cell
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $cell]
    if {$inst eq "NULL" || $master eq "NULL" || [llength [get_lib_cells -quiet */$cell]] == 0} {
      utl::error FLW 968 "resize: no instance $name or no cell $cell"
    }
    if {[fce_same_footprint [[$inst getMaster] getName] $master]} {
      lappend in_place [list $inst $master]
    } else {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
    }
  }
  # a split keeps the half of the driver's loads nearest to it; the far half
  # moves to a copy of the driver, fed from the driver's input net and placed
  # at their centre, so both halves keep the net's depth
  set split_count 0
  foreach name $splits {
    set source [$block findInst $name]
    if {$source eq "NULL"} {
      utl::error FLW 964 "split: no instance $name"
    }
    set output [$source getFirstOutput]
    set net [$output getNet]
    lassign [$output getAvgXY] found dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    if {[llength $loads] < 4 || [llength [$net getBTerms]] > 0} {
      utl::error FLW 965 "split: [$net getName] has [llength $loads] loads or drives a port"
    }
    set far [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    set sx 0
    set sy 0
    foreach load $far {
      set sx [expr {$sx + [lindex $load 2]}]
      set sy [expr {$sy + [lindex $load 3]}]
    }
    set clone [odb::dbInst_create $block [$source getMaster] eco_split_$split_count]
    $clone setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block eco_split_${split_count}_net]
    $clone_net setSigType [$net getSigType]
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
    foreach load $far {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $clone_net
    }
    utl::info FLW 966 "split: [llength $far] of [llength $loads] loads of [$net getName] moved to eco_split_$split_count"
    incr split_count
  }
  # a move puts the driver's centre at the centre of its output net's loads;
  # legalization then finds it a site
  foreach name $moves {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 972 "move: no instance $name"
    }
    set net [[$inst getFirstOutput] getNet]
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
    if {$count == 0} {
      utl::error FLW 973 "move: [$net getName] has no loads"
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] old_x old_y
    set x [expr {round($sx / $count - [$master getWidth] / 2.0)}]
    set y [expr {round($sy / $count - [$master getHeight] / 2.0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::info FLW 974 "move: $name from [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] um to\
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, the centre of the $count loads of [$net getName]"
  }
}
# legalization
# every cell that kept its master is locked, so only new and resized cells move
set changed {}
set locked {}
set resized 0
set inserted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set changed $name 1
    incr inserted
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved 0
set removed 0
dict for {name cell} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[$inst getLocation] ne [lrange $cell 1 2]} {
    dict set changed $name 1
    incr moved
  }
}

# wires of the changed nets
# a net is released when its pins changed or one of its cells was resized,
# added or moved
set released {}
set pins_after [net_pins $block]
dict for {name pins} $pins_after {
  set net [$block findNet $name]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {!$touched} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend released $name
}
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}
global_route -end_incremental

# threshold-voltage swaps, on the database
set swapped_in_place 0
if {[info exists in_place]} {
  foreach pair $in_place {
    lassign $pair inst master
    if {![$inst swapMaster $master]} {
      utl::error FLW 969 "swap of [$inst getName] to [$master getName] refused"
    }
    incr swapped_in_place
  }
}
lappend figures {*}[timing_figures edited]

# any net that global routing left without its wires is routed too
set unwired {}
foreach name [dict keys $wired] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [lsearch -exact $released $name] < 0} {
    lappend unwired $name
    lappend released $name
  }
}
if {[llength $unwired]} {
  utl::warn FLW 970 "[llength $unwired] nets lost their wires in global routing and are routed again"
}

# detailed routing
# an ECO route can stop with DRT-1231 (a pin without an access point) on a
# net that was not released; that net's wires are destroyed as well and the
# router is run again
set route_arguments [list -output_drc $::env(ECO_DRC_REPORT) -verbose 1 {*}$::env(ECO_ROUTE_ARGS)]
set retried {}
proc route_with_retry {} {
  global block route_arguments retried
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set output ""
    if {![catch {tee -variable output [list detailed_route {*}$route_arguments]} message]} {
      return
    }
    if {$message ne "DRT-1231"} {
      error $message
    }
    set nets {}
    foreach line [split $output \n] {
      if {![regexp {DRT-(1231|0073)} $line]} {
        continue
      }
      foreach word [regexp -all -inline {[^\s(),:;'"]+} $line] {
        set word [string trimright $word .]
        set net [$block findNet $word]
        if {$net eq "NULL" && [string first / $word] > 0} {
          set iterm [$block findITerm $word]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    if {[dict size $nets] == 0} {
      utl::error FLW 961 "DRT-1231 named no net that could be released"
    }
    dict for {name net} $nets {
      utl::info FLW 962 "releasing $name after DRT-1231"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend retried $name
    }
  }
  utl::error FLW 963 "detailed routing still stops with DRT-1231 after $attempt rounds"
}
# from a global-route database (ECO_FROM_GRT=1) the round stops here, and the
# flow's own detailed routing, fill and final steps follow on its result
if {$from_grt} {
  set ndr_nets 0
  set released_after_route {}
  set antenna_rounds 0
  set antenna_nets 0
  set violations 0
} else {

# non-default rules
# the tree's upper nets carry the builder's non-default rule (double spacing).
# Read back from disk, their wires have lost the taper marks at the pins, so
# the router took the rule's spacing at every clock pin, found spacing errors
# against the rails and other wires that it could not repair, and could find
# no access point on some pins near them (DRT-1231): in the lane's round of
# run 015, 197 violations were left after 64 passes, most on such nets. The
# rules are taken off: every wire routed under them keeps at least the
# default spacing, and a rerouted net gets the default rule.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 976 "non-default rules taken off $ndr_nets nets"

# nets that still carry violations after the router are released once more
proc violation_nets {report} {
  global block
  set nets {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![string match "*srcs:*" $line]} {
      continue
    }
    foreach word [regexp -all -inline {net:\S+} $line] {
      set net [$block findNet [string map {\\ {}} [string range $word 4 end]]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $handle
  return $nets
}

set released_after_route {}
if {[llength $released] > 0} {
  route_with_retry
  set left [violation_nets $::env(ECO_DRC_REPORT)]
  if {[dict size $left] > 0} {
    utl::warn FLW 977 "[dict size $left] nets carry violations after routing and are routed again"
    dict for {name net} $left {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend released_after_route $name
    }
    route_with_retry
  }
} else {
  # nothing to route: the report of the round says so
  utl::info FLW 967 "no net released, detailed routing skipped"
  close [open $::env(ECO_DRC_REPORT) w]
}

# antennas
set antenna_rounds 0
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) ne ""} {
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    route_with_retry
    incr antenna_rounds
  }
}
set antenna_nets [check_antennas]

# violations left by the router
set violations 0
set handle [open $::env(ECO_DRC_REPORT)]
foreach line [split [read $handle] \n] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $handle

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
}
global_connect
write_db $::env(ECO_DB_OUT)

# figures
lappend figures cells_vt_swapped $vt_swapped cells_resized $resized cells_swapped_in_place $swapped_in_place cells_inserted $inserted cells_removed $removed \
  cells_moved $moved nets_released [llength $released] nets_unwired [llength $unwired] nets_released_again [expr {[llength $retried] + [llength $released_after_route]}] non_default_rule_nets $ndr_nets \
  antenna_repair_rounds $antenna_rounds antenna_nets $antenna_nets drc_violations $violations
set handle [open $::env(ECO_FIGURES) w]
foreach {key value} $figures {
  puts $handle "$key $value"
}
close $handle
set handle [open $::env(ECO_NETS) w]
foreach name $released {
  puts $handle "released $name"
}
foreach name [concat $retried $released_after_route] {
  puts $handle "released_again $name"
}
close $handle

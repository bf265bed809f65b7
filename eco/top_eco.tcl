# functional ECO of the top's own logic on its routed database: the edit
# list of scripts/top_eco_cones.py, placement of the new cells with every
# other cell locked, repair of the new paths, and routing of the changed nets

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
set db [ord::get_db]
set_thread_count $::env(ECO_THREADS)

# constraints
# parasitics ahead of the SDC, as in eco/route.tcl: the port budgets count
# from the register nearest the tree's mean arrival, chosen when it is read
read_spef -corner SS $::env(ECO_SPEF)
read_spef -corner FF $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_LAYER_RC)
# clock wires are estimated on M5, where the tree is routed, as in the flow's
# tree step; at the platform's clock figure a changed leaf came out tens of
# ps late, and the registers on it missed hold by as much
set_wire_rc -clock -layer M5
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

set figures [timing_figures start]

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
global_route -start_incremental

# edit list
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 940 "ECO edit names no net $name"
  }
  return $net
}
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "ECO edit names no instance $name"
  }
  return $inst
}

set added {}
set removed_names {}
set renamed 0
set handle [open $::env(ECO_EDITS)]
foreach line [split [read $handle] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    "" {}
    net {
      lassign $words - name type
      set net [odb::dbNet_create $block $name]
      if {$net eq "NULL"} {
        utl::error FLW 942 "ECO net $name exists already"
      }
      $net setSigType $type
    }
    cell {
      lassign $words - name cell x y
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        utl::error FLW 943 "no cell $cell for $name"
      }
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} {
        utl::error FLW 944 "ECO instance $name exists already"
      }
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    connect {
      lassign $words - name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 945 "$name has no pin $pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [find_net $net_name]
    }
    port {
      lassign $words - name net_name
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 946 "ECO edit names no port $name"
      }
      $bterm disconnect
      $bterm connect [find_net $net_name]
    }
    remove {
      set inst [find_inst [lindex $words 1]]
      lappend removed_names [$inst getName]
      odb::dbInst_destroy $inst
    }
    rename {
      lassign $words - name new_name
      if {![[find_inst $name] rename $new_name]} {
        utl::error FLW 947 "rename of $name to $new_name refused"
      }
      incr renamed
    }
    default {
      utl::error FLW 948 "unknown ECO edit: $line"
    }
  }
}
close $handle

# nets that lost every pin go
set emptied 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
utl::info FLW 949 "ECO edits: [llength $added] cells added, [llength $removed_names] removed,\
  $renamed renamed, $emptied empty nets removed"

# legalization
# every cell that kept its master is locked, so only new cells move
proc legalize {} {
  global block cells_before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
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
}
legalize

# changed cells and nets
proc changes {} {
  global block cells_before pins_before
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      dict set changed $name added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name resized
    } elseif {[$inst getLocation] ne [lrange [dict get $cells_before $name] 1 2]} {
      dict set changed $name moved
    }
  }
  set released {}
  dict for {name pins} [net_pins $block] {
    set net [$block findNet $name]
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {$touched} {
      lappend released $name
    }
  }
  return [list $changed $released]
}

# parasitics of the changed nets
# every net is estimated from placement, and the released SPEF then stands
# for the nets that kept their pins
proc annotate {released} {
  # the coupling of kept nets to removed ones is dropped with a warning each
  suppress_message STA 1650
  suppress_message STA 1648
  set names [file join $::env(ECO_WORK) released.txt]
  set handle [open $names w]
  puts $handle [join $released \n]
  close $handle
  set filtered [file join $::env(ECO_WORK) unchanged.spef]
  exec $::env(ECO_PYTHON) $::env(ECO_CONES) filter-spef --spef $::env(ECO_SPEF) --nets $names --out $filtered
  estimate_parasitics -placement
  read_spef -corner SS $filtered
  read_spef -corner FF $filtered
}

# pins of the changed data nets, through which the new paths run
proc new_path_pins {released} {
  global block
  set pins {}
  foreach name $released {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return [get_pins -quiet [lsort -unique $pins]]
}

# registers on a changed clock net, whose paths start and end there; a
# register's output is no point that -through finds
proc clocked_registers {released} {
  global block
  set names {}
  foreach name $released {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend names [[$iterm getInst] getName]
      }
    }
  }
  return [get_cells -quiet [lsort -unique $names]]
}

# the worst over the path groups; a path's properties are read before the
# next search, which frees it
proc worst_new_path {pins clocked kind} {
  set scene [expr {$kind eq "max" ? "SS" : "FF"}]
  set worst [list 1e9 none]
  foreach selection [list [list -through $pins] [list -from $clocked] [list -to $clocked]] {
    if {[llength [lindex $selection 1]] == 0} {
      continue
    }
    foreach path [find_timing_paths {*}$selection -path_delay $kind -scenes $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if {$slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  return $worst
}

lassign [changes] changed released
annotate $released
set pins [new_path_pins $released]
lassign [worst_new_path $pins [clocked_registers $released] max] setup_new setup_end
lassign [worst_new_path $pins [clocked_registers $released] min] hold_new hold_end
lappend figures {*}[timing_figures edited] edited_new_setup_ps [format %.1f $setup_new] \
  edited_new_hold_ps [format %.1f $hold_new]
report_checks -through $pins -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded
report_checks -through $pins -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded
utl::info FLW 950 "new paths after placement: setup [format %.1f $setup_new] ps at $setup_end,\
  hold [format %.1f $hold_new] ps at $hold_end"

# repair of the new paths
# hold: a buffer ahead of each endpoint under the margin, while its setup
# keeps the margin; setup: the new cells on the worst path take the faster
# flavour of their cell. The hold paths are those through a changed data net
# and those from and to a register on a changed clock net: a chain link from
# a register that moved to a new gate into a neighbour on a register leaf
# missed hold by 18 ps routed when only the first were searched. A search of
# the whole design found 209 endpoints, most of them only under the estimate
# of a changed clock leaf, and took 323 buffers.
set hold_floor [expr {min($::env(ECO_HOLD_MARGIN), [dict get $figures start_hold_wns_ps] - 1.0)}]
proc hold_ends {pins clocked floor} {
  set ends {}
  foreach selection [list [list -through $pins] [list -from $clocked] [list -to $clocked]] {
    if {[llength [lindex $selection 1]] == 0} {
      continue
    }
    set paths [find_timing_paths {*}$selection -path_delay min -scenes FF -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $floor]
    lappend ends {*}[lmap path $paths {get_full_name [get_property $path endpoint]}]
  }
  return [lsort -unique $ends]
}
set hold_buffers 0
set swapped 0
set hold_cell [lindex [get_lib_cells */$::env(ECO_HOLD_BUFFER)] 0]
# on placement estimates only with ECO_PLACEMENT_HOLD: those ran 50 ps early on
# the new gate's leaves, and the routed repair then judges hold instead
for {set round 0} {$::env(ECO_PLACEMENT_HOLD) && $round < $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  # the new buffers' nets have no parasitics until they are estimated again
  if {$round > 0} {
    annotate $released
  }
  set ends [hold_ends $pins [clocked_registers $released] $hold_floor]
  set loads {}
  foreach end $ends {
    set setup [get_property [lindex [find_timing_paths -to [get_pins $end] -path_delay max -scenes SS] 0] slack]
    if {$setup > $::env(ECO_SETUP_MARGIN) + 15} {
      lappend loads $end
    } else {
      utl::warn FLW 959 "hold of $end not repaired: its setup slack is [format %.1f $setup] ps"
    }
  }
  if {[llength $loads] == 0} {
    break
  }
  foreach load $loads {
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $load] -buffer_name eco_hold -net_name eco_hold_net
    incr hold_buffers
  }
  legalize
  lassign [changes] changed released
  set pins [new_path_pins $released]
  utl::info FLW 951 "hold round [expr {$round + 1}]: [llength $loads] buffers, at [join [lrange $loads 0 9] {, }]"
}
for {set round 0} {$round < $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  lassign [worst_new_path $pins [clocked_registers $released] max] slack end
  if {$slack >= $::env(ECO_SETUP_MARGIN)} {
    break
  }
  set path [lindex [find_timing_paths -to [get_pins $end] -path_delay max -scenes SS] 0]
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set made 0
  foreach name $names {
    if {![dict exists $changed $name]} {
      continue
    }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> stem flavour]} {
      set faster [dict get {R L L SL} $flavour]
      replace_cell [get_cells $name] [lindex [get_lib_cells */${stem}_$faster] 0]
      incr swapped
      incr made
    }
  }
  if {$made == 0} {
    break
  }
  legalize
  lassign [changes] changed released
  set pins [new_path_pins $released]
}

lassign [changes] changed released
annotate $released
set pins [new_path_pins $released]
lassign [worst_new_path $pins [clocked_registers $released] max] setup_new setup_end
lassign [worst_new_path $pins [clocked_registers $released] min] hold_new hold_end
lappend figures {*}[timing_figures repaired] repaired_new_setup_ps [format %.1f $setup_new] \
  repaired_new_hold_ps [format %.1f $hold_new]
utl::info FLW 952 "new paths after repair: setup [format %.1f $setup_new] ps at $setup_end,\
  hold [format %.1f $hold_new] ps at $hold_end, $hold_buffers hold buffers, $swapped faster flavours"

# counts
set count {added 0 resized 0 moved 0}
dict for {name kind} $changed {
  dict incr count $kind
}
set handle [open $::env(ECO_CELLS) w]
dict for {name kind} $changed {
  puts $handle "$kind $name"
}
foreach name $removed_names {
  puts $handle "removed $name"
}
close $handle

# wires of the changed nets
foreach name $released {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}
global_route -end_incremental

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
  utl::warn FLW 953 "[llength $unwired] nets lost their wires in global routing and are routed again"
}

set handle [open $::env(ECO_NETS) w]
foreach name $released {
  puts $handle "released $name"
}
close $handle

proc write_figures {} {
  global figures
  set handle [open $::env(ECO_FIGURES) w]
  foreach {key value} $figures {
    puts $handle "$key $value"
  }
  close $handle
}
lappend figures cells_added [dict get $count added] cells_resized [dict get $count resized] \
  cells_moved [dict get $count moved] cells_removed [llength $removed_names] hold_buffers $hold_buffers \
  faster_flavours $swapped registers_renamed $renamed nets_released [llength $released] \
  nets_unwired [llength $unwired]

# ECO_STOP=place ends the session on the placed and repaired database, before
# detailed routing
if {$::env(ECO_STOP) eq "place"} {
  global_connect
  write_db $::env(ECO_DB_OUT)
  write_figures
  exit
}

# non-default rules
# taken off as in eco/route.tcl: read back from disk, the tree's wires have
# lost their taper marks, and the router took the rule's spacing at every
# clock pin
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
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
      utl::error FLW 954 "DRT-1231 named no net that could be released"
    }
    dict for {name net} $nets {
      utl::info FLW 955 "releasing $name after DRT-1231"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend retried $name
    }
  }
  utl::error FLW 956 "detailed routing still stops with DRT-1231 after $attempt rounds"
}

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

set released_again {}
route_with_retry
set left [violation_nets $::env(ECO_DRC_REPORT)]
if {[dict size $left] > 0} {
  utl::warn FLW 957 "[dict size $left] nets carry violations after routing and are routed again"
  dict for {name net} $left {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend released_again $name
  }
  route_with_retry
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
global_connect
write_db $::env(ECO_DB_OUT)

set handle [open $::env(ECO_NETS) a]
foreach name [concat $retried $released_again] {
  puts $handle "released_again $name"
}
close $handle
lappend figures non_default_rule_nets $ndr_nets nets_released_again [expr {[llength $retried] + [llength $released_again]}] \
  antenna_repair_rounds $antenna_rounds antenna_nets $antenna_nets drc_violations $violations
write_figures

# repair of the routed ECO'd top on its own extracted parasitics: hold
# buffers ahead of the endpoints that miss hold at SS or FF, faster flavours
# on the paths that miss setup at SS, and routing of the nets that the
# buffers touch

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

# extraction, as the final report does it, in a session of its own: the
# router run after it in one session broke the connectivity of nets that
# were never touched
set spef [file join $::env(ECO_WORK) routed.spef]
if {$::env(ECO_EXTRACT_ONLY)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# parasitics ahead of the SDC, as in eco/route.tcl
read_spef -corner SS $spef
read_spef -corner FF $spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {$::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc worst {scene kind} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $kind]]]
}
set figures [list routed_setup_ss_ps [worst SS max] routed_hold_ss_ps [worst SS min] \
  routed_hold_ff_ps [worst FF min]]
utl::info FLW 960 "routed: setup [worst SS max] ps at SS, hold [worst SS min] ps at SS and [worst FF min] ps at FF"

# setup: the cells on the worst path take the next faster flavour, low
# threshold before super-low, until the path meets or has none left; a
# flavour keeps the cell's outline and pins, so no wire changes
set swapped 0
set swaps {}
for {set round 0} {$round < 40} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -scenes SS -sort_by_slack -group_path_count 1] 0]
  if {$path eq "" || [get_property $path slack] >= $::env(ECO_SETUP_MARGIN)} {
    break
  }
  set candidates {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> stem flavour] && ![string match ICG* $master] &&
        ![string match *BUFx12* $master] && ![string match *BUFx16f* $master]} {
      lappend candidates [list $cell $stem $flavour]
    }
  }
  set low [lsearch -all -inline -index 2 $candidates R]
  if {[llength $low] == 0} {
    set low $candidates
  }
  if {[llength $low] == 0} {
    utl::warn FLW 961 "setup of [get_full_name [get_property $path endpoint]] not repaired:\
      [format %.1f [get_property $path slack]] ps with no cell left to swap"
    break
  }
  foreach candidate $low {
    lassign $candidate cell stem flavour
    set faster [dict get {R L L SL} $flavour]
    replace_cell $cell [lindex [get_lib_cells */${stem}_$faster] 0]
    lappend swaps "[get_full_name $cell] ${stem}_$faster"
    incr swapped
  }
}

# hold: a chain of hold buffers ahead of each endpoint under the margin at
# either corner, as many as the worse corner needs, and no more than its
# setup slack at SS allows. The buffer's delay on a short net is taken from
# the cell: about 11 ps at FF and 20 ps at SS for BUFx2_ASAP7_75t_R.
set hold_cell [lindex [get_lib_cells */$::env(ECO_HOLD_BUFFER)] 0]
set step [dict create SS $::env(ECO_HOLD_STEP_SS) FF $::env(ECO_HOLD_STEP_FF)]
set need {}
foreach scene {SS FF} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_HOLD_MARGIN)] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} {
      continue
    }
    set name [get_full_name $end]
    set count [expr {int(ceil(($::env(ECO_HOLD_MARGIN) - [get_property $path slack]) / [dict get $step $scene]))}]
    if {![dict exists $need $name] || [dict get $need $name] < $count} {
      dict set need $name $count
    }
  }
}
set hold_buffers 0
set short {}
set loads {}
dict for {name count} $need {
  set path [lindex [find_timing_paths -to [get_pins $name] -path_delay max -scenes SS] 0]
  set allowed $count
  if {$path ne ""} {
    set allowed [expr {int(floor(([get_property $path slack] - $::env(ECO_SETUP_MARGIN)) / [dict get $step SS]))}]
  }
  if {$allowed < $count} {
    lappend short "$name needs $count, setup allows [expr {max(0, $allowed)}]"
    set count [expr {max(0, $allowed)}]
  }
  if {$count > 0} {
    lappend loads $name $count
  }
}
foreach line $short {
  utl::warn FLW 962 "hold buffers short: $line"
}

# what the router must redo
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
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
check_placement
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]
global_route -start_incremental

foreach {name count} $loads {
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $name] -buffer_name eco_fix_hold \
      -net_name eco_fix_hold_net
    incr hold_buffers
  }
}
utl::info FLW 963 "repair: $swapped faster flavours, $hold_buffers hold buffers on [expr {[llength $loads] / 2}] endpoints"

# legalization with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

set released {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend released $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental

# non-default rules taken off, as in eco/top_eco.tcl
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# detailed routing, with the released nets of DRT-1231 routed again
set route_arguments [list -output_drc $::env(ECO_DRC_REPORT) -verbose 1 {*}$::env(ECO_ROUTE_ARGS)]
for {set attempt 0} {$attempt < 4} {incr attempt} {
  set output ""
  if {![catch {tee -variable output [list detailed_route {*}$route_arguments]} message]} {
    break
  }
  if {$message ne "DRT-1231"} {
    error $message
  }
  set nets 0
  foreach line [split $output \n] {
    if {![regexp {DRT-(1231|0073)} $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s(),:;'"]+} $line] {
      set net [$block findNet [string trimright $word .]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend released [$net getName]
        incr nets
      }
    }
  }
  if {$nets == 0} {
    utl::error FLW 964 "DRT-1231 named no net that could be released"
  }
}
set violations 0
set handle [open $::env(ECO_DRC_REPORT)]
foreach line [split [read $handle] \n] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $handle
set antenna_nets [check_antennas]

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_DB_OUT)

set handle [open $::env(ECO_REPAIRS) w]
foreach line $swaps {
  puts $handle "flavour $line"
}
foreach {name count} $loads {
  puts $handle "hold $name $count"
}
foreach line $short {
  puts $handle "short $line"
}
foreach name [lsort -unique $released] {
  puts $handle "released $name"
}
close $handle
lappend figures repair_flavours $swapped repair_hold_buffers $hold_buffers \
  repair_hold_endpoints [expr {[llength $loads] / 2}] repair_hold_short [llength $short] \
  repair_nets_released [llength [lsort -unique $released]] repair_drc_violations $violations \
  repair_antenna_nets $antenna_nets
set handle [open $::env(ECO_FIGURES) w]
foreach {key value} $figures {
  puts $handle "$key $value"
}
close $handle

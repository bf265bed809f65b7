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

# parasitics
# the estimate from global routes is what the resizer uses for the nets that
# it changes, and the SPEF read after it replaces the estimate on every other
# net. Extraction is kept out of this session, because ahead of
# detailed_route it multiplied the first pass's violations and broke nets.
estimate_parasitics -global_routing
read_spef -corner SS $::env(ECO_SPEF_SLOW)
read_spef -corner FF $::env(ECO_SPEF_FAST)
set figures [timing_figures before]

# timing repair
if {$::env(ECO_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}
if {$::env(ECO_HOLD_MARGIN) ne ""} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100 -verbose
}

# listed edits
# one a line: resize INSTANCE CELL, swap INSTANCE CELL, or insert CELL
# LOAD_PIN..., which buffers the listed loads off their net. They are made
# after the repairs, because repair_timing stops with EST-0104 after an edit
# made outside it in the same session. For the same reason the buffers go in
# ahead of the resizes: insert_buffer stops likewise after a replace_cell
# unless repair_timing has run.
if {$::env(ECO_EDITS) ne ""} {
  set inserts {}
  set resizes {}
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
  foreach words $resizes {
    replace_cell [get_cells [lindex $words 0]] [lindex [get_lib_cells */[lindex $words 1]] 0]
  }
}
lappend figures {*}[timing_figures edited]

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
global_route -end_incremental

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
route_with_retry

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
global_connect
write_db $::env(ECO_DB_OUT)

# figures
lappend figures cells_resized $resized cells_inserted $inserted cells_removed $removed \
  cells_moved $moved nets_released [llength $released] nets_released_again [llength $retried] \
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
foreach name $retried {
  puts $handle "released_again $name"
}
close $handle

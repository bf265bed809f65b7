# setup repair by threshold-voltage swaps alone, on a routed database
#
# Sourced by eco/route.tcl ahead of global routing, with the SS and FF scenes
# loaded. A swap keeps the cell's outline and pins (checked against the LEF),
# so no wire changes and the round needs no routing for it. repair_timing's
# own vt_swap move is not used: on a database read from disk it stops with a
# segmentation fault in the global router's callback (GlobalRouter::addDirtyNet)
# before global routing has started.
#
# Each pass takes the paths under the margin at SS and swaps, on each, every
# RVT cell to LVT; a path with no RVT cell left gets its two slowest LVT cells
# swapped to SLVT. Clock-network cells and macros are never swapped. After
# each pass, the hold paths at FF under the hold floor (the start's worst hold
# or 0, whichever is lower) lose the swaps of that pass on them, and those
# cells are not swapped again. Passes end when no path is under the margin,
# no swap is left to make, or after ECO_VT_PASSES passes.

proc fce_vt_variant {master faster} {
  # ASAP7 names end in _R (RVT), _L (LVT) or _SL (SLVT)
  if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master -> stem vt]} {
    return ""
  }
  set next [dict get {R L L SL SL ""} $vt]
  if {!$faster || $next eq ""} {
    return ""
  }
  return ${stem}_$next
}

proc fce_vt_clock_cells {block} {
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set cells [[$iterm getInst] getName] 1
      }
    }
  }
  return $cells
}

# cells that drive a point of the path, with their delay there, slowest first
proc fce_vt_path_cells {path} {
  set cells {}
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output" && $last ne ""} {
      lappend cells [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $last}]]
    }
    set last $arrival
  }
  return [lsort -real -decreasing -index 1 $cells]
}

proc fce_vt_swap_to {block name cell} {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $cell]
  if {$inst eq "NULL" || $master eq "NULL"} {
    return 0
  }
  if {![fce_same_footprint [[$inst getMaster] getName] $master]} {
    utl::error FLW 973 "threshold-voltage swap of $name to $cell would change its outline"
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 974 "swap of $name to $cell refused"
  }
  return 1
}

proc fce_vt_repair {block margin passes} {
  set clock_cells [fce_vt_clock_cells $block]
  set blocked {}
  set swapped {}
  set start_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  set hold_floor [expr {min(0.0, $start_hold)}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $margin]
    if {[llength $paths] == 0} {
      break
    }
    set made {}
    foreach path $paths {
      set cells [fce_vt_path_cells $path]
      set picks {}
      foreach cell $cells {
        set name [lindex $cell 0]
        if {[dict exists $clock_cells $name] || [dict exists $blocked $name] || [dict exists $made $name]} {
          continue
        }
        set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
        if {[string match *_R $master]} {
          lappend picks $name
        }
      }
      if {[llength $picks] == 0} {
        foreach cell $cells {
          set name [lindex $cell 0]
          if {[dict exists $clock_cells $name] || [dict exists $blocked $name] || [dict exists $made $name]} {
            continue
          }
          set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
          if {[string match *_L $master]} {
            lappend picks $name
          }
          if {[llength $picks] == 2} {
            break
          }
        }
      }
      foreach name $picks {
        set inst [$block findInst $name]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set old [[$inst getMaster] getName]
        set new [fce_vt_variant $old 1]
        if {$new eq "" || [llength [get_lib_cells -quiet */$new]] == 0} {
          dict set blocked $name 1
          continue
        }
        if {[fce_vt_swap_to $block $name $new]} {
          dict set made $name $old
        }
      }
    }
    if {[dict size $made] == 0} {
      break
    }
    # hold at FF: this pass's swaps on paths under the floor are undone
    set undone 0
    set holds [find_timing_paths -path_delay min -scenes FF -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $hold_floor]
    foreach path $holds {
      foreach cell [fce_vt_path_cells $path] {
        set name [lindex $cell 0]
        if {[dict exists $made $name]} {
          fce_vt_swap_to $block $name [dict get $made $name]
          dict unset made $name
          dict set blocked $name 1
          incr undone
        }
      }
    }
    foreach name [dict keys $made] {
      if {![dict exists $swapped $name]} {
        dict set swapped $name [dict get $made $name]
      }
    }
    utl::info FLW 975 "threshold-voltage pass $pass: [llength $paths] paths under $margin ps,\
      [expr {[dict size $made] + $undone}] swaps, $undone undone for hold, setup WNS\
      [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]] ps, hold WNS\
      [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]] ps"
  }
  return [dict size $swapped]
}

# setup at SS and hold at FF of a routed top in the mode that SIGNOFF_MODE
# names, over every path and over the paths through the ECO's nets
define_corners SS FF
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner FF $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# parasitics ahead of the SDC, as in eco/route.tcl
read_spef -corner SS $::env(ECO_SPEF)
read_spef -corner FF $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set slow [sta::find_scene SS]
set fast [sta::find_scene FF]
set figures [list \
  setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]] \
  setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]] \
  hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]] \
  hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]]

# the new paths: through any pin of a data net that the ECO released, and
# from and to the registers on a released clock net
if {$::env(ECO_NETS) ne ""} {
  set pins {}
  set clocked {}
  set handle [open $::env(ECO_NETS)]
  foreach line [split [read $handle] \n] {
    set net [$block findNet [lindex $line 1]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$net getSigType] ne "CLOCK"} {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend clocked [[$iterm getInst] getName]
      }
    }
  }
  close $handle
  set pins [get_pins -quiet $pins]
  set clocked [get_cells -quiet [lsort -unique $clocked]]
  foreach {kind scene name} {max SS setup min FF hold} {
    set worst {}
    foreach selection [list [list -through $pins] [list -from $clocked] [list -to $clocked]] {
      if {[llength [lindex $selection 1]] == 0} {
        continue
      }
      foreach path [find_timing_paths {*}$selection -path_delay $kind -scenes $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if {[llength $worst]} {
      lappend figures new_${name}_ps [format %.1f [lindex $worst 0]] new_${name}_end [lindex $worst 1]
      set end [get_pins -quiet [lindex $worst 1]]
      if {[llength $end]} {
        report_checks -to $end -path_delay $kind -scenes $scene -format full_clock_expanded \
          -fields {slew capacitance fanout}
      }
    } else {
      lappend figures new_${name}_ps none new_${name}_end none
    }
  }
}

set handle [open $::env(ECO_FIGURES) w]
foreach {key value} $figures {
  puts $handle "$key $value"
}
close $handle

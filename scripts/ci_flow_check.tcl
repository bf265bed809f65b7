# constraint and layout gate on a globally placed partition
# prints one section per check; ci_flow_check.py reads them
set platform $::env(PLATFORM_DIR)

# the grid is judged on the floorplan, before placement moves cells off the rails
if {$::env(FCE_GATE_PART) eq "grid"} {
  read_db $::env(FCE_GATE_DB)
  # logic cells are not placed yet, so the grid is judged with the macros and
  # taps alone; this session writes nothing back
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {LOCKED FIXED FIRM COVER}} {
      odb::dbInst_destroy $inst
    }
  }
  puts "SECTION grid"
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "grid $net failed $message"
    } else {
      puts "grid $net passed"
    }
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          set net [$iterm getNet]
          puts "macro_supply [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "none" : [$net getName]}]"
        }
      }
    }
  }
  puts "END grid"
  exit
}

source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner libraries} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
read_db $::env(FCE_GATE_DB)
source $platform/setRC.tcl

puts "SECTION sdc"
if {[catch {read_sdc $::env(FCE_SDC)} message]} {
  puts "ERROR reading the SDC: $message"
}
puts "END sdc"

puts "SECTION unconstrained"
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
puts "check_setup finished"
puts "END unconstrained"

puts "SECTION macros"
proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "macro_count [llength $macros]"
foreach inst $macros {
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [boxes_overlap [$other getBBox] $box]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  # cells are not legalized yet, so only the fixed ones (taps) must stay clear
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && [$cell getPlacementStatus] in {FIRM LOCKED FIXED COVER} &&
        [boxes_overlap [$cell getBBox] $box]} {
      lappend problems "overlaps fixed cell [$cell getName]"
      break
    }
  }
  puts "macro [$inst getName] [$inst getOrient] problems [llength $problems] $problems"
}
puts "END macros"

puts "SECTION supply"
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "unconnected_supply_pins [llength $loose] [lrange $loose 0 9]"
puts "END supply"

# netlist and placement of a routed top, one record a line, for scripts/top_eco_cones.py
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set handle [open $::env(ECO_DUMP) w]
fconfigure $handle -buffersize 1048576
puts $handle "U [$block getDbUnitsPerMicron]"

set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $masters $name]} {
    dict set masters $name 1
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      puts $handle "M $name [$mterm getName] [$mterm getIoType] [expr {[$master isBlock] ? 1 : 0}]"
    }
  }
  set box [$inst getBBox]
  puts $handle "I [$inst getName] $name [expr {([$box xMin] + [$box xMax]) / 2}]\
    [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getPlacementStatus]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    puts $handle "C [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  puts $handle "P [$bterm getName] [$bterm getIoType] [$net getName]"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    puts $handle "N [$net getName] [$net getSigType] [expr {[$net getWire] ne "NULL"}]"
  }
}
close $handle

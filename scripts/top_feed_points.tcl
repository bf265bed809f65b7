# feed points of the top: where the chip's M8 straps cross the top's M7 straps
# the M8 straps run east to west, a VDD and VSS pair every 20 um, VDD at 5 um
# and VSS at 15 um into each 20 um step from the die's south edge
# FCE_DB (database), FCE_POINTS (output, TOML lines for the sign-off [power] table)
read_db $::env(FCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set pair_pitch 20.0
set offsets {VDD 5.0 VSS 15.0}

set output [open $::env(FCE_POINTS) w]
foreach {net_name offset} $offsets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 941 "feed points: no $net_name net"
  }

  # the M7 straps: full-height wires of the net
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$wire getDY] > [$wire getDX]} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
  }
  if {[llength $straps] == 0} {
    utl::error FLW 942 "feed points: $net_name has no M7 straps"
  }

  set points {}
  set seen {}
  set height [ord::dbu_to_microns [$die dy]]
  for {set y [expr {[ord::dbu_to_microns [$die yMin]] + $offset}]} {$y < $height} {set y [expr {$y + $pair_pitch}]} {
    set y_dbu [ord::microns_to_dbu $y]
    foreach strap [lsort -integer -index 0 $straps] {
      lassign $strap x y_min y_max
      if {$y_dbu >= $y_min && $y_dbu <= $y_max && ![dict exists $seen "$x $y_dbu"]} {
        dict set seen "$x $y_dbu" 1
        lappend points [format {["M7", %.3f, %.3f]} [ord::dbu_to_microns $x] $y]
      }
    }
  }
  puts $output "sources.$net_name = \[[join $points {, }]\]"
  utl::info FLW 943 "feed points: $net_name [llength $straps] M7 straps, [llength $points] points"
}
close $output

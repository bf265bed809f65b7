# place the two SRAMs against the side edges, pin edges facing the centre
# expects macro_sides ({name_pattern west|east} pairs), macro_row (south or north)
# and macro_inset (um between a macro's back and the core edge, per side)
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]

# hold buffer reserve
# about five buffers for each SRAM input, in a strip beside the pin edge that
# global placement fills to half at most
set reserve_density 50
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_buffer_area [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight]}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

foreach {pattern side} $macro_sides {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 921 "macros: $pattern matches [llength $found] macros"
  }
  set inst [lindex $found 0]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]

  # the kit's SRAMs have their pins on the left edge, so the west one is mirrored
  # the edge that faces the centre goes on the site grid, where the rows end
  set inset [ord::microns_to_dbu [dict get $macro_inset $side]]
  if {$side eq "west"} {
    set edge [expr {[$core xMin] + int(ceil(double($inset + $width) / $site)) * $site}]
    set x [expr {$edge - $width}]
    set orientation MY
  } else {
    set x [expr {[$core xMin] + (([$core xMax] - $inset - $width - [$core xMin]) / $site) * $site}]
    set orientation R0
  }
  # place_macro puts the origin on the M4 pitch, so round it inward first
  set pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
  if {$macro_row eq "south"} {
    set y [expr {(([$core yMin] + $pitch - 1) / $pitch) * $pitch}]
  } else {
    set y [expr {(([$core yMax] - $height) / $pitch) * $pitch}]
  }
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $inst setPlacementStatus LOCKED

  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set reserve [expr {5.0 * $inputs * $hold_buffer_area / ([$box getDY] * (1.0 - $reserve_density / 100.0))}]
  set reserve [expr {int(ceil($reserve / $site)) * $site}]
  if {$side eq "west"} {
    set x1 [expr {[$box xMax] + $row_halo}]
    set x2 [expr {$x1 + $reserve}]
  } else {
    set x2 [expr {[$box xMin] - $row_halo}]
    set x1 [expr {$x2 - $reserve}]
  }
  set strip [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $strip setMaxDensity $reserve_density

  utl::info FLW 922 "macros: [$inst getName] $orientation at\
    ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]),\
    $inputs inputs, hold buffer strip [ord::dbu_to_microns $reserve] um"
}

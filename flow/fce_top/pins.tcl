# the partitions go first, so that the die pins can line up with theirs
source $::env(MACRO_PLACEMENT_TCL)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
proc port_names {pattern} {
  lmap port [get_ports $pattern] {get_name $port}
}

# south and north: every axi die pin straight below (lanes) or above (order)
# the partition pin that it feeds, on the same layer and track
set aligned 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match lane*_axi_* $name] && ![string match meta_axi_* $name]} {
    continue
  }
  set partition_pin NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq "NULL"} {
    utl::error FLW 971 "pins: $name reaches no partition pin"
  }
  set shape [lindex [[lindex [[$partition_pin getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set box [$partition_pin getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[string match meta_axi_* $name] ? $die_height : 0}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary \
    -pin_size [list [ord::dbu_to_microns [$shape getDX]] [ord::dbu_to_microns [$shape getDY]]]
  incr aligned
}
utl::info FLW 972 "pins: $aligned axi pins aligned with their partition pins"

# the partitions and the top's logic in the north-west
set order [[$block findInst u_order] getBBox]
set order_west [ord::dbu_to_microns [$order xMin]]
set order_south [ord::dbu_to_microns [$order yMin]]
set lanes_north [ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] yMax]]
set channel [expr {($lanes_north + $order_south) / 2}]

# north: the colour-backend monitor above the in-flight table
set_io_pin_constraint -pin_names [port_names cb_*] -region top:10-[expr {$order_west - 10}]

# west: register port, its clock, reset and interrupt, and the top's own chains
set_io_pin_constraint \
  -pin_names [concat [port_names {apb_* irq pclk presetn}] {scan_in[10] scan_out[10] scan_in[11] scan_out[11]}] \
  -region left:[expr {$order_south + 2}]-[expr {$die_height - 8}]

# west: the clock enters at the channel between the rows, with the reset and
# the partitions' scan ports beside it
set_io_pin_constraint -pin_names clk -region left:[expr {$channel - 1}]-[expr {$channel + 1}]
set partition_scan {}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend partition_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names [concat {rst_n scan_en scan_mode} $partition_scan] \
  -region left:[expr {$lanes_north - 30}]-[expr {$order_south - 2}]

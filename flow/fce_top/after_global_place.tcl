# port buffers back to their pins
# global placement pulls a port buffer toward the logic it feeds, up to 100 um
# in from the west edge. Each goes to the strip between its die edge and the
# blocks behind it, and the detailed placer legalizes the rows there.
set block [ord::get_db_block]
set die [$block getDieArea]
set inset [ord::microns_to_dbu 1.5]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }

  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  if {[$pin xMin] <= [$die xMin]} {
    set x [expr {[$die xMin] + $inset}]
  } elseif {[$pin xMax] >= [$die xMax]} {
    set x [expr {[$die xMax] - $inset - [$master getWidth]}]
  } elseif {[$pin yMin] <= [$die yMin]} {
    set y [expr {[$die yMin] + $inset}]
  } else {
    set y [expr {[$die yMax] - $inset - [$master getHeight]}]
  }
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 995 "ports: $moved port buffers moved next to their pins"

# own registers into the north row
# registers that capture the lanes' completions are pulled east under the
# order partition, into the channel, where the floorplan leaves no room for
# the top's own logic. Each goes to the nearest spot west of the order
# partition and above the lanes, and detailed placement legalizes it there.
set order [[$block findInst u_order] getBBox]
set lanes_north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] < [$order yMin]} {
    set lanes_north [expr {max($lanes_north, [[$inst getBBox] yMax])}]
  }
}
# a 3 um margin keeps legalization and the later resizing from pushing a
# register back past the order partition's west edge
set margin [ord::microns_to_dbu 3.0]
set pulled 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]] && ![string match DFF* [$master getName]]
      && ![string match ICG* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {min([$box xMin], [$order xMin] - $margin - [$master getWidth])}]
  set y [expr {max([$box yMin], $lanes_north + $margin)}]
  if {$x != [$box xMin] || $y != [$box yMin]} {
    $inst setLocation $x $y
    incr pulled
  }
}
utl::info FLW 996 "own logic: $pulled registers and clock gates pulled into the north row"

# buffers from timing-driven placement join the supply nets
global_connect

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

# scan heads beside the clk registers
# global placement pulls the scan_head registers west to the scan_in pins,
# beside the clk port, where the own registers' tree, rooted at their
# centroid, reaches them only over a wire back across the die. Placed so, six
# of them sat on a leaf of their own at the west edge, 49.6 ps at SS after
# the mean of the registers on port paths once the tree was built (run 037),
# and 66.0 ps after it in sign-off of the routed top of commit 9cbda4e, over
# the limit of 5% of the period. Each goes to the centroid of the clk registers,
# where the tree's leaves are near its mean, and detailed placement legalizes
# it there; scan_in reaches it across the channel within the port's budget.
set clk_registers {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      lappend clk_registers [$gated getInst]
    }
  } else {
    lappend clk_registers $inst
  }
}
set heads {}
set sum_x 0
set sum_y 0
set count 0
foreach inst $clk_registers {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master]} {
    continue
  }
  if {[string match {scan_head\[*} [string map {\\ {}} [$inst getName]]]} {
    lappend heads $inst
    continue
  }
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  incr count
}
if {[llength $heads] != 10 || $count == 0} {
  utl::error FLW 997 "scan heads: [llength $heads] scan_head registers and $count other registers on clk,\
    expected 10 and some"
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]
foreach inst $heads {
  set master [$inst getMaster]
  $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
}
utl::info FLW 998 "scan heads: [llength $heads] scan_head registers moved to the centroid of $count clk registers,\
  [format {%.1f %.1f} [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]] um"

# buffers from timing-driven placement join the supply nets
global_connect

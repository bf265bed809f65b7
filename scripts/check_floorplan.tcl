# floorplan and scan targets of a partition
set root [file dirname [file dirname [file normalize [info script]]]]
set block_name $::env(FCE_BLOCK)
# placed or routed
set stage $::env(FCE_STAGE)

# targets of the specification
set targets {
  fce_lane {
    outline {112.32 125.01}
    utilization 48.0
    sram fakeram_256x128
    edges {axi_ south disp_ north done_ north cfg_ north clk north rst_n north scan_ north}
  }
  fce_order {
    outline {234.36 49.41}
    utilization 56.0
    sram fakeram7_64x256
    edges {axi_ north disp_ south done south lreq_ west order_idle west line_passed west
      oerr_ west cfg_ west clk west rst_n west scan_ west}
  }
}
if {![dict exists $targets $block_name]} {
  puts "FAIL setup: no targets for $block_name"
  exit 1
}
set target [dict get $targets $block_name]
set chain_limit 4000
set chain_count 2
set top_signal_layer M6
# a placed database still lacks the clock tree, the hold buffers after it and
# the routing repairs, so it may lie up to 6 points under the routed target
set placed_window {-6.0 0.5}
set routed_window {-1.0 1.0}

# flow settings, as the block's config.mk and the shared settings give them
set settings {}
foreach file [list $root/flow/common/partition.mk $root/flow/$block_name/config.mk] {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $handle
}

proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

set passed 0
set failed 0
proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

if {[file extension $::env(FCE_DB)] eq ".def"} {
  foreach lef [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
      {*}[glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
      $::env(PLATFORM_DIR)/lef/[dict get $target sram].lef] {
    read_lef $lef
  }
  read_def $::env(FCE_DB)
} else {
  read_db $::env(FCE_DB)
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set um [$block getDbUnitsPerMicron]

# outline
lassign [dict get $target outline] width height
set die_width [expr {[$die dx] / double($um)}]
set die_height [expr {[$die dy] / double($um)}]
verdict [expr {abs($die_width - $width) < 0.001 && abs($die_height - $height) < 0.001}] outline \
  [format "die %.3f x %.3f um against %.2f x %.2f" $die_width $die_height $width $height]

# utilization
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set goal [dict get $target utilization]
lassign [expr {$stage eq "routed" ? $routed_window : $placed_window}] below above
verdict [expr {$utilization >= $goal + $below && $utilization <= $goal + $above}] utilization \
  [format "%.2f%% against %.0f%% (%s window %+.1f to %+.1f points)" $utilization $goal $stage $below $above]

# macros
set sram [dict get $target sram]
set srams [lmap inst $macros {expr {[[$inst getMaster] getName] eq $sram ? $inst : [continue]}}]
verdict [expr {[llength $srams] == 2 && [llength $macros] == 2}] macro_count \
  "[llength $srams] of $sram among [llength $macros] macros"
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set placed [expr {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER}}]
  verdict [expr {$inside && $placed}] macro_legal/$name \
    "[$inst getPlacementStatus] at ([expr {[$box xMin] / double($um)}], [expr {[$box yMin] / double($um)}]) [$inst getOrient]"
  foreach other $macros {
    if {$other ne $inst && [boxes_overlap [$other getBBox] $box]} {
      verdict 0 macro_overlap/$name "overlaps [$other getName]"
    }
  }

  # pin edge toward the centre column
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pins
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_side [expr {$pins && $pin_x / $pins > $middle ? "east" : "west"}]
  set facing [expr {$middle < $centre ? "east" : "west"}]
  verdict [expr {$pins > 0 && $pin_side eq $facing}] macro_facing/$name \
    "pins on the $pin_side edge, centre column to the $facing"
}

# keep-outs: no cell inside a macro's halo, and room for hold buffers by its pins
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $um)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $um)}]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set y2 [expr {[$box yMax] + $halo_y}]
  set intruders {}
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
      incr inputs
    }
  }
  # the strip beyond the halo on the pin side, as wide as the flow reserved
  set strip [expr {5.0 * $inputs * $buffer_area / ([$box getDY] * 0.5)}]
  if {[$box xMin] < $centre} {
    set s1 [expr {[$box xMax] + $halo_x}]
    set s2 [expr {$s1 + $strip}]
  } else {
    set s2 [expr {[$box xMin] - $halo_x}]
    set s1 [expr {$s2 - $strip}]
  }
  set used 0.0
  foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER ENDCAP CORE_WELLTAP}} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x1 && [$cell_box xMin] < $x2 && [$cell_box yMax] > $y1 && [$cell_box yMin] < $y2} {
      lappend intruders [$cell getName]
    }
    set overlap_x [expr {min([$cell_box xMax], $s2) - max([$cell_box xMin], $s1)}]
    set overlap_y [expr {min([$cell_box yMax], [$box yMax]) - max([$cell_box yMin], [$box yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set used [expr {$used + double($overlap_x) * $overlap_y}]
    }
  }
  verdict [expr {[llength $intruders] == 0}] keepout/[$inst getName] \
    "[llength $intruders] cells within the halo [lrange $intruders 0 4]"
  set free [expr {($s2 - $s1) * double([$box getDY]) - $used}]
  set needed [expr {2.5 * $inputs * $buffer_area}]
  verdict [expr {$free >= $needed}] hold_room/[$inst getName] \
    [format "%.0f um2 free beside the pins, %.0f um2 for half the planned buffers" \
      [expr {$free / $um / $um}] [expr {$needed / $um / $um}]]
}

# pins by prefix
set edges [dict get $target edges]
set misplaced {}
set unknown {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  set length 0
  foreach {prefix edge} $edges {
    if {[string match $prefix* $name] && [string length $prefix] > $length} {
      set expected $edge
      set length [string length $prefix]
    }
  }
  if {$expected eq ""} {
    lappend unknown $name
    continue
  }
  set side unplaced
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[$pin_box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$pin_box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$pin_box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$pin_box yMax] >= [$die yMax]} {
        set side north
      }
    }
  }
  incr checked
  if {$side ne $expected} {
    lappend misplaced "$name ($side, not $expected)"
  }
}
verdict [expr {$checked > 0 && [llength $misplaced] == 0}] pin_edges \
  "$checked pins, [llength $misplaced] off their edge [lrange $misplaced 0 5]"
verdict [expr {[llength $unknown] == 0}] pin_names \
  "[llength $unknown] ports with no edge rule [lrange $unknown 0 5]"

# scan chains: from each scan_in through SI and QN, buffers allowed between
proc scan_loads {net} {
  # SI pins and the port reached from a net through buffers
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set on_chain {}
set chains_found 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict 0 chain/$chain "no scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set ending "open"
  set last ""
  while 1 {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $ports] == 1 && [llength $flops] == 0} {
      set ending [lindex $ports 0 1]
      break
    }
    if {[llength $flops] != 1} {
      set ending "a fork or break after [llength $loads] loads"
      break
    }
    set flop [lindex $flops 0 1]
    if {[dict exists $on_chain [$flop getName]]} {
      set ending "a loop at [$flop getName]"
      break
    }
    dict set on_chain [$flop getName] $chain
    set last [$flop getName]
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set ending "an unconnected QN at [$flop getName]"
      break
    }
  }
  set ok [expr {$ending eq "scan_out\[$chain\]" && $length > 0 && $length <= $chain_limit &&
    ![string match *stage1* $last]}]
  if {$ok} {
    incr chains_found
  }
  verdict $ok chain/$chain "$length flops (at most $chain_limit), last $last, ends at $ending"
}
verdict [expr {$chains_found == $chain_count}] chain_count "$chains_found of $chain_count chains complete"

set scan_flops 0
set off_chain {}
set synchronizers 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  } elseif {[string match DFF* $master_name]} {
    if {[string match DFFASRHQN* $master_name]} {
      incr synchronizers
    } else {
      lappend off_chain [$inst getName]
    }
  }
}
verdict [expr {[llength $off_chain] == 0}] chain_coverage \
  "$scan_flops scan flops, [llength $off_chain] flops off the chains [lrange $off_chain 0 4]"
set synchronizer_names [lmap name [dict keys $on_chain] {expr {[string match *reset_sync* $name] ? $name : [continue]}}]
verdict [expr {[llength $synchronizer_names] == 0}] chain_synchronizers \
  "$synchronizers DFFASRHQN synchronizer flops, [llength $synchronizer_names] reset-synchronizer flops on a chain"

# scan enable: every scan flop's SE on scan_en, through buffers only
set enabled 0
set port [$block findBTerm scan_en]
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
  set nets [list [$port getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SE"} {
        incr enabled
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
verdict [expr {$scan_flops > 0 && $enabled == $scan_flops}] scan_enable \
  "$enabled of $scan_flops scan flops have SE on scan_en"

# routing layers
set top_level [[[ord::get_db] getTech] findLayer $top_signal_layer]
set top_number [$top_level getRoutingLevel]
verdict [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_signal_layer}] routing_setting \
  "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], at most $top_signal_layer"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [$pin_box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high [$bterm getName]
      }
    }
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
        lappend high [$net getName]
        break
      }
    }
  }
}
if {$stage eq "routed" && $wired == 0} {
  verdict 0 routing_layers "a routed database without signal wires"
} else {
  verdict [expr {[llength $high] == 0}] routing_layers \
    "$wired routed nets, [llength $high] signal pins or nets above $top_signal_layer [lrange $high 0 4]"
}

puts "check_floorplan $block_name ($stage): $passed passed, $failed failed"
exit [expr {$failed > 0 || $passed == 0}]

# floorplan, pin, port buffer, scan and supply targets of a placed fce_top
# FCE_DB (the database), PASS or FAIL for each check, exit 1 on any FAIL
read_db $::env(FCE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set max_gap [ord::microns_to_dbu 8.0]
set buffer_reach [ord::microns_to_dbu 15.0]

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
proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc buffer_other_net {inst net} {
  # the net on a buffer's other side
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# partitions
set partitions {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3 u_order} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    verdict 0 partitions "$name is missing or no hardened partition"
    exit 1
  }
  dict set partitions $name [$inst getBBox]
}
set order [dict get $partitions u_order]
set lane_top [[dict get $partitions u_lane0] yMax]
set lane_bottom [[dict get $partitions u_lane0] yMin]

# south row: lanes 0 to 3 from west to east, at most 8 um apart
set ok 1
set detail {}
for {set index 1} {$index < 4} {incr index} {
  set west [dict get $partitions u_lane[expr {$index - 1}]]
  set east [dict get $partitions u_lane$index]
  set gap [expr {[$east xMin] - [$west xMax]}]
  lappend detail [um $gap]
  if {$gap < 0 || $gap > $max_gap || [$east yMin] != [$west yMin]} {
    set ok 0
  }
}
verdict $ok south_row "lane gaps [join $detail {, }] um"

# north row: the order partition at most 8 um above the lanes, east of the top's logic
set channel [expr {[$order yMin] - $lane_top}]
verdict [expr {$channel > 0 && $channel <= $max_gap && [$order xMin] > [$die xMin] + $max_gap}] north_row \
  "u_order [um $channel] um above the lanes, west edge at [um [$order xMin]] um"

# partition outputs that the views give as constants drive their die pins
# straight, since a port buffer has nothing to carry there
set views [expr {[info exists ::env(FCE_VIEWS)] ? $::env(FCE_VIEWS) : "build/top_views"}]
set tied {}
foreach partition {fce_lane fce_order} {
  set handle [open $views/${partition}_slow.lib]
  foreach {- pin} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*function : "[01]";} [read $handle]] {
    dict set tied "$partition/$pin" 1
  }
  close $handle
}

# axi die pins straight below or above their partition pins, through one port buffer
set misaligned {}
set far_buffers {}
set count 0
set direct 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(lane([0-3])|meta)_axi_(.*)$} $name -> prefix lane pin_name]} {
    continue
  }
  incr count
  set partition [expr {$prefix eq "meta" ? "u_order" : "u_lane$lane"}]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set master [[[$block findInst $partition] getMaster] getName]
  set buffer NULL
  if {[llength $iterms] == 1 && [[lindex $iterms 0] getInst] eq [$block findInst $partition]
      && [dict exists $tied $master/axi_$pin_name]} {
    set inner $net
    incr direct
  } elseif {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $iterms 0] getInst]
    set inner [buffer_other_net $buffer $net]
  } else {
    lappend misaligned "$name (no single port buffer)"
    continue
  }
  set target NULL
  if {$inner ne "NULL"} {
    foreach iterm [$inner getITerms] {
      if {[[$iterm getInst] getName] eq $partition && [[$iterm getMTerm] getName] eq "axi_$pin_name"} {
        set target $iterm
      }
    }
  }
  if {$target eq "NULL"} {
    lappend misaligned "$name (does not reach $partition/axi_$pin_name)"
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set target_box [$target getBBox]
  set target_layer [[[lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set edge [expr {$prefix eq "meta" ? [$pin_box yMax] == [$die yMax] : [$pin_box yMin] == [$die yMin]}]
  if {!$edge || $pin_layer ne $target_layer
      || [$pin_box xMin] + [$pin_box xMax] != [$target_box xMin] + [$target_box xMax]} {
    lappend misaligned $name
  }
  # the buffer stands in the strip between the die edge and the partition
  if {$buffer eq "NULL"} {
    continue
  }
  set location [$buffer getBBox]
  if {($prefix eq "meta" && [$location yMin] < [$order yMax])
      || ($prefix ne "meta" && [$location yMax] > $lane_bottom)} {
    lappend far_buffers $name
  }
}
verdict [expr {$count == 3420 && [llength $misaligned] == 0}] axi_pins \
  "$count axi pins, $direct of them tied in the partition, [llength $misaligned] off their partition pin\
  [lrange $misaligned 0 4]"
verdict [expr {[llength $far_buffers] == 0}] axi_buffers \
  "[llength $far_buffers] axi port buffers outside their strip [lrange $far_buffers 0 4]"

# other die pins: cb_ on the north edge west of the order partition, the rest
# on the west edge, the clock at the channel
set misplaced {}
set unbuffered {}
set unused 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match *axi_* $name] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[string match cb_* $name]} {
    set ok [expr {[$box yMax] == [$die yMax] && [$box xMax] < [$order xMin]}]
  } elseif {$name eq "clk"} {
    set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $lane_top && [$box yMax] <= [$order yMin]}]
  } else {
    set ok [expr {[$box xMin] == [$die xMin]}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
  set iterms [[$bterm getNet] getITerms]
  if {$name in {clk pclk}} {
    continue
  }
  # address bits that the engine ignores drive nothing and need no buffer
  if {[llength $iterms] == 0 && [$bterm getIoType] eq "INPUT"} {
    incr unused
    continue
  }
  set buffer [lindex $iterms 0]
  if {[llength $iterms] != 1 || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
    lappend unbuffered "$name (no single port buffer)"
    continue
  }
  set location [[$buffer getInst] getBBox]
  if {[string match cb_* $name] && abs([$location yMax] - [$box yMax]) > $buffer_reach
      || ![string match cb_* $name] && abs([$location xMin] - [$box xMin]) > $buffer_reach} {
    lappend unbuffered $name
  }
}
verdict [expr {[llength $misplaced] == 0}] edge_pins "[llength $misplaced] off their edge [lrange $misplaced 0 4]"
verdict [expr {[llength $unbuffered] == 0}] edge_buffers \
  "[llength $unbuffered] without a port buffer within [um $buffer_reach] um of the edge\
  [lrange $unbuffered 0 4], $unused unused inputs"

# the top's own registers in the north-west: west of the order partition, above the lanes
set flops 0
set outside 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master] && ![string match ICG* $master]} {
    continue
  }
  incr flops
  set box [$inst getBBox]
  if {[$box xMax] > [$order xMin] || [$box yMin] < $lane_top} {
    incr outside
  }
}
verdict [expr {$flops > 0 && $outside == 0}] own_logic "$flops registers and clock gates, $outside outside the north-west"

# scan: every enable from scan_en through buffers, two chains of one clock domain each
proc source_port {net} {
  # the port that drives a net through buffers and clock gates, or ""
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
set wrong_enable {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend wrong_enable [$inst getName]
    }
  }
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  }
}
verdict [expr {[llength $wrong_enable] == 0}] scan_enable \
  "[llength $wrong_enable] scan flops or clock gates whose SE does not come from scan_en [lrange $wrong_enable 0 4]"

proc scan_successors {net {depth 0}} {
  # the SI pins and scan_out ports that a net reaches through buffers
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[string match BUF* $master] && $pin eq "A" && $depth < 10} {
      lappend found {*}[scan_successors [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}
foreach {chain domain} {10 clk 11 pclk} {
  # walk from scan_in through SI and QN, over buffers, to scan_out
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set problems {}
  set last ""
  set ends_at ""
  for {set step 0} {$step < 20000} {incr step} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend problems "[llength $next] successors after '$last'"
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      set ends_at $next
      break
    }
    incr length
    set name [$next getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      lappend problems "$name twice or unknown"
      break
    }
    dict set scan_flops $name $chain
    if {[source_port [[$next findITerm CLK] getNet]] ne $domain} {
      lappend problems "$name not on $domain"
    }
    set last $name
    set net [[$next findITerm QN] getNet]
  }
  if {$ends_at ne "scan_out\[$chain\]"} {
    lappend problems "ends at '$ends_at'"
  }
  if {[string match *stage1* $last]} {
    lappend problems "ends on a synchronizer's first stage $last"
  }
  verdict [expr {[llength $problems] == 0 && $length > 0}] chain/$chain \
    "$length $domain flops, last $last, [llength $problems] problems [lrange $problems 0 3]"
}
# partition chains 0 to 9 start on a top flop beside the west scan pins and
# leave their partition into another, whose QN drives the die's scan_out
proc partition_source {net} {
  # the partition pin that drives a net through buffers, or ""
  for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
proc driver_past_buffers {net} {
  # the first driver of a net that is not a buffer, or NULL
  for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}
proc partition_loads {net {depth 0}} {
  # the partition pins that a net reaches through buffers
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[string match BUF* [[$inst getMaster] getName]] && $depth < 10} {
      lappend found {*}[partition_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  return $found
}
for {set chain 0} {$chain < 10} {incr chain} {
  set problems {}
  set source ""
  set driver [driver_past_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set terminal [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$terminal eq "NULL" || ![string match SDFH* [[$terminal getMaster] getName]]} {
    lappend problems "scan_out\[$chain\] is not driven by a scan flop"
  } else {
    set source [partition_source [[$terminal findITerm SI] getNet]]
    if {![string match */scan_out* $source]} {
      lappend problems "[$terminal getName] takes SI from '$source', not a partition's scan_out"
    } elseif {![dict exists $scan_flops [$terminal getName]] || [dict get $scan_flops [$terminal getName]]} {
      lappend problems "[$terminal getName] twice or unknown"
    } else {
      # 0 marks a flop on no chain
      dict set scan_flops [$terminal getName] [expr {$chain + 1}]
    }
  }
  set heads [scan_successors [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set head [lindex $heads 0]
  if {[llength $heads] != 1 || [string match scan_out* $head]} {
    lappend problems "scan_in\[$chain\] reaches [llength $heads] scan flops"
  } elseif {[lsearch -glob [partition_loads [[$head findITerm QN] getNet]] */scan_in*] < 0} {
    lappend problems "[$head getName] does not feed a partition's scan_in"
  } elseif {![dict exists $scan_flops [$head getName]] || [dict get $scan_flops [$head getName]]} {
    lappend problems "[$head getName] twice or unknown"
  } else {
    dict set scan_flops [$head getName] [expr {$chain + 1}]
  }
  verdict [expr {[llength $problems] == 0}] chain/$chain "$source to scan_out\[$chain\], [llength $problems] problems [lrange $problems 0 3]"
}
set unchained [llength [lsearch -all -exact [dict values $scan_flops] 0]]
verdict [expr {$unchained == 0}] chains_complete "[dict size $scan_flops] scan flops, $unchained on no chain"

# supply: M7 straps from the south to the north edge, joined to each partition's M6 pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps 0
  set joined {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6"} {
          continue
        }
        dict for {name box} $partitions {
          if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
              && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            dict incr joined $name
          }
        }
      } elseif {[[$wire getTechLayer] getName] eq "M7" && [$wire yMin] <= [$die yMin] + 1080
                && [$wire yMax] >= [$die yMax] - 1080} {
        incr straps
      }
    }
  }
  verdict [expr {$straps > 0 && [dict size $joined] == 5}] supply/$net_name \
    "$straps M7 straps across the die, M6 to M7 vias in [dict size $joined] partitions ($joined)"
}

puts "top_check fce_top: $passed passed, $failed failed"
exit [expr {$failed > 0}]

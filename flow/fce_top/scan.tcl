# stitch the top's own SDFH flops into chain 10 (clk) and chain 11 (pclk)
# the partitions' scan_stitch.tcl splits one domain by location. Here each
# chain is one clock domain, found by tracing the flop's clock back through
# the clock gates to its port, and snakes away from the west edge like theirs.
set block [ord::get_db_block]
set chain_ports {clk 10 pclk 11}
set stripe_flops 150

proc clock_port {net} {
  # follow the clock through clock gates and buffers up to a port
  for {set depth 0} {$depth < 8} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flops by domain
set members {clk {} pclk {}}
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  # the RTL's scan_head registers start the partition chains, below; the
  # database escapes the brackets of their names
  if {[string match {scan_head\[*} [string map {\\ {}} [$inst getName]]]} {
    lappend heads $inst
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $members $port]} {
    utl::error FLW 981 "scan: [$inst getName] is clocked from '$port', not clk or pclk"
  }
  set box [$inst getBBox]
  dict lappend members $port [list $inst [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# each partition chain ends on one of the top's clk flops next to the west
# scan pins. A partition's scan_out otherwise drives a die pin up to 400 um
# away within the output budget, which the east lanes miss in function mode.
set core [$block getCoreArea]
set pin_x [$core xMin]
set order_south [[[$block findInst u_order] getBBox] yMin]
set lanes_north [[[$block findInst u_lane0] getBBox] yMax]
set pin_y [expr {($order_south + $lanes_north) / 2}]
set candidates {}
foreach member [dict get $members clk] {
  lassign $member inst y x
  if {[string match *stage1* [$inst getName]]} {
    continue
  }
  lappend candidates [list $inst [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
}
set candidates [lsort -integer -index 1 $candidates]
set terminals {}
for {set chain 0} {$chain < 10} {incr chain} {
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set partition_net [$scan_output getNet]
  if {$partition_net eq "NULL" || [llength $candidates] == 0} {
    utl::error FLW 988 "scan: scan_out\[$chain\] has no partition driver or no top flop is left"
  }
  set terminal [lindex $candidates 0 0]
  set candidates [lrange $candidates 1 end]
  dict set terminals $terminal $chain
  set scan_data [$terminal findITerm SI]
  if {[$scan_data getNet] ne "NULL"} {
    $scan_data disconnect
  }
  $scan_data connect $partition_net
  set output [$terminal findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "scan_link_[$terminal getName]"]
  }
  $scan_output disconnect
  $scan_output connect [$output getNet]
  # the partition's net keeps the port's name, which the netlist writer would
  # join to the port again
  $partition_net rename "scan_partition_$chain"
  utl::info FLW 989 "scan: chain $chain ends on [$terminal getName]"
}
# and each starts on the RTL's register scan_head[chain], which loads
# scan_in[chain] and drives the partition's scan_in, so that the wire from the
# west pins to an east partition is a register-to-register path. Its scan
# input takes the net of its data input, so that it loads the same bit in
# every mode and the partition's pin is driven as the RTL drives it.
for {set chain 0} {$chain < 10} {incr chain} {
  set found {}
  foreach head $heads {
    if {[string match "scan_head\\\[$chain\\\]*" [string map {\\ {}} [$head getName]]]} {
      lappend found $head
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 988 "scan: [llength $found] registers scan_head\[$chain\], expected 1"
  }
  set head [lindex $found 0]
  set data_net [[$head findITerm D] getNet]
  if {$data_net eq "NULL"} {
    utl::error FLW 991 "scan: [$head getName] has no data input"
  }
  set scan_data [$head findITerm SI]
  if {[$scan_data getNet] ne "NULL"} {
    $scan_data disconnect
  }
  $scan_data connect $data_net
  utl::info FLW 990 "scan: chain $chain starts on [$head getName]"
}
if {[llength $heads] != 10} {
  utl::error FLW 992 "scan: [llength $heads] scan_head registers, expected 10"
}
dict set members clk [lmap member [dict get $members clk] {
  if {[dict exists $terminals [lindex $member 0]]} continue
  set member
}]

# snake through an even number of stripes running away from the west edge,
# so each chain starts and ends next to its ports
set wire_length 0
foreach {domain chain} $chain_ports {
  set flops [lsort -integer -index 1 [dict get $members $domain]]
  set count [llength $flops]
  if {$count == 0} {
    utl::error FLW 982 "scan: no flops clocked from $domain"
  }
  set stripes [expr {max(2, 2 * round($count / (2.0 * $stripe_flops)))}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set part [lrange $flops [expr {$stripe * $count / $stripes}] \
      [expr {($stripe + 1) * $count / $stripes - 1}]]
    if {$stripe % 2 == 0} {
      set part [lsort -integer -index 2 $part]
    } else {
      set part [lsort -integer -decreasing -index 2 $part]
    }
    foreach member $part {
      lappend order [lindex $member 0]
    }
  }

  # a chain must not end on a synchronizer's first stage
  if {$count > 1 && [string match *stage1* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # scan_in, SI from the previous QN, and scan_out
  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
    utl::error FLW 983 "scan: no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set previous [$scan_input getNet]
  set previous_inst NULL
  foreach flop $order {
    set scan_data [$flop findITerm SI]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    if {$previous_inst ne "NULL"} {
      set a [$previous_inst getLocation]
      set b [$flop getLocation]
      incr wire_length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
      $output connect $previous
    }
    set previous_inst $flop
  }

  # the RTL ties scan_out low: the tie and any buffer after it go, and the
  # last QN takes the port
  set tied [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous
  while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $tied
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match TIE* $master_name]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
      break
    }
    if {![string match BUF* $master_name]} {
      utl::error FLW 984 "scan: scan_out\[$chain\] was driven by [$driver getName] ($master_name)"
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $upstream
  }

  if {$count > 4000} {
    utl::warn FLW 985 "scan: chain $chain ($domain) has $count flops, over the partitions' 4000"
  }
  utl::info FLW 986 "scan: chain $chain ($domain) has $count flops,\
    [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
utl::info FLW 987 "scan: [format %.0f [ord::dbu_to_microns $wire_length]] um of chain wire"

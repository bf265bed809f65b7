# stitch the SDFH flops into chains by location
# expects scan_edge (north or west), the die edge of the scan ports; chain 0
# takes the west (or south) half, chain 1 the rest
set block [ord::get_db_block]
set chain_count 2
set chain_limit 4000

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # each entry: the flop, its position along the port edge, its distance from it
    if {$scan_edge eq "west"} {
      lappend flops [list $inst $y $x]
    } else {
      lappend flops [list $inst $x [expr {-$y}]]
    }
  }
}
set flop_count [llength $flops]
if {$flop_count > $chain_count * $chain_limit} {
  utl::error FLW 911 "scan: $flop_count flops exceed $chain_count chains of $chain_limit"
}

# chains split by position along the port edge
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend chains [lrange $flops $first $last]
}

# each chain snakes through an even number of stripes that run away from
# the port edge, so it starts and ends next to its ports
set stripe_flops 150
set ordered_chains {}
foreach members $chains {
  set stripes [expr {max(2, 2 * round([llength $members] / (2.0 * $stripe_flops)))}]
  set count [llength $members]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set part [lrange $members [expr {$stripe * $count / $stripes}] \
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
  if {[llength $order] > 1 && [string match *stage1* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  lappend ordered_chains $order
}

# connect scan_in, SI from the previous QN, and scan_out
set wire_length 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $ordered_chains $chain]
  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
    utl::error FLW 912 "scan: no scan_in\[$chain\] or scan_out\[$chain\] port"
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

  # the RTL ties scan_out low: the tie and any synthesis buffer after it go,
  # and the last QN takes the port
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
      utl::error FLW 913 "scan: scan_out\[$chain\] was driven by [$driver getName] ($master_name)"
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $upstream
  }

  utl::info FLW 914 "scan: chain $chain has [llength $order] flops,\
    [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
utl::info FLW 915 "scan: $flop_count flops in $chain_count chains,\
  [format %.0f [ord::dbu_to_microns $wire_length]] um of chain wire"

# buffer trees for scan_en and scan_mode
# Each port's sinks are split by location into clusters of at most
# fanout_limit pins, each cluster gets a buffer at its centre, and the buffers
# are clustered again until one root remains. The tree's nets are marked
# dont_touch, so that no later repair regroups them: in run 013 the scan-enable
# net that the last repair left (56 loads) reached 339 ps of slew at SS.
set fanout_limit 24
set tree_buffer BUFx4f_ASAP7_75t_L

proc fce_cluster {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fce_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [fce_cluster [lrange $sorted $half end] $limit]]
}

proc fce_scan_tree {block port master limit} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 940 "scan tree: no net on port $port"
  }
  set root_net [$bterm getNet]

  # past the port's own buffers
  while {1} {
    set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set root_net [[$inst findITerm Y] getNet]
  }

  # the buffers that timing-driven placement left on the net go, and their
  # sinks join the net; sinks as {iterm x y}
  set items {}
  set removed 0
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
        continue
      }
      lassign [$inst getLocation] x y
      lappend items [list $iterm $x $y]
    }
    if {$net ne $root_net} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
          incr removed
        }
      }
      odb::dbNet_destroy $net
    }
  }
  foreach item $items {
    set iterm [lindex $item 0]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $root_net
    }
  }
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 943 "scan tree: buffer [$inst getName] left on $port"
    }
  }
  set sinks [llength $items]
  if {$sinks <= $limit} {
    utl::info FLW 941 "scan tree: $port has $sinks sinks, no tree"
    return
  }

  set level 0
  set buffers 0
  while {[llength $items] > 1} {
    set next {}
    set clusters [fce_cluster $items $limit]
    if {[llength $clusters] == 1 && $level > 0} {
      break
    }
    set index 0
    foreach cluster $clusters {
      set name fce_${port}_tree_${level}_$index
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set sx 0
      set sy 0
      foreach item $cluster {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $net
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set count [llength $cluster]
      set x [expr {$sx / $count}]
      set y [expr {$sy / $count}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm Y] connect $net
      [$inst findITerm A] connect $root_net
      $net setDoNotTouch 1
      lappend next [list [$inst findITerm A] $x $y]
      incr index
      incr buffers
    }
    set items $next
    incr level
  }
  utl::info FLW 942 "scan tree: $port, $sinks sinks, $removed buffers of placement removed,\
    $buffers buffers in $level levels"
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tree_buffer]
foreach port {scan_en scan_mode} {
  fce_scan_tree $block $port $master $fanout_limit
}

# the trees' worst slew at SS on placement estimates, against a target of
# half the library's 320 ps, which leaves room for what routing adds
set slew_target 160.0
estimate_parasitics -placement
set worst 0.0
foreach net [get_nets -quiet fce_scan_*_tree_*_net] {
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
}
if {$worst > $slew_target} {
  utl::error FLW 944 "scan tree: slew [format %.1f $worst] ps at SS over the target of $slew_target ps"
}
utl::info FLW 945 "scan tree: worst slew [format %.1f $worst] ps at SS"

# before detailed routing: nets of very high fanout are split
# run 009's sign-off found one net over the library's 320 ps slew limit at FF:
# a BUFx10 with 126 loads spread over 60 um, whose far loads reached 326 ps
# once routed, while placement estimated 147 ps and global routing 223 ps at
# its worst load. Since neither estimate finds it, the rule is by fanout:
# every signal net with more than 110 loads keeps the half of its loads
# nearest its driver, and the other half gets a buffer of the same size at
# their centre. Global routing is updated for the touched nets.
set block [ord::get_db_block]
set max_loads 110

global_route -start_incremental
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set loads {}
  lassign [$driver getAvgXY] found dx dy
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  if {[llength $loads] <= $max_loads} {
    continue
  }
  set loads [lsort -real -decreasing -index 0 $loads]
  set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
  set pins {}
  set sx 0
  set sy 0
  foreach load $far {
    lassign $load distance iterm x y
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [ord::dbu_to_microns [expr {$sx / [llength $far]}]]
  set cy [ord::dbu_to_microns [expr {$sy / [llength $far]}]]
  set name fce_split_$count
  set cell [[[$driver getInst] getMaster] getName]
  if {![string match BUF* $cell]} {
    set cell BUFx10_ASAP7_75t_L
  }
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
    -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
  utl::info FLW 971 "[$net getName] from [[$driver getInst] getName]: [llength $far] of\
    [llength $loads] loads on $name ($cell) at ([format %.1f $cx], [format %.1f $cy]) um"
  incr count
}
if {$count > 0} {
  detailed_placement
  check_placement
}
global_route -end_incremental
utl::info FLW 972 "$count nets split before detailed routing"

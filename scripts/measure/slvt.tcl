# share of SLVT cells among a level's logic cells
source [file join [file dirname [info script]] libraries.tcl]

set limit 28.0
measure_read_db [measure_setting MEASURE_DB]
set block [ord::get_db_block]

# logic cells: no macro, partition, tap, fill or decap
set counts {L 0 R 0 SL 0}
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]
      || [string match DECAP* $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend other $name
  }
}
if {[llength $other]} {
  measure_verdict 0 slvt "[llength $other] cells of no known threshold voltage, such as [lindex $other 0]"
  measure_finish
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  measure_verdict 0 slvt "no logic cell in [$block getName]"
  measure_finish
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
measure_line [format "%s: %d logic cells, LVT %d, RVT %d, SLVT %d" [$block getName] $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
measure_verdict [expr {$share <= $limit}] slvt [format "%s %.2f%% SLVT against at most %.0f%%" \
  [$block getName] $share $limit]
measure_finish

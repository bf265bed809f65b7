# timing of the routed ECO result on its own extraction
define_corners SS FF
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner FF $lib
}
read_db $::env(ECO_DB)

# parasitics ahead of the SDC, as in eco/route.tcl: the port budgets count
# from the register nearest the mean arrival when the SDC is read
read_spef -corner SS $::env(ECO_SPEF)
read_spef -corner FF $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set slow [sta::find_scene SS]
set fast [sta::find_scene FF]
set handle [open $::env(ECO_FIGURES) w]
puts $handle "routed_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]"
puts $handle "routed_setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]"
puts $handle "routed_hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]"
close $handle

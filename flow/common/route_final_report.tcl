# timing on extracted parasitics, against the tree's mean arrival
# the stock report reads the SPEF for one corner only, so it is read for each
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
if {![namespace exists ::clock_arrival]} {
  source /opt/signoff/sdc.tcl
}
set ::fce_stage final
source $::env(FCE_COMMON)/stage_report.tcl

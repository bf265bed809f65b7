# timing on global-route parasitics, against the tree's mean arrival
if {![namespace exists ::clock_arrival]} {
  source /opt/signoff/sdc.tcl
}
set ::fce_stage grt
source $::env(FCE_COMMON)/stage_report.tcl

set scan_edge west
source $::env(FCE_COMMON)/scan_stitch.tcl

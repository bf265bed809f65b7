set scan_edge north
source $::env(FCE_COMMON)/scan_stitch.tcl

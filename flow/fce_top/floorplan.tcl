source $::env(FCE_COMMON)/scan_swap.tcl

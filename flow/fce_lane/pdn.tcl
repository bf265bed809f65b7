set sram_masters {fakeram_256x128}
source $::env(FCE_COMMON)/pdn.tcl

set sram_masters {fakeram7_64x256}
source $::env(FCE_COMMON)/pdn.tcl

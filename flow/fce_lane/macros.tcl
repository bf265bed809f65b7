# sector SRAMs on the south part of the side edges, the datapath column between them
set macro_sides {*u_sector_lo* west *u_sector_hi* east}
set macro_row south
set macro_inset {west 0 east 0}
source $::env(FCE_COMMON)/macro_place.tcl

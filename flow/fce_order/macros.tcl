# line SRAMs over the core's full height, facing the column under the
# metadata port; the west one stands off the edge, so the line-request and
# status pins face a strip of interface registers instead of the SRAM
set macro_sides {*u_line_lo* west *u_line_hi* east}
set macro_row north
set macro_inset {west 10 east 0}
source $::env(FCE_COMMON)/macro_place.tcl

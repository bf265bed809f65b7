export PLATFORM = asap7
export FCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FCE_COMMON = $(FCE_ROOT)/flow/common

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# floorplan
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
# the 256-bit axi buses need pin slots on two vertical layers
export IO_PLACER_V = M5 M3
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# the SRAMs are placed by script and flush with the core edge; the macro
# placer only confirms them, and with a halo it would reject them
export MACRO_PLACE_HALO = 0 0

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FCE_COMMON)/after_global_place.tcl
export POST_RESIZE_TCL = $(FCE_COMMON)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(FCE_COMMON)/report_place.tcl

# clock tree
# the same hold margin as the placement repair
export HOLD_SLACK_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
# a BUFx12 tree; two levels of sink clusters of up to 30 sinks within 60 um
# gave the lane's free registers and its 24 gated branches one depth, with a
# spread of 31 ps at SS against 47 ps for the builder's own clustering
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 -sink_clustering_levels 2
export PRE_CTS_TCL = $(FCE_COMMON)/cts_before.tcl
export POST_CTS_TCL = $(FCE_COMMON)/cts_after.tcl

# routing
export POST_GLOBAL_ROUTE_TCL = $(FCE_COMMON)/route_global_after.tcl
export POST_FINAL_REPORT_TCL = $(FCE_COMMON)/route_final_report.tcl

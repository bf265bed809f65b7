export DESIGN_NAME = fce_top
export DESIGN_NICKNAME = fce_top
export PLATFORM = asap7
export FCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FCE_COMMON = $(FCE_ROOT)/flow/common
export FCE_TOP = $(FCE_ROOT)/flow/fce_top
export FCE_VIEWS ?= $(FCE_ROOT)/build/top_views

export RTL_DIR ?= $(FCE_ROOT)/rtl
# the partitions are black boxes whose ports come from their views' Liberty
export VERILOG_FILES = $(RTL_DIR)/fce_pkg.sv \
                       $(RTL_DIR)/fce_reset_sync.sv \
                       $(RTL_DIR)/fce_sync.sv \
                       $(RTL_DIR)/fce_clock_gate.sv \
                       $(sort $(wildcard $(RTL_DIR)/fce_top*.sv))
export SDC_FILE = $(FCE_ROOT)/constraints/fce_top.sdc
export FCE_SDC = $(SDC_FILE)

# partitions
export SYNTH_BLACKBOXES = fce_lane fce_order
export ADDITIONAL_LEFS = $(FCE_VIEWS)/fce_lane.lef $(FCE_VIEWS)/fce_order.lef
export ADDITIONAL_LIBS = $(FCE_VIEWS)/fce_lane_slow.lib $(FCE_VIEWS)/fce_order_slow.lib
# the routed partitions' layouts after their ECO rounds, merged into the
# top's GDS: the base revision's (flow variant eco), or the 1.06 GHz
# revision's (1g06) for the top's own round. The variables are not exported,
# so that they are no settings of the top's steps.
FCE_LANE_VARIANT ?= eco
FCE_ORDER_VARIANT ?= eco
export ADDITIONAL_GDS = $(WORK_HOME)/results/asap7/fce_lane/$(FCE_LANE_VARIANT)/6_final.gds \
                        $(WORK_HOME)/results/asap7/fce_order/$(FCE_ORDER_VARIANT)/6_final.gds
export FCE_VIEW_FILES = $(ADDITIONAL_LEFS) $(foreach corner,slow fast,$(FCE_VIEWS)/fce_lane_$(corner).lib $(FCE_VIEWS)/fce_order_$(corner).lib)

# corners
# each corner reads the partitions' view of that corner alone
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FCE_VIEWS)/fce_lane_slow.lib $(FCE_VIEWS)/fce_order_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FCE_VIEWS)/fce_lane_fast.lib $(FCE_VIEWS)/fce_order_fast.lib

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# floorplan
# port buffer strips of 6.48 um under the lanes and over the north row, lanes
# at least 2 um apart, at least 6 um of channel for the clock trunk and the
# buses between the rows
FCE_PLAN = python3 $(FCE_ROOT)/scripts/top_floorplan.py --views $(FCE_VIEWS) \
  --west 10.8 --east 4.32 --south 6.48 --north 6.48 --min-gap 2.0 --min-channel 6.0
export DIE_AREA := $(shell $(FCE_PLAN) die)
export CORE_AREA := $(shell $(FCE_PLAN) core)
export FCE_PLACEMENT := $(shell $(FCE_PLAN) placement)

export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5 M3
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# the partitions are placed by script, and the macro placer only confirms them
export MACRO_PLACE_HALO = 0 0
export POST_FLOORPLAN_TCL = $(FCE_TOP)/floorplan.tcl
export IO_CONSTRAINTS = $(FCE_TOP)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FCE_TOP)/macros.tcl
export PDN_TCL = $(FCE_TOP)/pdn.tcl

# placement
# Run 019 packed the own logic at the stock density of 0.60 into one blob
# beside the order partition while the west of the north row stayed empty,
# and detailed routing stalled for over an hour at 5 violations there (M2
# shorts and spacing to the rails at 165 to 196 um by 159 to 170 um). A lower
# target spreads the blob, and one site of padding on each side of every
# cell in detailed placement (two in global placement) leaves the router
# room for pin access between neighbours.
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FCE_TOP)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(FCE_TOP)/after_global_place.tcl
export POST_RESIZE_TCL = $(FCE_TOP)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(FCE_TOP)/report.tcl
export FCE_SETUP_MARGIN = 25
# routing took 13 ps of hold slack from the global-route estimate (run 021:
# +10.0 ps at global route, -3.1 ps routed, -4.8 ps at sign-off)
export HOLD_SLACK_MARGIN = 20
# The partitions' views put no slew limit on their input pins, so the
# resizer sees only the driver's pin, and the flow's layer RC underestimates
# the long nets across the die: in run 021 the driver of cfg_clear[20], an
# INVx4 into all four lanes, had 276 ps by the placement estimate and 396 ps
# by the extraction, against the library's 320 ps. Slew is repaired 30% below
# the limit.
export SLEW_MARGIN = 30

# clock tree
# a trunk of matched buffers from the clk pin along the channel to each
# partition's clock pin, and the builder's trees only below the own roots and
# clock gates; delay chains on the branches balance the partitions' pins plus
# their views' insertion delay against the own registers; leaves of at most
# 20 sinks within 40 um, since at 30 within 60 um the own registers' leaves,
# spread by the lower placement density, reached 69.3 ps of pin slew at TT in
# run 021, against 60 ps
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 -sink_clustering_levels 2
export PRE_CTS_TCL = $(FCE_TOP)/cts_before.tcl
export POST_CTS_TCL = $(FCE_TOP)/cts_after.tcl
export FCE_CTS_SOURCES = $(FCE_TOP)/clock_trunk.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FCE_TOP)/route_global_before.tcl
export POST_GLOBAL_ROUTE_TCL = $(FCE_COMMON)/route_global_after.tcl
export POST_FINAL_REPORT_TCL = $(FCE_COMMON)/route_final_report.tcl
# global routing left 16 overflowing edges in the port-buffer strip under
# lane 3's AXI4 pins, at 7% usage over the die; detailed routing is left to
# clear them rather than stopping the flow
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

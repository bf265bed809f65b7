export DESIGN_NAME = fce_order
export DESIGN_NICKNAME = fce_order
include $(dir $(lastword $(MAKEFILE_LIST)))../common/partition.mk
export FCE_BLOCK = $(FCE_ROOT)/flow/fce_order

export RTL_DIR ?= $(FCE_ROOT)/rtl
export VERILOG_FILES = $(RTL_DIR)/fce_pkg.sv \
                       $(RTL_DIR)/fce_reset_sync.sv \
                       $(sort $(wildcard $(RTL_DIR)/fce_order*.sv)) \
                       $(RTL_DIR)/fce_sram_64x256.sv
export SDC_FILE = $(FCE_ROOT)/constraints/fce_order.sdc
export FCE_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# the SRAMs fill the core's height, and the width holds the logic at 56%
export DIE_AREA = 0 0 234.36 49.41
export CORE_AREA = 1.08 1.08 233.28 48.33
export MACRO_PLACEMENT_TCL = $(FCE_BLOCK)/macros.tcl
export IO_CONSTRAINTS = $(FCE_BLOCK)/pins.tcl
export PDN_TCL = $(FCE_BLOCK)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FCE_BLOCK)/floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FCE_BLOCK)/scan.tcl

export PLACE_DENSITY = 0.60
# legalization took 9 ps from the worst port path at a 25 ps margin
export FCE_SETUP_MARGIN = 35

# routing: nets of very high fanout are split before detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FCE_BLOCK)/route_detail_before.tcl

export DESIGN_NAME = fce_lane
export DESIGN_NICKNAME = fce_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common/partition.mk
export FCE_BLOCK = $(FCE_ROOT)/flow/fce_lane

export RTL_DIR ?= $(FCE_ROOT)/rtl
export VERILOG_FILES = $(RTL_DIR)/fce_pkg.sv \
                       $(RTL_DIR)/fce_reset_sync.sv \
                       $(RTL_DIR)/fce_clock_gate.sv \
                       $(sort $(wildcard $(RTL_DIR)/fce_lane*.sv)) \
                       $(RTL_DIR)/fce_sram_256x128.sv
export SDC_FILE = $(FCE_ROOT)/constraints/fce_lane.sdc
export FCE_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export DIE_AREA = 0 0 112.32 125.01
export CORE_AREA = 1.08 1.08 111.24 123.93
export MACRO_PLACEMENT_TCL = $(FCE_BLOCK)/macros.tcl
export IO_CONSTRAINTS = $(FCE_BLOCK)/pins.tcl
export PDN_TCL = $(FCE_BLOCK)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FCE_BLOCK)/floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FCE_BLOCK)/scan.tcl

export PLACE_DENSITY = 0.60
export FCE_SETUP_MARGIN = 25

export PRE_GLOBAL_ROUTE_TCL = $(FCE_COMMON)/route_global_before.tcl

# clock tree: the lane's own edits of the built tree, which then source the
# common script
export POST_CTS_TCL = $(FCE_BLOCK)/cts_after.tcl
export FCE_CTS_SOURCES = $(FCE_COMMON)/cts_after.tcl

# Flow settings of the partition emt_part

PART_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(PART_FLOW)/../..)

export DESIGN_NAME = emt_part
export DESIGN_NICKNAME = emt_part
export PLATFORM = asap7

# Synthesis is run by the project, and its netlist is handed in
export VERILOG_FILES =
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/emt_part/flow.sdc
# The flow clears SDC_FILE before the clock tree step, which reads it again
export FLOW_SDC := $(SDC_FILE)

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export PRE_FLOORPLAN_TCL = $(PART_FLOW)/outline.tcl
export IO_CONSTRAINTS = $(PART_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PART_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Scan: 24 chains of at most 300 flops, all on clk
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/scripts/scan_stitch.tcl
export SCAN_CLOCK_ROOTS = clk
export SCAN_ENABLE = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 24
export SCAN_MAX_LENGTH = 300

# Placement
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100

# Clock tree and routing
include $(PART_FLOW)/route.mk

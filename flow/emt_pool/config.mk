# Flow settings of the pool emt_pool

POOL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(POOL_FLOW)/../..)
export PART_ABSTRACT ?= $(PROJECT_ROOT)/build/flow/emt_part/abstract

export DESIGN_NAME = emt_pool
export DESIGN_NICKNAME = emt_pool
export PLATFORM = asap7

# Synthesis is run by the project, and its netlist is handed in
export VERILOG_FILES =
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/emt_pool/flow.sdc
# The flow clears SDC_FILE before the clock tree step, which reads it again
export FLOW_SDC := $(SDC_FILE)

# Libraries; the partition comes as its abstract, one view per corner
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PART_ABSTRACT)/emt_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_ABSTRACT)/emt_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_ABSTRACT)/emt_part_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan: a west strip for the pool's logic and a column of partitions
export DIE_AREA = 0 0 290.034 889.92
export CORE_AREA = 1.08 1.08 288.954 888.84
export IO_CONSTRAINTS = $(POOL_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(POOL_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(POOL_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Scan: 32 chains of at most 300 flops on group 0, whose clock in shift is
# shift_clk0 on both the core and the ring branch
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/scripts/scan_stitch.tcl
export SCAN_CLOCK_ROOTS = u_clock_ctrl.u_shift_mux0.u_and_or/Y u_clock_ctrl.u_ring_mux.u_and_or/Y
export SCAN_ENABLE = u_part0/scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 32
export SCAN_MAX_LENGTH = 300
export SCAN_SYNC_FIRST = *meta_q*
export SCAN_SYNC_STAGES = *meta_q* *sync_q*
export SCAN_SEPARATE_ROOTS = u_clock_ctrl.u_ring_mux.u_and_or/Y
export SCAN_CHAIN_TAIL = u_clock_ctrl.ring_sequence_q*

# Placement
export PLACE_DENSITY = 0.45
export TNS_END_PERCENT = 100

# Repair keeps 10% of slew in hand, since sign-off's extraction read a
# 6-load net of test_mode's inverter at 324 ps against 320 ps where the
# flow's estimate had it within the limit
export SLEW_MARGIN = 10

# Clock tree and routing
include $(POOL_FLOW)/route.mk

# M8 and M9 carry no resistance in the platform, which stops the final
# power report
export PRE_FINAL_REPORT_TCL = $(POOL_FLOW)/layer_rc.tcl

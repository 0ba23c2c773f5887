TU_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(TU_FLOW)/../..)
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

include $(COMMON_FLOW)/kit.mk

export DESIGN_NAME = smmu_tu
export DESIGN_NICKNAME = smmu_tu
export PLATFORM
export PLATFORM_DIR

# netlist and constraints
TU_NETLIST ?= $(PROJECT_ROOT)/build/synth/smmu_tu/smmu_tu.v
export SYNTH_NETLIST_FILES = $(TU_NETLIST)
export VERILOG_FILES = $(TU_NETLIST)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/smmu_tu_func.sdc
export TU_SDC = $(SDC_FILE)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_SLOW_LIB)
export FAST_LIB_FILES = $(CELL_FAST_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)
export DONT_USE_CELLS = $(KIT_DONT_USE)

# floorplan
# The outline is derived when the floorplan starts, from the netlist's cell
# area with scan flops and the growth that placement showed. The row count is
# the height that the top's outline asks for, so that the die meets its aspect
# and utilization together.
export TU_UTILIZATION = 0.58
export TU_PLACEMENT_GROWTH = 1.075
export TU_CORE_ROWS = 116
export TU_MARGIN_ROWS = 2
export TU_MARGIN_SITES = 16
export PRE_FLOORPLAN_TCL = $(TU_FLOW)/outline.tcl
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TU_FLOW)/fastroute.tcl
export PDN_TCL = $(TU_FLOW)/pdn.tcl

# scan
export SCAN_CHAINS = clk:0:4
export SCAN_BUFFER = sg13g2_buf_4
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(TU_FLOW)/pins.tcl
export TU_LINK_SPAN = 600
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4

# placement
# The placer's timing mode removes buffers, which would take the scan-enable
# tree apart, so placement is driven by wire length and repair does the timing.
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.66
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal4

SMMU_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(SMMU_FLOW)/../..)

export SMMU_COMMON = $(PROJECT_ROOT)/flow/common
include $(SMMU_COMMON)/kit.mk

export DESIGN_NAME = smmu
export DESIGN_NICKNAME = smmu
export PLATFORM
export PLATFORM_DIR

# netlist and constraints
SMMU_NETLIST ?= $(PROJECT_ROOT)/build/synth/smmu/smmu.v
export SYNTH_NETLIST_FILES = $(SMMU_NETLIST)
export VERILOG_FILES = $(SMMU_NETLIST)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/smmu_func.sdc

# partition views, written by the partition's views target
SMMU_TU_VIEWS ?= $(PROJECT_ROOT)/build/smmu_tu/views
export SMMU_TU_LEF = $(SMMU_TU_VIEWS)/smmu_tu.lef
SMMU_TU_SLOW_LIB = $(SMMU_TU_VIEWS)/smmu_tu_slow.lib
SMMU_TU_FAST_LIB = $(SMMU_TU_VIEWS)/smmu_tu_fast.lib

# macros and partitions
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(SMMU_TU_LEF)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(SMMU_TU_SLOW_LIB)
export FAST_LIB_FILES = $(CELL_FAST_LIB) $(SRAM_FAST_LIBS) $(SMMU_TU_FAST_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)
export DONT_USE_CELLS = $(KIT_DONT_USE)

# floorplan
# The outline is derived from the netlist's areas when the floorplan starts. The
# cells grow by the growth that placement showed, from the scan netlist to the
# placed one.
export SMMU_UTILIZATION = 0.52
export SMMU_ASPECT = 1.5
export SMMU_CELL_GROWTH = 1.27
export SMMU_CORE_MARGIN = 17.5
export SMMU_CHANNEL = 60
export SMMU_WEST_STRIP = 30
export SMMU_EAST_STRIP = 30
# Vertical routes cross the macro stack only in the corridor west of it, in the
# gap between the two data macros of a row and in the east strip, so those are
# wider than the halos alone. The corridor is the least that it may be, since
# the outline gives the field's spare width to it.
export SMMU_CORRIDOR = 80
export SMMU_MACRO_HALO = 10
export SMMU_MACRO_BAND = 60
export SMMU_MACRO_GAP = 30
export PRE_FLOORPLAN_TCL = $(SMMU_FLOW)/outline.tcl
export MAKE_TRACKS = $(SMMU_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(SMMU_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(SMMU_FLOW)/macros.tcl
# The halos are set per side by the macro hook, so the macro placer adds none.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(SMMU_FLOW)/tapcell.tcl
export PDN_TCL = $(SMMU_FLOW)/pdn.tcl

# scan: four chains on clk from scan_in[16], one on pclk at scan_in[20]
export SCAN_CHAINS = clk:16:4 pclk:20:1
export SCAN_BUFFER = sg13g2_buf_4
export POST_FLOORPLAN_TCL = $(SMMU_COMMON)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SMMU_COMMON)/scan_stitch.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(SMMU_FLOW)/pins.tcl

# placement
export PLACE_DENSITY = 0.45
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

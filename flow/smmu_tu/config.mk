export TU_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(TU_FLOW)/../..)
export COMMON_FLOW := $(PROJECT_ROOT)/flow/common

include $(COMMON_FLOW)/kit.mk
include $(PROJECT_ROOT)/tools/tools.mk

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
# core width frozen with the die area (design specification, section Sizes)
export TU_FROZEN_CORE_WIDTH = 1856.64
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

# spare cells
# The grid pitch keeps the centre of every grid square 88 um from its corners,
# which leaves room for clusters that must stand off a grid point. More
# clusters stand by the pending buffer and the link port.
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/spares.tcl
export SPARE_PITCH = 125
export SPARE_FILL_REACH = 90
export SPARE_SAMPLE_STEP = 5
export SPARE_NEAR = u_pending.* port:miss_*,port:fill_*
export SPARE_NEAR_COUNT = 2

# buffer trees for nets over the fanout limit, by level from the leaves
export PRE_RESIZE_TCL = $(TU_FLOW)/fanout_trees.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TU_FLOW)/fanout_release.tcl
export TU_TREE_BUFFERS = sg13g2_buf_2 sg13g2_buf_4
export TU_SCAN_TREE_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export TU_SCAN_GATE_BUFFERS = sg13g2_buf_4

# clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take at
# most eight sinks. The root is buffered at 600 um at most, which is the
# longest run the builder takes unasked on this outline. Closer root buffers
# only deepened the tree (160 um gave 18 levels and 2,947 buffers, against 8
# and 1,000). The 92 clock gates stay branch points with their own subtrees,
# and the skew bound keeps the tree from spending skew on data paths.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 600
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_MAX_SKEW = 0.15
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
	-buf_list {$(CTS_BUF_LIST)} -root_buf sg13g2_buf_8 $(PNR_CTS_ARGS)

# Port budgets count from the mean clock arrival, so timing is repaired only
# once the tree is built and the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TU_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
# setup margin of the repair on the routed partition's extracted wires
export TU_ROUTED_SETUP_MARGIN = 0.3
export TU_DELAY_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# global route
# Without Metal5 for signals, Metal3 carries nearly all horizontal wiring, so
# it keeps almost all of its tracks. Metal3 at 0.5 overflowed by 25,000 tracks.
export PRE_GLOBAL_ROUTE_TCL = $(TU_FLOW)/pre_global_route.tcl
# register reset pins share tie cells within this many microns
export TU_TIE_REACH = 100
export TU_ADJUST_METAL1 = 0.2
export TU_ADJUST_METAL2 = 0.5
export TU_ADJUST_METAL3 = 0.05
export TU_ADJUST_METAL4 = 0.15
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TU_FLOW)/post_global_route.tcl
export TU_ANTENNA_MARGIN = 30

# detailed route and fill
# Decap cells break rule M1.b of the kit's deck, so rows get plain fill only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

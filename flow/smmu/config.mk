SMMU_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(SMMU_FLOW)/../..)

export SMMU_COMMON = $(PROJECT_ROOT)/flow/common
export SMMU_FLOW
include $(SMMU_COMMON)/kit.mk
include $(PROJECT_ROOT)/tools/tools.mk

export DESIGN_NAME = smmu
export DESIGN_NICKNAME = smmu
export PLATFORM
export PLATFORM_DIR

# netlist and constraints
SMMU_NETLIST ?= $(PROJECT_ROOT)/build/synth/smmu/smmu.v
export SYNTH_NETLIST_FILES = $(SMMU_NETLIST)
export VERILOG_FILES = $(SMMU_NETLIST)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/smmu_func.sdc
export SMMU_SDC = $(SDC_FILE)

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
# core width and height frozen with the RTL (design specification, section Sizes)
export SMMU_FROZEN_CORE = 3121.44 2041.20
export SMMU_CORE_MARGIN = 17.5
export SMMU_CHANNEL = 60
export SMMU_WEST_STRIP = 30
export SMMU_EAST_STRIP = 30
# Vertical routes cross the macro stack only in the corridor west of it, in the
# gap between the two data macros of a row and in the east strip, so those are
# wider than the halos alone. The corridor is the least that it may be, since
# the outline gives the field's spare width to it.
export SMMU_CORRIDOR = 80
# Wires of a channel turn into the corridor at its east mouth, so the placer
# keeps out of each channel and this far beyond its mouth.
export SMMU_CHANNEL_MOUTH = 40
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
export POST_GLOBAL_PLACE_TCL = $(SMMU_FLOW)/post_global_place.tcl
# the translated buses take the upper layers before the timed placement
export PRE_GLOBAL_PLACE_TCL = $(SMMU_FLOW)/bus_layers.tcl
export SMMU_BUS_LAYERS = Metal4-Metal5
# repeaters of the buses within this reach of a macro's top or bottom edge count
# as inside the macro column, and go to its sides (bus_repeaters.tcl)
export SMMU_BUS_COLUMN_REACH = 100
export SMMU_SCAN_LEAF_REACH = 150
# Tied SRAM pins share tie cells along the pin edge up to the fanout limit,
# within this reach. The kit sets no distance for constant nets.
export SMMU_TIE_FANOUT = 8
export SMMU_TIE_REACH = 100

# pins
export PRE_IO_PLACEMENT_TCL = $(SMMU_FLOW)/pins.tcl

# placement
export PLACE_DENSITY = 0.45
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# spare cells, on the partition's grid, with more clusters by the register
# file and the fault-queue writer
export SPARE_PITCH = 125
export SPARE_FILL_REACH = 90
export SPARE_SAMPLE_STEP = 10
export SPARE_NEAR = u_regs.* u_fault_writer.*
export SPARE_NEAR_COUNT = 2

# clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take at
# most eight sinks. The memories hang on a tree of their own, which is clocked
# ahead of the registers by the advance that their data-input hold asks for.
# The tree aims at the middle of the plan's window of 0.9 to 1.2 ns, because
# the advance fell by about 0.1 ns from the tree's estimate to the routed wires.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# The top has setup to spare, so the tree spends no skew on data paths, which
# would only cost hold cells between registers.
export CTS_MAX_SKEW = 0
export SMMU_CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -buf_list {$(CTS_BUF_LIST)} \
	-root_buf sg13g2_buf_16 $(PNR_CTS_ARGS)
export SMMU_MEMORY_ROOT_BUFFER = sg13g2_buf_16
# The placement estimate read 0.142 ns on the branch whose routed wire reached
# 0.246 ns, because that wire runs round the macro field. At the same ratio
# and the kit update's 10% more capacitance, a branch estimated at 0.12 ns
# routes at about 0.23 ns.
export SMMU_MEMORY_SLEW = 0.12
export SMMU_MEMORY_SPLIT_BUFFER = sg13g2_buf_8
# The branches between the register tree's buffers run inside the register
# field, where the estimate is closer: the branch estimated at 0.203 ns routed
# at 0.261 ns. A bound of 0.12 ns split 133 branches and made the tree 0.8 ns
# longer; 0.18 ns takes the few that route near the limit.
export SMMU_BRANCH_SLEW = 0.18
export SMMU_BRANCH_REACH = 550
export SMMU_CLOCK_TRUNK_LAYERS = Metal4-Metal5
export SMMU_LEAF_REACH = 250
export SMMU_LEAF_SPLIT_BUFFER = sg13g2_buf_4
export SMMU_MACRO_ADVANCE = 1.05
export SMMU_MACRO_TRIM_BUFFER = sg13g2_buf_4
export SMMU_MACRO_TRIM_STEP = 0.13
export SMMU_PARTITION_TRIM_BUFFER = sg13g2_buf_4
export SMMU_PARTITION_TRIM_STEP = 0.13
export SMMU_PARTITION_EARLY = 0.05
export SMMU_TU_LATENCY = $(SMMU_TU_VIEWS)/smmu_tu_slow.latency

# Port budgets count from the mean clock arrival, so timing is repaired only
# once the tree is built and the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1
export SMMU_DELAY_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# global route
# Every wire of a channel leaves by its east mouth, the translated buses cross
# the macro field on Metal3 and Metal5, and vertical wires pass the corners of
# the macros on Metal4, so these layers keep nearly all of their tracks.
# Metal2 gives up a quarter of its own to the pins.
export PRE_GLOBAL_ROUTE_TCL = $(SMMU_FLOW)/pre_global_route.tcl
export SMMU_ADJUST_METAL2 = 0.25
export SMMU_ADJUST_METAL3 = 0.05
export SMMU_ADJUST_METAL4 = 0.0
export SMMU_ADJUST_METAL5 = 0.05
export SKIP_ANTENNA_REPAIR = 1
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SMMU_FLOW)/post_global_route.tcl
export SMMU_ANTENNA_MARGIN = 30
export SMMU_SLEW_MARGIN = 30
export SMMU_CAP_MARGIN = 40
export SMMU_MEMORY_OUTPUT_REACH = 150
export SMMU_MEMORY_OUTPUT_BUFFER = sg13g2_buf_4

# detailed route, fill and GDS
# The repair on extracted wires keeps a margin, because sign-off's extraction at
# the slow corner gave a weak driver 14% more slew than the flow's (1.031
# against 0.905 ns on a buf_1 with 137 fF). A partition output that met the
# repair's 20% margin read 1.048 ns at sign-off, so the margin is wider.
export SMMU_ECO_SLEW_MARGIN = 30
export SMMU_ECO_CAP_MARGIN = 20
# Hold is repaired again on extracted wires in both modes, because the repair
# on global routes times the functional mode alone, and shift-mode paths from
# input ports into the partitions came out at +0.050 ns at sign-off. Sign-off
# read hold about 0.01 ns below the repair's own figure and flat timing about
# 0.018 ns below it (+0.081, +0.071 and +0.063 ns on commit 7fe8b6d's layout),
# so 0.09 ns kept both above release 1.0's +0.060 and +0.064 ns; 0.1 ns took
# twice the buffers of 0.08 ns. Once the repair extracted with the kit's cut
# resistances, flat timing read +0.050 ns on walk-port inputs that sign-off
# read at +0.079 ns: flat timing places the port budgets at the mean arrival
# of every level's registers, 0.045 ns before the top's own at the fast
# corner, so the margin is 0.12 ns.
export SMMU_ECO_HOLD_MARGIN = 0.12
# the data and clock-path slew limits of the constraints, for the repair's margin
export SMMU_DATA_SLEW_LIMIT = 1.0
export SMMU_CLOCK_SLEW_LIMIT = 0.25
# a gate on a partition output has a diode within this many microns
export SMMU_DIODE_REACH = 10
# wire of each partition output by layer, from the routed partition
export SMMU_PARTITION_OUTPUTS ?= $(PROJECT_ROOT)/build/smmu/partition_outputs.tsv
export PRE_DETAIL_ROUTE_TCL = $(SMMU_FLOW)/pre_detail_route.tcl
# The band between the walk caches is the top's tightest area, where the
# router has ended its antenna rounds with a few shorts left. The nets that
# they name are routed again, up to SMMU_ROUTE_CALLS times.
export POST_DETAIL_ROUTE_TCL = $(SMMU_FLOW)/post_detail_route.tcl
export SMMU_ROUTE_CALLS = 3
# Decap cells break rule M1.b of the kit's deck, so rows get plain fill only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export SMMU_TU_GDS ?= $(PROJECT_ROOT)/build/smmu_tu/final/smmu_tu.gds
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds) $(SMMU_TU_GDS)

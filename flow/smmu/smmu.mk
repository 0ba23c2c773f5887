SMMU_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(SMMU_FLOW)/../..)

include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/flow/common/kit.mk

SMMU_WORK ?= $(PROJECT_ROOT)/build/smmu
SMMU_NETLIST ?= $(PROJECT_ROOT)/build/synth/smmu/smmu.v
SMMU_SDC ?= $(PROJECT_ROOT)/constraints/smmu_func.sdc
SMMU_TU_VIEWS ?= $(PROJECT_ROOT)/build/smmu_tu/views
SMMU_RESULTS = $(SMMU_WORK)/results/$(PLATFORM)/smmu/base
SMMU_RUNS ?= $(PROJECT_ROOT)/runs/smmu
SMMU_CHECK_STAGE ?= 3_6_place_repair_setup
SMMU_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(SMMU_TU_VIEWS)/smmu_tu.lef
SMMU_DIGESTS = $(SMMU_WORK)/digests
SMMU_TU_GDS ?= $(PROJECT_ROOT)/build/smmu_tu/final/smmu_tu.gds
SMMU_PARTITION_OUTPUTS ?= $(SMMU_WORK)/partition_outputs.tsv

# The flow's make keeps each stage's database and goes on from the first stage
# whose inputs changed. The imported netlist is held back from that, so that it
# is taken again only when the netlist, the constraints or the partition change.
# The hooks that the flow counts among a stage's inputs are held back as well,
# since the stamps below redo the floorplan when their content changes.
# SMMU_SETTINGS passes trial settings, such as "PLACE_DENSITY=0.5", best with a
# SMMU_WORK of their own.
SMMU_ORFS_HOOKS = macros.tcl tapcell.tcl pdn.tcl
SMMU_ORFS = env -u MAKEFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(SMMU_FLOW)/config.mk) WORK_HOME=$(SMMU_WORK) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS="$(KIT_DONT_USE)" \
	SMMU_NETLIST=$(SMMU_NETLIST) SDC_FILE=$(SMMU_SDC) SMMU_TU_VIEWS=$(SMMU_TU_VIEWS) \
	SMMU_PARTITION_OUTPUTS=$(SMMU_PARTITION_OUTPUTS) \
	-o $(SMMU_RESULTS)/1_2_yosys.v -o $(SMMU_RESULTS)/1_2_yosys.sdc \
	$(foreach hook,$(SMMU_ORFS_HOOKS),-o $(abspath $(SMMU_FLOW)/$(hook))) $(SMMU_SETTINGS)

# the router, the flow's scripts and the kit, for every stage of the flow
SMMU_ROUTER = $(SMMU_DIGESTS)/router.sha256
$(SMMU_ROUTER): DIGEST_FILES = $(TECH_LEF) $(CELL_LEF) $(CELL_SLOW_LIB) $(CELL_FAST_LIB) \
	$(SRAM_LEFS) $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS) \
	$(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
$(SMMU_ROUTER): DIGEST_SETTINGS = $(PNR_VERSION) $(FLOW_VERSION) $(KIT_DONT_USE) $(PNR_HOLD_ARGS) \
	$(PNR_ROUTE_TIME_OPTION) $(SMMU_SETTINGS)

.PHONY: smmu-floorplan smmu-place smmu-outline smmu-report smmu-def smmu-pictures smmu-check smmu-clean \
	smmu-cts smmu-global-route smmu-route smmu-final smmu-route-report smmu-routed-picture

$(SMMU_DIGESTS)/import.sha256: DIGEST_FILES = $(SMMU_SDC) $(SDC_HELPER)

$(SMMU_WORK)/import.stamp: $(SMMU_NETLIST) $(SMMU_TU_VIEWS)/views.stamp $(SMMU_DIGESTS)/import.sha256 $(SMMU_ROUTER)
	mkdir -p $(SMMU_RESULTS)
	cp $(SMMU_NETLIST) $(SMMU_RESULTS)/1_2_yosys.v
	cp $(SMMU_SDC) $(SMMU_RESULTS)/1_2_yosys.sdc
	rm -f $(SMMU_RESULTS)/1_synth.odb $(SMMU_RESULTS)/1_synth.sdc
	touch $@

# hooks of the floorplan and placement, which start the flow again from their stage
$(SMMU_DIGESTS)/floorplan.sha256: DIGEST_FILES = $(SMMU_FLOW)/config.mk $(SMMU_FLOW)/outline.tcl \
	$(SMMU_FLOW)/tracks.tcl $(PROJECT_ROOT)/flow/common/tracks.tcl $(SMMU_FLOW)/fastroute.tcl \
	$(SMMU_FLOW)/macros.tcl $(SMMU_FLOW)/macro_rows.tcl $(SMMU_FLOW)/tapcell.tcl $(SMMU_FLOW)/pdn.tcl \
	$(PROJECT_ROOT)/flow/common/scan_swap.tcl $(PROJECT_ROOT)/flow/common/scan_cells.tcl

$(SMMU_WORK)/floorplan.stamp: $(SMMU_WORK)/import.stamp $(SMMU_DIGESTS)/floorplan.sha256
	rm -f $(SMMU_RESULTS)/2_1_floorplan.odb
	touch $@

$(SMMU_DIGESTS)/place.sha256: DIGEST_FILES = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl \
	$(PROJECT_ROOT)/flow/common/scan_cells.tcl $(SMMU_FLOW)/pins.tcl \
	$(SMMU_FLOW)/post_global_place.tcl $(SMMU_FLOW)/scan_enable.tcl $(SMMU_FLOW)/share_ties.tcl \
	$(SMMU_FLOW)/bus_layers.tcl $(PNR_NET_LAYERS_TCL) $(PROJECT_ROOT)/flow/common/spares.tcl

$(SMMU_WORK)/place.stamp: $(SMMU_WORK)/floorplan.stamp $(SMMU_DIGESTS)/place.sha256
	rm -f $(SMMU_RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

smmu-floorplan: $(SMMU_WORK)/floorplan.stamp
	$(SMMU_ORFS) floorplan

$(SMMU_DIGESTS)/repair.sha256: DIGEST_FILES = $(SMMU_FLOW)/repair.tcl $(SMMU_FLOW)/bus_repeaters.tcl \
	$(SMMU_FLOW)/bus_layers.tcl $(PNR_NET_LAYERS_TCL)

$(SMMU_RESULTS)/$(SMMU_CHECK_STAGE).odb: $(SMMU_WORK)/place.stamp $(SMMU_DIGESTS)/repair.sha256 $(SMMU_ROUTER)
	$(SMMU_ORFS) floorplan
	$(SMMU_ORFS) place
	$(SMMU_ORFS) run RUN_SCRIPT=$(abspath $(SMMU_FLOW)/repair.tcl) SMMU_REPAIR_STAGE=$(SMMU_CHECK_STAGE) \
	  RUN_LOG_NAME_STEM=3_6_place_repair_setup

smmu-place: $(SMMU_RESULTS)/$(SMMU_CHECK_STAGE).odb

# the outline's derivation, again, from the netlist as imported
smmu-outline: smmu-floorplan
	$(SMMU_ORFS) run RUN_SCRIPT=$(abspath $(SMMU_FLOW)/outline.tcl) \
	  SMMU_OUTLINE_DB=$(SMMU_RESULTS)/1_synth.odb RUN_LOG_NAME_STEM=outline

# slow-corner paths and the routing estimate of the placed design
smmu-report: smmu-place
	$(SMMU_ORFS) run RUN_SCRIPT=$(abspath $(SMMU_FLOW)/report.tcl) SMMU_STAGE=$(SMMU_CHECK_STAGE) \
	  SMMU_REPORT_DIR=$(SMMU_WORK)/reports/place RUN_LOG_NAME_STEM=report

smmu-def: smmu-place
	for stage in 2_floorplan 3_3_place_gp $(SMMU_CHECK_STAGE); do \
	  $(SMMU_ORFS) run RUN_SCRIPT=$(abspath $(SMMU_FLOW)/write_def.tcl) \
	    SMMU_STAGE=$$stage SMMU_DEF_DIR=$(SMMU_WORK)/def RUN_LOG_NAME_STEM=write_def || exit 1; \
	done

smmu-pictures: smmu-def
	mkdir -p $(SMMU_RUNS)
	SMMU_LEFS="$(SMMU_LEFS)" SMMU_DEF=$(SMMU_WORK)/def/$(SMMU_CHECK_STAGE).def SMMU_PNG=$(SMMU_WORK)/placed.png \
	  $(VIEW_CMD) $(abspath $(SMMU_FLOW)/picture.tcl)
	convert $(SMMU_WORK)/placed.png -colors 64 PNG8:$(SMMU_RUNS)/placed.png

smmu-check: smmu-def
	python3 $(PROJECT_ROOT)/flow/check/floorplan_check.py --level smmu \
	  --def $(SMMU_WORK)/def/$(SMMU_CHECK_STAGE).def --config $(abspath $(SMMU_FLOW)/config.mk) \
	  --lef $(SMMU_LEFS)

# Clock tree, routing and fill run as a flow variant of their own, which
# starts from the placement after setup repair. The tree is the project's own
# script rather than the flow's stage.
SMMU_ROUTE_VARIANT = route
SMMU_ROUTED = $(SMMU_WORK)/results/$(PLATFORM)/smmu/$(SMMU_ROUTE_VARIANT)
SMMU_ROUTE_ORFS = $(SMMU_ORFS) FLOW_VARIANT=$(SMMU_ROUTE_VARIANT)
SMMU_FINAL = $(SMMU_WORK)/final

$(SMMU_ROUTED)/3_place.odb: $(SMMU_RESULTS)/$(SMMU_CHECK_STAGE).odb
	mkdir -p $(SMMU_ROUTED)
	cp $(SMMU_RESULTS)/3_place.sdc $(SMMU_ROUTED)/3_place.sdc
	cp $< $@

$(SMMU_DIGESTS)/cts.sha256: DIGEST_FILES = $(SMMU_FLOW)/config.mk $(SMMU_FLOW)/cts.tcl \
	$(SMMU_FLOW)/port_buffers.tcl $(SMMU_FLOW)/bus_repeaters.tcl $(SMMU_FLOW)/bus_layers.tcl $(PNR_NET_LAYERS_TCL) \
	$(SMMU_SDC) $(SDC_HELPER)

$(SMMU_ROUTED)/4_cts.odb: $(SMMU_ROUTED)/3_place.odb $(SMMU_DIGESTS)/cts.sha256 $(SMMU_ROUTER)
	$(SMMU_ROUTE_ORFS) run RUN_SCRIPT=$(abspath $(SMMU_FLOW)/cts.tcl) RUN_LOG_NAME_STEM=4_1_cts
	$(SMMU_ROUTE_ORFS) do-4_cts

# the partition outputs whose wire inside climbs above the pin's layer
$(SMMU_PARTITION_OUTPUTS): $(SMMU_TU_GDS:.gds=.def) $(PROJECT_ROOT)/flow/common/partition_outputs.py
	python3 -B $(PROJECT_ROOT)/flow/common/partition_outputs.py --def $< --lef $(TECH_LEF) --out $@

$(SMMU_DIGESTS)/global_route.sha256: DIGEST_FILES = $(SMMU_FLOW)/pre_global_route.tcl $(SMMU_FLOW)/bus_layers.tcl $(PNR_NET_LAYERS_TCL) \
	$(SMMU_FLOW)/post_global_route.tcl $(SMMU_FLOW)/route_layers.tcl $(SMMU_FLOW)/port_buffers.tcl $(SMMU_FLOW)/bus_repeaters.tcl \
	$(PROJECT_ROOT)/flow/common/partition_diodes.tcl

$(SMMU_ROUTED)/5_1_grt.odb: $(SMMU_ROUTED)/4_cts.odb $(SMMU_PARTITION_OUTPUTS) $(SMMU_DIGESTS)/global_route.sha256 $(SMMU_ROUTER)
	$(SMMU_ROUTE_ORFS) do-5_1_grt

$(SMMU_DIGESTS)/detail_route.sha256: DIGEST_FILES = $(SMMU_FLOW)/pre_detail_route.tcl $(SMMU_FLOW)/post_detail_route.tcl \
	$(SMMU_FLOW)/route_layers.tcl

$(SMMU_ROUTED)/5_route.odb: $(SMMU_ROUTED)/5_1_grt.odb $(SMMU_DIGESTS)/detail_route.sha256 $(SMMU_ROUTER)
	$(SMMU_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# slew and load repaired on extracted wires, by an ECO on the routed design
# in the kit-update's routing session
SMMU_ROUTED_ECO = $(SMMU_WORK)/routed_eco
$(SMMU_DIGESTS)/routed_eco.sha256: DIGEST_FILES = $(SMMU_FLOW)/routed_eco.tcl $(PROJECT_ROOT)/eco/session.tcl \
	$(PROJECT_ROOT)/flow/common/cut_resistance.tcl $(PROJECT_ROOT)/flow/common/partition_diodes.tcl $(PROJECT_ROOT)/constraints/smmu_func.sdc \
	$(PROJECT_ROOT)/constraints/smmu_shift.sdc

$(SMMU_DIGESTS)/routed_eco.sha256: DIGEST_SETTINGS = $(ECO_ROUTE_TIME_LIMIT) $(PNR_ROUTE_TIME_OPTION)

$(SMMU_ROUTED)/6_1_fill.odb: $(SMMU_ROUTED)/5_route.odb $(SMMU_DIGESTS)/routed_eco.sha256 $(SMMU_ROUTER)
	cp $(SMMU_ROUTED)/5_route.sdc $(SMMU_ROUTED)/6_1_fill.sdc
	$(SMMU_ROUTE_ORFS) run RUN_SCRIPT=$(abspath $(SMMU_FLOW)/routed_eco.tcl) RUN_LOG_NAME_STEM=6_1_eco \
	  ECO_START_DB=$< ECO_OUT=$(SMMU_ROUTED_ECO) ECO_SESSION=$(PROJECT_ROOT)/eco/session.tcl \
	  ECO_ADJUST_PREFIX=SMMU ECO_RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_CUT_LEF=$(TECH_LEF) \
	  $(call eco_scenes,smmu,$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(SMMU_TU_VIEWS)/smmu_tu_slow.lib,\
	    $(CELL_FAST_LIB) $(SRAM_FAST_LIBS) $(SMMU_TU_VIEWS)/smmu_tu_fast.lib,,slow fast)

$(SMMU_ROUTED)/6_final.odb: $(SMMU_ROUTED)/6_1_fill.odb $(SMMU_ROUTER)
	$(SMMU_ROUTE_ORFS) do-6_final.sdc do-6_report

$(SMMU_ROUTED)/6_final.gds: $(SMMU_ROUTED)/6_final.odb $(SMMU_TU_GDS) $(SMMU_ROUTER)
	$(SMMU_ROUTE_ORFS) SMMU_TU_GDS=$(SMMU_TU_GDS) do-gds

# the routed top under the names that the sign-off configuration reads
SMMU_FINAL_FILES = $(foreach kind,odb def v sdc gds,$(SMMU_FINAL)/smmu.$(kind))

$(filter-out %.gds,$(SMMU_FINAL_FILES)) &: $(SMMU_ROUTED)/6_final.odb
	mkdir -p $(SMMU_FINAL)
	for kind in odb def v sdc; do cp $(SMMU_ROUTED)/6_final.$$kind $(SMMU_FINAL)/smmu.$$kind || exit 1; done

# The GDS is written with zero dates, so that a rebuild gives the same file.
$(SMMU_DIGESTS)/final_gds.sha256: DIGEST_FILES = $(PROJECT_ROOT)/flow/common/gds_dates.py

$(SMMU_FINAL)/smmu.gds: $(SMMU_ROUTED)/6_final.gds $(SMMU_DIGESTS)/final_gds.sha256
	mkdir -p $(SMMU_FINAL)
	python3 -B $(PROJECT_ROOT)/flow/common/gds_dates.py $< $@

smmu-cts: $(SMMU_ROUTED)/4_cts.odb
smmu-global-route: $(SMMU_ROUTED)/5_1_grt.odb
smmu-route: $(SMMU_ROUTED)/5_route.odb
smmu-final: $(SMMU_FINAL_FILES)

# timing of the routed top at both corners on extracted wires
smmu-route-report: $(SMMU_FINAL)/smmu.odb
	SMMU_DB=$< SMMU_REPORT=$(SMMU_WORK)/route_timing.txt SMMU_SDC=$(SMMU_SDC) \
	  SMMU_SLOW_LIBS="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(SMMU_TU_VIEWS)/smmu_tu_slow.lib" \
	  SMMU_FAST_LIBS="$(CELL_FAST_LIB) $(SRAM_FAST_LIBS) $(SMMU_TU_VIEWS)/smmu_tu_fast.lib" \
	  SMMU_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(PNR_CMD) $(abspath $(SMMU_FLOW)/routed_report.tcl)
	sed -n '/^Startpoint/q;p' $(SMMU_WORK)/route_timing.txt

smmu-routed-picture: $(SMMU_FINAL)/smmu.def
	mkdir -p $(SMMU_RUNS)
	SMMU_LEFS="$(SMMU_LEFS)" SMMU_DEF=$< SMMU_PNG=$(SMMU_WORK)/routed.png \
	  $(VIEW_CMD) -threads $(THREADS) $(abspath $(SMMU_FLOW)/picture.tcl)
	convert $(SMMU_WORK)/routed.png -colors 64 PNG8:$(SMMU_RUNS)/routed.png
	convert $(SMMU_WORK)/routed.png -resize 600x -colors 64 PNG8:$(SMMU_RUNS)/routed_small.png

smmu-clean:
	rm -rf $(SMMU_WORK)/results $(SMMU_WORK)/logs $(SMMU_WORK)/reports $(SMMU_WORK)/objects \
	  $(SMMU_WORK)/def $(SMMU_WORK)/*.stamp $(SMMU_FINAL)

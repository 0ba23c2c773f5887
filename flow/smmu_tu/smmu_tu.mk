TU_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(TU_FLOW_DIR)/../..)

include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/flow/common/kit.mk

TU_WORK ?= $(PROJECT_ROOT)/build/smmu_tu
TU_NETLIST ?= $(PROJECT_ROOT)/build/synth/smmu_tu/smmu_tu.v
TU_SDC ?= $(PROJECT_ROOT)/constraints/smmu_tu_func.sdc
TU_RESULTS = $(TU_WORK)/results/ihp-sg13g2/smmu_tu/base
TU_REPORTS = $(TU_WORK)/reports/ihp-sg13g2/smmu_tu/base
TU_LOGS = $(TU_WORK)/logs/ihp-sg13g2/smmu_tu/base
TU_RUNS ?= $(PROJECT_ROOT)/runs/smmu_tu
TU_DIGESTS = $(TU_WORK)/digests

# The flow's make would run synthesis again on every call, so each stage is
# started by its own target below, which restarts from the first stage whose
# database or scripts changed.
TU_ORFS = env -u MAKEFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TU_FLOW_DIR)/config.mk) WORK_HOME=$(TU_WORK) \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
	TU_NETLIST=$(TU_NETLIST) SDC_FILE=$(TU_SDC) DONT_USE_CELLS="$(KIT_DONT_USE)"
TU_COMMON = $(PROJECT_ROOT)/flow/common

# the router, the flow's scripts and the kit, for every stage of the flow
TU_ROUTER = $(TU_DIGESTS)/router.sha256
$(TU_ROUTER): DIGEST_FILES = $(TECH_LEF) $(CELL_LEF) $(CELL_SLOW_LIB) $(CELL_FAST_LIB) \
	$(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
$(TU_ROUTER): DIGEST_SETTINGS = $(PNR_VERSION) $(FLOW_VERSION) $(KIT_DONT_USE)

.PHONY: smmu_tu-floorplan smmu_tu-global-place smmu_tu-place smmu_tu-report smmu_tu-picture \
	smmu_tu-check smmu_tu-equiv smmu_tu-early smmu_tu-clean \
	smmu_tu-views smmu_tu-floorplan-check smmu_tu-cts smmu_tu-global-route smmu_tu-route \
	smmu_tu-final smmu_tu-route-report smmu_tu-routed-picture

$(TU_DIGESTS)/import.sha256: DIGEST_FILES = $(TU_SDC) $(SDC_HELPER)

$(TU_RESULTS)/1_2_yosys.v: $(TU_NETLIST) $(TU_DIGESTS)/import.sha256
	mkdir -p $(TU_RESULTS)
	cp $(TU_NETLIST) $@
	cp $(TU_SDC) $(TU_RESULTS)/1_2_yosys.sdc

$(TU_RESULTS)/1_synth.odb: $(TU_RESULTS)/1_2_yosys.v $(TU_ROUTER)
	$(TU_ORFS) do-1_synth

$(TU_DIGESTS)/floorplan.sha256: DIGEST_FILES = $(TU_FLOW_DIR)/config.mk $(TU_FLOW_DIR)/outline.tcl \
	$(TU_FLOW_DIR)/pdn.tcl $(TU_FLOW_DIR)/fastroute.tcl $(TU_COMMON)/tracks.tcl $(TU_COMMON)/scan_swap.tcl \
	$(TU_COMMON)/scan_cells.tcl

$(TU_RESULTS)/2_floorplan.odb: $(TU_RESULTS)/1_synth.odb $(TU_DIGESTS)/floorplan.sha256 $(TU_ROUTER)
	$(TU_ORFS) do-floorplan

$(TU_DIGESTS)/scan_stitch.sha256: DIGEST_FILES = $(TU_COMMON)/scan_stitch.tcl $(TU_COMMON)/scan_cells.tcl

$(TU_RESULTS)/3_1_place_gp_skip_io.odb: $(TU_RESULTS)/2_floorplan.odb $(TU_DIGESTS)/scan_stitch.sha256 $(TU_ROUTER)
	$(TU_ORFS) do-3_1_place_gp_skip_io

$(TU_DIGESTS)/pins.sha256: DIGEST_FILES = $(TU_FLOW_DIR)/pins.tcl

$(TU_RESULTS)/3_2_place_iop.odb: $(TU_RESULTS)/3_1_place_gp_skip_io.odb $(TU_DIGESTS)/pins.sha256 $(TU_ROUTER)
	$(TU_ORFS) do-3_2_place_iop

$(TU_DIGESTS)/spares.sha256: DIGEST_FILES = $(TU_FLOW_DIR)/config.mk $(TU_COMMON)/spares.tcl

$(TU_RESULTS)/3_3_place_gp.odb: $(TU_RESULTS)/3_2_place_iop.odb $(TU_DIGESTS)/spares.sha256 $(TU_ROUTER)
	$(TU_ORFS) do-3_3_place_gp

$(TU_DIGESTS)/resize.sha256: DIGEST_FILES = $(TU_FLOW_DIR)/config.mk $(TU_FLOW_DIR)/fanout_trees.tcl $(TU_FLOW_DIR)/trees.tcl \
	$(TU_FLOW_DIR)/scan_enable_tree.tcl $(TU_FLOW_DIR)/fanout_release.tcl

$(TU_RESULTS)/3_4_place_resized.odb: $(TU_RESULTS)/3_3_place_gp.odb $(TU_DIGESTS)/resize.sha256 $(TU_ROUTER)
	$(TU_ORFS) do-3_4_place_resized

$(TU_RESULTS)/3_place.odb: $(TU_RESULTS)/3_4_place_resized.odb $(TU_ROUTER)
	$(TU_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

# setup repair on the placed netlist, then legal placement again
$(TU_RESULTS)/3_6_place_repair_timing.odb: $(TU_RESULTS)/3_place.odb $(TU_ROUTER)
	$(TU_ORFS) do-3_6_place_repair_timing

smmu_tu-floorplan: $(TU_RESULTS)/2_floorplan.odb
smmu_tu-global-place: $(TU_RESULTS)/3_3_place_gp.odb
smmu_tu-place: $(TU_RESULTS)/3_6_place_repair_timing.odb

# Clock tree, routing and fill run as a flow variant of their own. Its tree
# step reads 3_place.odb, so the repaired placement is copied in under that
# name and the placed databases stay as they are.
TU_ROUTE_VARIANT = route
TU_ROUTED = $(TU_WORK)/results/ihp-sg13g2/smmu_tu/$(TU_ROUTE_VARIANT)
TU_ROUTE_ORFS = $(TU_ORFS) FLOW_VARIANT=$(TU_ROUTE_VARIANT)
TU_FINAL = $(TU_WORK)/final

$(TU_ROUTED)/3_place.odb: $(TU_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p $(TU_ROUTED)
	cp $(TU_RESULTS)/3_place.sdc $(TU_ROUTED)/3_place.sdc
	cp $< $@

$(TU_DIGESTS)/cts.sha256: DIGEST_FILES = $(TU_FLOW_DIR)/config.mk $(TU_FLOW_DIR)/post_cts.tcl \
	$(TU_FLOW_DIR)/scan_enable_gates.tcl $(TU_FLOW_DIR)/trees.tcl \
	$(TU_FLOW_DIR)/port_buffers.tcl $(TU_SDC) $(SDC_HELPER)

$(TU_ROUTED)/4_cts.odb: $(TU_ROUTED)/3_place.odb $(TU_DIGESTS)/cts.sha256 $(TU_ROUTER)
	$(TU_ROUTE_ORFS) do-4_1_cts do-4_cts

$(TU_DIGESTS)/global_route.sha256: DIGEST_FILES = $(TU_FLOW_DIR)/config.mk $(TU_FLOW_DIR)/pre_global_route.tcl \
	$(TU_FLOW_DIR)/post_global_route.tcl $(TU_FLOW_DIR)/port_buffers.tcl $(PROJECT_ROOT)/flow/common/merge_ties.tcl

$(TU_ROUTED)/5_1_grt.odb: $(TU_ROUTED)/4_cts.odb $(TU_DIGESTS)/global_route.sha256 $(TU_ROUTER)
	$(TU_ROUTE_ORFS) do-5_1_grt

$(TU_ROUTED)/5_route.odb: $(TU_ROUTED)/5_1_grt.odb $(TU_ROUTER)
	$(TU_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# setup and hold repaired on extracted wires, by an ECO on the routed design
# in the kit-update's routing session
TU_ROUTED_ECO = $(TU_WORK)/routed_eco
$(TU_DIGESTS)/routed_eco.sha256: DIGEST_FILES = $(TU_FLOW_DIR)/config.mk $(TU_FLOW_DIR)/routed_eco.tcl \
	$(PROJECT_ROOT)/eco/session.tcl $(PROJECT_ROOT)/flow/common/cut_resistance.tcl \
	$(PROJECT_ROOT)/constraints/smmu_tu_func.sdc $(PROJECT_ROOT)/constraints/smmu_tu_shift.sdc $(SDC_HELPER)
$(TU_DIGESTS)/routed_eco.sha256: DIGEST_SETTINGS = $(ECO_ROUTE_TIME_LIMIT) $(PNR_ROUTE_TIME_OPTION)

$(TU_ROUTED)/6_1_fill.odb: $(TU_ROUTED)/5_route.odb $(TU_DIGESTS)/routed_eco.sha256 $(TU_ROUTER)
	cp $(TU_ROUTED)/5_route.sdc $(TU_ROUTED)/6_1_fill.sdc
	$(TU_ROUTE_ORFS) run RUN_SCRIPT=$(abspath $(TU_FLOW_DIR)/routed_eco.tcl) RUN_LOG_NAME_STEM=6_1_eco \
	  ECO_START_DB=$< ECO_OUT=$(TU_ROUTED_ECO) ECO_SESSION=$(PROJECT_ROOT)/eco/session.tcl \
	  ECO_ADJUST_PREFIX=TU ECO_RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_CUT_LEF=$(TECH_LEF) \
	  $(call eco_scenes,smmu_tu,$(CELL_SLOW_LIB),$(CELL_FAST_LIB),,slow fast)

$(TU_ROUTED)/6_final.odb: $(TU_ROUTED)/6_1_fill.odb $(TU_ROUTER)
	$(TU_ROUTE_ORFS) do-6_final.sdc do-6_report

$(TU_ROUTED)/6_final.gds: $(TU_ROUTED)/6_final.odb $(TU_ROUTER)
	$(TU_ROUTE_ORFS) do-gds

# the routed partition under the names that the sign-off configuration reads
TU_FINAL_FILES = $(foreach kind,odb def v sdc gds,$(TU_FINAL)/smmu_tu.$(kind))

$(filter-out %.gds,$(TU_FINAL_FILES)) &: $(TU_ROUTED)/6_final.odb
	mkdir -p $(TU_FINAL)
	for kind in odb def v sdc; do cp $(TU_ROUTED)/6_final.$$kind $(TU_FINAL)/smmu_tu.$$kind || exit 1; done

# The GDS is written with zero dates, so that a rebuild gives the same file.
$(TU_DIGESTS)/final_gds.sha256: DIGEST_FILES = $(PROJECT_ROOT)/flow/common/gds_dates.py

$(TU_FINAL)/smmu_tu.gds: $(TU_ROUTED)/6_final.gds $(TU_DIGESTS)/final_gds.sha256
	mkdir -p $(TU_FINAL)
	python3 -B $(PROJECT_ROOT)/flow/common/gds_dates.py $< $@

smmu_tu-cts: $(TU_ROUTED)/4_cts.odb
smmu_tu-global-route: $(TU_ROUTED)/5_1_grt.odb
smmu_tu-route: $(TU_ROUTED)/5_route.odb
smmu_tu-final: $(TU_FINAL_FILES)

# timing of the routed partition at both corners on extracted wires
smmu_tu-route-report: $(TU_FINAL)/smmu_tu.odb
	TU_DB=$< TU_REPORT=$(TU_WORK)/route_timing.txt LIB_FILES="$(CELL_SLOW_LIB)" TU_FAST_LIB=$(CELL_FAST_LIB) \
	  SDC_FILE=$(TU_SDC) TU_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(PNR_CMD) $(TU_FLOW_DIR)/routed_report.tcl

smmu_tu-routed-picture: $(TU_FINAL)/smmu_tu.def
	mkdir -p $(TU_RUNS)
	TU_DEF=$< TU_PICTURE=$(TU_WORK)/routed.png TU_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  $(VIEW_CMD) -threads $(THREADS) $(TU_FLOW_DIR)/picture.tcl
	convert $(TU_WORK)/routed.png -colors 64 PNG8:$(TU_RUNS)/routed.png

# DEF and netlist of a stage, for the picture, the sign-off command and the equivalence check
$(TU_DIGESTS)/write_def.sha256: DIGEST_FILES = $(TU_FLOW_DIR)/write_def.tcl

$(TU_WORK)/def/%.def $(TU_WORK)/def/%.v: $(TU_RESULTS)/%.odb $(TU_DIGESTS)/write_def.sha256 $(TU_ROUTER)
	mkdir -p $(TU_WORK)/def
	TU_DB=$< TU_DEF=$(TU_WORK)/def/$*.def TU_VERILOG=$(TU_WORK)/def/$*.v \
	  $(PNR_CMD) $(TU_FLOW_DIR)/write_def.tcl

# worst paths at the slow corner and the placed figures, into the build folder
smmu_tu-report: $(TU_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p $(TU_RUNS)
	TU_DB=$< TU_REPORT=$(TU_WORK)/place_timing.txt LIB_FILES="$(CELL_SLOW_LIB)" TU_FAST_LIB=$(CELL_FAST_LIB) \
	  SDC_FILE=$(TU_SDC) MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal4 \
	  $(PNR_CMD) $(TU_FLOW_DIR)/report.tcl

smmu_tu-picture: $(TU_WORK)/def/3_6_place_repair_timing.def
	mkdir -p $(TU_RUNS)
	TU_DEF=$< TU_PICTURE=$(TU_WORK)/placed.png TU_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	  $(VIEW_CMD) -threads $(THREADS) $(TU_FLOW_DIR)/picture.tcl
	convert $(TU_WORK)/placed.png -colors 64 PNG8:$(TU_RUNS)/placed.png

# Abstract and timing views for the top, from the routed partition. Each
# corner is written in a session of its own, since with several loaded every
# view takes the slow corner's clock-to-output. The wires come from the same
# extraction as the checks and the hand-off parasitics, with the kit's cut
# resistances.
TU_VIEWS ?= $(TU_WORK)/views
TU_VIEW_DB ?= $(TU_FINAL)/smmu_tu.odb
TU_VIEW_CORNERS ?= slow:$(CELL_SLOW_LIB) fast:$(CELL_FAST_LIB) typ:$(CELL_TYP_LIB)
TU_VIEW_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
TU_VIEW_TECH_LEF ?= $(TECH_LEF)
TU_VIEW_NAMES = $(foreach corner,$(TU_VIEW_CORNERS),$(firstword $(subst :, ,$(corner))))
TU_VIEW_FILES = $(TU_VIEWS)/smmu_tu.lef $(foreach name,$(TU_VIEW_NAMES),$(TU_VIEWS)/smmu_tu_$(name).lib)

# The stamp lies with the views, since the ECO writes its own from other
# libraries and wires.
$(TU_VIEWS)/digests/views.sha256: DIGEST_FILES = $(TU_SDC) $(SDC_HELPER) $(TU_FLOW_DIR)/views.tcl \
	$(PROJECT_ROOT)/flow/check/extract.tcl $(PROJECT_ROOT)/flow/common/cut_resistance.tcl $(TU_VIEW_RCX_RULES) $(TU_VIEW_TECH_LEF) \
	$(foreach corner,$(TU_VIEW_CORNERS),$(lastword $(subst :, ,$(corner))))
$(TU_VIEWS)/digests/views.sha256: DIGEST_SETTINGS = $(TU_VIEW_CORNERS)

$(TU_VIEWS)/views.stamp: $(TU_VIEW_DB) $(TU_VIEWS)/digests/views.sha256 $(TU_ROUTER)
	mkdir -p $(TU_VIEWS)
	CHECK_DB=$(TU_VIEW_DB) CHECK_LEVEL=smmu_tu CHECK_NETLIST=$(TU_VIEWS)/smmu_tu.v CHECK_SPEF_DIR=$(TU_VIEWS) \
	  CHECK_CORNERS="$(TU_VIEW_NAMES)" $(foreach name,$(TU_VIEW_NAMES),CHECK_RCX_RULES_$(name)=$(TU_VIEW_RCX_RULES)) \
	  CHECK_TECH_LEF=$(TU_VIEW_TECH_LEF) $(PNR_CMD) $(PROJECT_ROOT)/flow/check/extract.tcl > $(TU_VIEWS)/extract.log 2>&1 \
	  || { tail -20 $(TU_VIEWS)/extract.log; exit 1; }
	lef=$(TU_VIEWS)/smmu_tu.lef; \
	for corner in $(TU_VIEW_CORNERS); do \
	  name=$${corner%%:*}; \
	  env TIMING_VIEW=1 TU_DB=$(TU_VIEW_DB) SDC_FILE=$(TU_SDC) TU_VIEW_CORNER=$$name TU_VIEW_LIB=$${corner#*:} \
	    TU_VIEW_SPEF=$(TU_VIEWS)/smmu_tu_$$name.spef \
	    TU_VIEW_OUT=$(TU_VIEWS)/smmu_tu_$$name.lib $${lef:+TU_VIEW_LEF=$$lef} \
	    $(PNR_CMD) $(TU_FLOW_DIR)/views.tcl > $(TU_VIEWS)/$$name.log 2>&1 || { tail -20 $(TU_VIEWS)/$$name.log; exit 1; }; \
	  grep '^views:' $(TU_VIEWS)/$$name.log; \
	  lef=; \
	done
	touch $@

smmu_tu-views: $(TU_VIEWS)/views.stamp

# the placed partition against the floorplan and scan targets
TU_PLACED_STAGE ?= 3_6_place_repair_timing

smmu_tu-floorplan-check: $(TU_WORK)/def/$(TU_PLACED_STAGE).def
	python3 $(PROJECT_ROOT)/flow/check/floorplan_check.py --level smmu_tu \
	  --def $< --config $(abspath $(TU_FLOW_DIR)/config.mk) --lef $(TECH_LEF) $(CELL_LEF)

# the checks that CI holds the globally placed partition to
TU_MODE_SDCS ?= $(PROJECT_ROOT)/constraints/smmu_tu_func.sdc $(PROJECT_ROOT)/constraints/smmu_tu_shift.sdc

smmu_tu-check: $(TU_RESULTS)/3_3_place_gp.odb
	for sdc in $(TU_MODE_SDCS); do \
	  TU_DB=$< LIB_FILES="$(CELL_SLOW_LIB)" SDC_FILE=$$sdc $(PNR_CMD) $(TU_FLOW_DIR)/check.tcl || exit 1; \
	done

TU_EQUIV_STAGE ?= 3_3_place_gp

smmu_tu-equiv: $(TU_WORK)/def/$(TU_EQUIV_STAGE).v
	$(call equivalence,$(TU_WORK)/equiv,smmu_tu,$<,$(TU_SOURCES),$(CELL_SLOW_LIB),clk,,$(dir $(TU_NETLIST))stages)

smmu_tu-clean:
	rm -rf $(TU_WORK)/results $(TU_WORK)/logs $(TU_WORK)/reports $(TU_WORK)/objects $(TU_WORK)/def $(TU_FINAL)

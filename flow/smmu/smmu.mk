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

# The flow's make keeps each stage's database and goes on from the first stage
# whose inputs changed. The imported netlist is held back from that, so that it
# is taken again only when the netlist, the constraints or the partition change.
# SMMU_SETTINGS passes trial settings, such as "PLACE_DENSITY=0.5", best with a
# SMMU_WORK of their own.
SMMU_ORFS = env -u MAKEFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(SMMU_FLOW)/config.mk) WORK_HOME=$(SMMU_WORK) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS="$(KIT_DONT_USE)" \
	SMMU_NETLIST=$(SMMU_NETLIST) SDC_FILE=$(SMMU_SDC) SMMU_TU_VIEWS=$(SMMU_TU_VIEWS) \
	-o $(SMMU_RESULTS)/1_2_yosys.v -o $(SMMU_RESULTS)/1_2_yosys.sdc $(SMMU_SETTINGS)

.PHONY: smmu-floorplan smmu-place smmu-outline smmu-report smmu-def smmu-pictures smmu-check smmu-clean

$(SMMU_WORK)/import.stamp: $(SMMU_NETLIST) $(SMMU_SDC) $(SMMU_TU_VIEWS)/views.stamp
	mkdir -p $(SMMU_RESULTS)
	cp $(SMMU_NETLIST) $(SMMU_RESULTS)/1_2_yosys.v
	cp $(SMMU_SDC) $(SMMU_RESULTS)/1_2_yosys.sdc
	rm -f $(SMMU_RESULTS)/1_synth.odb $(SMMU_RESULTS)/1_synth.sdc
	touch $@

# hooks that the flow does not count among a stage's inputs
$(SMMU_WORK)/floorplan.stamp: $(SMMU_WORK)/import.stamp $(SMMU_FLOW)/config.mk $(SMMU_FLOW)/outline.tcl \
		$(SMMU_FLOW)/tracks.tcl $(SMMU_FLOW)/fastroute.tcl $(SMMU_FLOW)/macros.tcl $(SMMU_FLOW)/macro_rows.tcl \
		$(PROJECT_ROOT)/flow/common/scan_swap.tcl
	rm -f $(SMMU_RESULTS)/2_1_floorplan.odb
	touch $@

$(SMMU_WORK)/place.stamp: $(SMMU_WORK)/floorplan.stamp $(PROJECT_ROOT)/flow/common/scan_stitch.tcl $(SMMU_FLOW)/pins.tcl
	rm -f $(SMMU_RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

smmu-floorplan: $(SMMU_WORK)/floorplan.stamp
	$(SMMU_ORFS) floorplan

smmu-place: smmu-floorplan $(SMMU_WORK)/place.stamp
	$(SMMU_ORFS) place
	$(SMMU_ORFS) run RUN_SCRIPT=$(abspath $(SMMU_FLOW)/repair.tcl) SMMU_REPAIR_STAGE=$(SMMU_CHECK_STAGE) \
	  RUN_LOG_NAME_STEM=3_6_place_repair_setup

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

smmu-clean:
	rm -rf $(SMMU_WORK)/results $(SMMU_WORK)/logs $(SMMU_WORK)/reports $(SMMU_WORK)/objects \
	  $(SMMU_WORK)/def $(SMMU_WORK)/*.stamp

ECO_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_WORK ?= $(BUILD)/eco_trial

# kit update, derived from the installed kit
ECO_KIT = $(ECO_WORK)/kit
ECO_CAP_LAYERS = Metal2 Metal3 Metal4 Metal5
ECO_CAP_SCALE = 1.10
ECO_KIT_FILES = $(foreach file,banned.txt standins.tcl sg13g2_tech.lef setRC.tcl rcx_patterns.rules,$(ECO_KIT)/$(file))

$(ECO_KIT_FILES) &: $(ECO_DIR)/kit_update.py $(ROOT)/flow/common/kit.mk
	python3 $(ECO_DIR)/kit_update.py $(foreach lib,$(CELL_SLOW_LIB) $(CELL_FAST_LIB) $(CELL_TYP_LIB),--lib $(lib)) \
	  --dont-use $(KIT_DONT_USE) --tech-lef $(TECH_LEF) --rc-script $(PLATFORM_DIR)/setRC.tcl \
	  --rules $(PLATFORM_DIR)/rcx_patterns.rules --layers $(ECO_CAP_LAYERS) --scale $(ECO_CAP_SCALE) \
	  --out $(ECO_KIT)

.PHONY: eco-kit smmu_tu-eco-trial smmu-eco-trial smmu_tu-eco-counts smmu-eco-counts smmu_tu-eco-shift smmu-eco-shift
eco-kit: $(ECO_KIT_FILES)

# The ECO runs in a flow variant of its own, on a copy of the level's frozen
# routed database, and its result enters the flow as the filled database, from
# which the flow's last steps write the final views and the GDS.
ECO_VARIANT = eco
ECO_ROUNDS = 3
ECO_ANTENNA_MARGIN = 30
# The sign-off reads setup at the slow corner on its own extraction, which
# gave 0.19 ns less slack than the ECO's extraction on the frozen partition
# and 0.31 ns less on the frozen top, so repair keeps that much in hand. Hold
# repair gets no margin of its own, because the levels' margins would pad
# every end that meets hold narrowly and count each buffer as a change.
ECO_TU_SETUP_MARGIN = 0.2
ECO_TOP_SETUP_MARGIN = 0.32
ECO_HOLD_MARGIN = 0
ECO_CHANGE_LIMIT_PCT = 5
ECO_STANDIN_REACH_UM = 20
ECO_IGNORED_CELLS = sg13g2_fill_* sg13g2_decap_*
ECO_ARGS = ECO_KIT=$(ECO_KIT) ECO_ROUNDS=$(ECO_ROUNDS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN) RUN_SCRIPT=$(abspath $(ECO_DIR)/eco.tcl) RUN_LOG_NAME_STEM=eco

# the shift mode, which the ECO does not repair, timed on the updated wires
ECO_SHIFT_ARGS = ECO_KIT=$(ECO_KIT) RUN_SCRIPT=$(abspath $(ECO_DIR)/mode_report.tcl)

# $(call eco_counts,LEVEL,WORK): banned and changed instances against the frozen DEF
define eco_counts
	python3 $(ECO_DIR)/eco_counts.py --level $(1) --frozen $(2)/frozen.def --eco $(2)/eco/$(1).def \
	  --kit $(ECO_KIT) --ignore $(foreach cell,$(ECO_IGNORED_CELLS),'$(cell)') --limit-pct $(ECO_CHANGE_LIMIT_PCT) \
	  --reach-um $(ECO_STANDIN_REACH_UM) --out $(2)/counts.txt
endef

# partition
ECO_TU_START ?= $(BUILD)/smmu_tu/final/smmu_tu
ECO_TU_WORK = $(ECO_WORK)/smmu_tu
ECO_TU_RESULTS = $(ECO_TU_WORK)/results/$(PLATFORM)/smmu_tu/$(ECO_VARIANT)
ECO_TU_ORFS = env -u MAKEFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/smmu_tu/config.mk WORK_HOME=$(ECO_TU_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS="$(KIT_DONT_USE)" \
	SDC_FILE=$(ROOT)/constraints/smmu_tu_func.sdc

$(ECO_TU_WORK)/frozen.odb: $(ECO_TU_START).odb $(ECO_TU_START).def $(ECO_TU_START).sdc
	mkdir -p $(ECO_TU_RESULTS)
	cp $(ECO_TU_START).def $(ECO_TU_WORK)/frozen.def
	cp $(ECO_TU_START).sdc $(ECO_TU_RESULTS)/6_1_fill.sdc
	cp $(ECO_TU_START).odb $@

$(ECO_TU_RESULTS)/6_1_fill.odb: $(ECO_TU_WORK)/frozen.odb $(ECO_KIT_FILES) $(ECO_DIR)/eco.tcl
	$(ECO_TU_ORFS) run $(ECO_ARGS) ECO_START_DB=$< ECO_OUT=$(ECO_TU_WORK)/eco \
	  ECO_SDC=$(ROOT)/constraints/smmu_tu_func.sdc ECO_ADJUST_PREFIX=TU ECO_SETUP_MARGIN=$(ECO_TU_SETUP_MARGIN)

$(ECO_TU_RESULTS)/6_final.gds: $(ECO_TU_RESULTS)/6_1_fill.odb
	$(ECO_TU_ORFS) do-6_report do-gds

smmu_tu-eco-counts: $(ECO_TU_RESULTS)/6_1_fill.odb
	$(call eco_counts,smmu_tu,$(ECO_TU_WORK))

smmu_tu-eco-shift: $(ECO_TU_RESULTS)/6_1_fill.odb
	$(ECO_TU_ORFS) run $(ECO_SHIFT_ARGS) RUN_LOG_NAME_STEM=shift_frozen ECO_REPORT_DB=$(ECO_TU_WORK)/frozen.odb \
	  ECO_REPORT_SDC=$(ROOT)/constraints/smmu_tu_shift.sdc ECO_REPORT=$(ECO_TU_WORK)/shift_frozen.txt
	$(ECO_TU_ORFS) run $(ECO_SHIFT_ARGS) RUN_LOG_NAME_STEM=shift_eco ECO_REPORT_DB=$< \
	  ECO_REPORT_SDC=$(ROOT)/constraints/smmu_tu_shift.sdc ECO_REPORT=$(ECO_TU_WORK)/shift_eco.txt

smmu_tu-eco-trial: smmu_tu-eco-counts smmu_tu-eco-shift $(ECO_TU_RESULTS)/6_final.gds

# top, with the frozen partition's views and the partition's GDS after its own ECO
ECO_TOP_START ?= $(BUILD)/smmu/final/smmu
ECO_TOP_WORK = $(ECO_WORK)/smmu
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/$(PLATFORM)/smmu/$(ECO_VARIANT)
ECO_TOP_ORFS = env -u MAKEFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/smmu/config.mk WORK_HOME=$(ECO_TOP_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS="$(KIT_DONT_USE)" \
	SDC_FILE=$(ROOT)/constraints/smmu_func.sdc SMMU_TU_VIEWS=$(BUILD)/smmu_tu/views \
	SMMU_TU_GDS=$(ECO_TU_RESULTS)/6_final.gds

$(ECO_TOP_WORK)/frozen.odb: $(ECO_TOP_START).odb $(ECO_TOP_START).def $(ECO_TOP_START).sdc
	mkdir -p $(ECO_TOP_RESULTS)
	cp $(ECO_TOP_START).def $(ECO_TOP_WORK)/frozen.def
	cp $(ECO_TOP_START).sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	cp $(ECO_TOP_START).odb $@

$(ECO_TOP_RESULTS)/6_1_fill.odb: $(ECO_TOP_WORK)/frozen.odb $(ECO_KIT_FILES) $(ECO_DIR)/eco.tcl
	$(ECO_TOP_ORFS) run $(ECO_ARGS) ECO_START_DB=$< ECO_OUT=$(ECO_TOP_WORK)/eco \
	  ECO_SDC=$(ROOT)/constraints/smmu_func.sdc ECO_ADJUST_PREFIX=SMMU ECO_SETUP_MARGIN=$(ECO_TOP_SETUP_MARGIN)

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_TOP_RESULTS)/6_1_fill.odb $(ECO_TU_RESULTS)/6_final.gds
	$(ECO_TOP_ORFS) do-6_report do-gds

smmu-eco-counts: $(ECO_TOP_RESULTS)/6_1_fill.odb
	$(call eco_counts,smmu,$(ECO_TOP_WORK))

smmu-eco-shift: $(ECO_TOP_RESULTS)/6_1_fill.odb
	$(ECO_TOP_ORFS) run $(ECO_SHIFT_ARGS) RUN_LOG_NAME_STEM=shift_frozen ECO_REPORT_DB=$(ECO_TOP_WORK)/frozen.odb \
	  ECO_REPORT_SDC=$(ROOT)/constraints/smmu_shift.sdc ECO_REPORT=$(ECO_TOP_WORK)/shift_frozen.txt
	$(ECO_TOP_ORFS) run $(ECO_SHIFT_ARGS) RUN_LOG_NAME_STEM=shift_eco ECO_REPORT_DB=$< \
	  ECO_REPORT_SDC=$(ROOT)/constraints/smmu_shift.sdc ECO_REPORT=$(ECO_TOP_WORK)/shift_eco.txt

smmu-eco-trial: smmu-eco-counts smmu-eco-shift $(ECO_TOP_RESULTS)/6_final.gds

ECO_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_WORK ?= $(BUILD)/eco
ECO_DIGESTS = $(ECO_WORK)/digests

.PHONY: eco eco-kit eco-reports eco-counts eco-checks smmu_tu-eco smmu-eco

# kit update, derived from the installed kit
ECO_KIT = $(ECO_WORK)/kit
ECO_CAP_LAYERS = Metal2 Metal3 Metal4 Metal5
ECO_CAP_SCALE = 1.10
ECO_LIB_slow = $(ECO_KIT)/$(notdir $(CELL_SLOW_LIB))
ECO_LIB_fast = $(ECO_KIT)/$(notdir $(CELL_FAST_LIB))
ECO_LIB_typ = $(ECO_KIT)/$(notdir $(CELL_TYP_LIB))
ECO_TECH_LEF = $(ECO_KIT)/sg13g2_tech.lef
ECO_RC_SCRIPT = $(ECO_KIT)/setRC.tcl
ECO_RCX_RULES = $(ECO_KIT)/rcx_patterns.rules
ECO_KIT_FILES = $(ECO_KIT)/banned.txt $(ECO_KIT)/standins.tcl $(ECO_TECH_LEF) $(ECO_RC_SCRIPT) $(ECO_RCX_RULES) \
	$(ECO_LIB_slow) $(ECO_LIB_fast) $(ECO_LIB_typ)

$(ECO_DIGESTS)/kit.sha256: DIGEST_FILES = $(ECO_DIR)/kit_update.py $(CELL_SLOW_LIB) $(CELL_FAST_LIB) $(CELL_TYP_LIB) \
	$(TECH_LEF) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
$(ECO_DIGESTS)/kit.sha256: DIGEST_SETTINGS = $(KIT_DONT_USE) $(ECO_CAP_LAYERS) $(ECO_CAP_SCALE)

$(ECO_KIT_FILES) &: $(ECO_DIGESTS)/kit.sha256
	mkdir -p $(ECO_KIT)
	python3 $(ECO_DIR)/kit_update.py $(foreach lib,$(CELL_SLOW_LIB) $(CELL_FAST_LIB) $(CELL_TYP_LIB),--lib $(lib)) \
	  --dont-use $(KIT_DONT_USE) --tech-lef $(TECH_LEF) --rc-script $(PLATFORM_DIR)/setRC.tcl \
	  --rules $(PLATFORM_DIR)/rcx_patterns.rules --layers $(ECO_CAP_LAYERS) --scale $(ECO_CAP_SCALE) \
	  --out $(ECO_KIT) > $(ECO_KIT)/derive.log 2>&1 || { cat $(ECO_KIT)/derive.log; exit 1; }
	cat $(ECO_KIT)/derive.log

# The derived libraries as the timer reads them, each against the kit's own.
ECO_KIT_CORNERS = ECO_CORNERS="slow fast typ"
$(ECO_DIGESTS)/kit_check.sha256: DIGEST_FILES = $(ECO_DIR)/lib_cells.tcl $(ECO_DIR)/kit_check.py \
	$(CELL_SLOW_LIB) $(CELL_FAST_LIB) $(CELL_TYP_LIB)
$(ECO_DIGESTS)/kit_check.sha256: DIGEST_SETTINGS = $(PNR_VERSION)

$(ECO_KIT)/checked.txt: $(ECO_KIT_FILES) $(ECO_DIGESTS)/kit_check.sha256
	$(ECO_KIT_CORNERS) ECO_LIB_slow=$(CELL_SLOW_LIB) ECO_LIB_fast=$(CELL_FAST_LIB) ECO_LIB_typ=$(CELL_TYP_LIB) \
	  ECO_CELLS=$(ECO_KIT)/kit_cells.txt $(PNR_CMD) $(ECO_DIR)/lib_cells.tcl > $(ECO_KIT)/kit_cells.log 2>&1 \
	  || { tail -5 $(ECO_KIT)/kit_cells.log; exit 1; }
	$(ECO_KIT_CORNERS) ECO_LIB_slow=$(ECO_LIB_slow) ECO_LIB_fast=$(ECO_LIB_fast) ECO_LIB_typ=$(ECO_LIB_typ) \
	  ECO_CELLS=$(ECO_KIT)/copy_cells.txt $(PNR_CMD) $(ECO_DIR)/lib_cells.tcl > $(ECO_KIT)/copy_cells.log 2>&1 \
	  || { tail -5 $(ECO_KIT)/copy_cells.log; exit 1; }
	python3 $(ECO_DIR)/kit_check.py --banned $(ECO_KIT)/banned.txt --kit-cells $(ECO_KIT)/kit_cells.txt \
	  --copy-cells $(ECO_KIT)/copy_cells.txt > $@.part; status=$$?; cat $@.part; \
	  if [ $$status -eq 0 ]; then mv $@.part $@; else rm -f $@.part; exit 1; fi

eco-kit: $(ECO_KIT)/checked.txt

# Each level's ECO runs in a flow variant of its own, from a copy of the
# level's signed-off layout. The stand-ins go in on the kit's libraries,
# which time the banned cells. Repair and routing follow on the derived
# libraries, and their result enters the flow as the filled database, from
# which the flow's last steps write the final views and merge the GDS.
ECO_VARIANT = eco
ECO_MODES = func shift
ECO_ROUNDS = 3
ECO_ANTENNA_MARGIN = 30
ECO_ROUTE_TIME_LIMIT = 900
# The sign-off times each corner in a session of its own, on its own
# extraction, and places the port budgets on that corner's registers. On the
# frozen partition it read 0.23 ns less setup slack than the ECO's sessions,
# and on the frozen top 0.04 ns less, so repair keeps 0.2 and 0.32 ns in hand.
# Hold repair gets no margin of its own, because the levels' margins would pad
# every end that meets hold narrowly and count each buffer as a change.
ECO_TU_SETUP_MARGIN = 0.2
ECO_TOP_SETUP_MARGIN = 0.32
ECO_HOLD_MARGIN = 0
# Slew is repaired 10% inside the 1.0 ns limit: with no margin, a partition
# net read 0.970 ns on the project's extraction and 0.967 ns at sign-off.
ECO_SLEW_MARGIN = 10
ECO_CHANGE_LIMIT_PCT = 5
ECO_STANDIN_REACH_UM = 20
# a gate on a partition output has a diode within this many microns
ECO_DIODE_REACH = 10
ECO_IGNORED_CELLS = sg13g2_fill_* sg13g2_decap_*

# $(call eco_scenes,LEVEL,SLOW,FAST,TYP,CORNERS): the modes, corners and
# libraries of a timing session
eco_scenes = ECO_KIT=$(ECO_KIT) ECO_MODES="$(ECO_MODES)" ECO_ROUTE_TIME_LIMIT=$(ECO_ROUTE_TIME_LIMIT) \
	$(foreach mode,$(ECO_MODES),ECO_SDC_$(mode)=$(ROOT)/constraints/$(1)_$(mode).sdc) \
	ECO_CORNERS="$(5)" ECO_LIBS_slow="$(2)" ECO_LIBS_fast="$(3)" ECO_LIBS_typ="$(4)"
eco_new_wires = ECO_RC_SCRIPT=$(ECO_RC_SCRIPT) ECO_RCX_RULES=$(ECO_RCX_RULES) ECO_CUT_LEF=$(ECO_TECH_LEF)
eco_kit_wires = ECO_RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	ECO_CUT_LEF=$(TECH_LEF)

# $(call eco_report,NAME,DATABASE,OUT,SETTINGS): slack of every mode and
# corner, and the limits, in OUT/NAME.txt
define eco_report
	mkdir -p $(3)
	ECO_OUT=$(3) ECO_REPORT_NAME=$(1) ECO_REPORT_DB=$(2) $(4) \
	  $(PNR_CMD) $(ECO_DIR)/mode_report.tcl > $(3)/$(1).log 2>&1 || { tail -20 $(3)/$(1).log; rm -f $(3)/$(1).txt; exit 1; }
	grep -E '^(setup|hold)_slack|violations|banned|unlinked' $(3)/$(1).txt | paste -sd' ' | sed 's/^/$(notdir $(3)) $(1): /'
	grep '^ECO TIMING' $(3)/$(1).log || true
endef

# $(call eco_counts,LEVEL,WORK,OPTIONS): banned and changed instances, and the
# outline, pins and blocks, against the frozen DEF
define eco_counts
	python3 $(ECO_DIR)/eco_counts.py --level $(1) --frozen $(2)/start/$(1).def --eco $(2)/final/$(1).def \
	  --kit $(ECO_KIT) --ignore $(foreach cell,$(ECO_IGNORED_CELLS),'$(cell)') --limit-pct $(ECO_CHANGE_LIMIT_PCT) \
	  --reach-um $(ECO_STANDIN_REACH_UM) --out $(2)/counts.txt $(3)
endef

# the router, the flow's scripts and the kit, for every ECO step
ECO_ROUTER = $(ECO_DIGESTS)/router.sha256
$(ECO_ROUTER): DIGEST_FILES = $(TECH_LEF) $(CELL_LEF) $(CELL_SLOW_LIB) $(CELL_FAST_LIB) $(CELL_TYP_LIB) \
	$(SRAM_LEFS) $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS) $(ECO_SRAM_TYP_LIBS) \
	$(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules
$(ECO_ROUTER): DIGEST_SETTINGS = $(PNR_VERSION) $(FLOW_VERSION) $(KIT_DONT_USE)
ECO_SOURCES = $(ECO_KIT)/checked.txt $(ECO_ROUTER)

# scripts and constraints of each level's steps
eco_step_files = $(ECO_DIR)/$(1) $(ECO_DIR)/session.tcl $(ROOT)/flow/common/cut_resistance.tcl \
	$(ROOT)/flow/common/partition_diodes.tcl $(SDC_HELPER) \
	$(foreach mode,$(ECO_MODES),$(ROOT)/constraints/$(2)_$(mode).sdc)
$(ECO_DIGESTS)/smmu_tu_standins.sha256: DIGEST_FILES = $(call eco_step_files,standins.tcl,smmu_tu)
$(ECO_DIGESTS)/smmu_standins.sha256: DIGEST_FILES = $(call eco_step_files,standins.tcl,smmu)
$(ECO_DIGESTS)/smmu_tu_repair.sha256: DIGEST_FILES = $(call eco_step_files,eco.tcl,smmu_tu)
$(ECO_DIGESTS)/smmu_repair.sha256: DIGEST_FILES = $(call eco_step_files,eco.tcl,smmu)
$(ECO_DIGESTS)/smmu_tu_report.sha256: DIGEST_FILES = $(call eco_step_files,mode_report.tcl,smmu_tu)
$(ECO_DIGESTS)/smmu_report.sha256: DIGEST_FILES = $(call eco_step_files,mode_report.tcl,smmu)
ECO_STEP_DIGESTS = $(foreach level,smmu_tu smmu,$(foreach step,standins repair report,$(ECO_DIGESTS)/$(level)_$(step).sha256))
$(ECO_STEP_DIGESTS): DIGEST_SETTINGS = $(ECO_MODES) $(ECO_ROUNDS) $(ECO_ANTENNA_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_TU_SETUP_MARGIN) \
	$(ECO_TOP_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_REPORT_CORNERS) $(ECO_DIODE_REACH) $(ECO_ROUTE_TIME_LIMIT) \
	$(PNR_ROUTE_TIME_OPTION)
ECO_FINAL_LIBS = CELL_SLOW_LIB=$(ECO_LIB_slow) CELL_FAST_LIB=$(ECO_LIB_fast) CELL_TYP_LIB=$(ECO_LIB_typ) \
	RCX_RULES=$(ECO_RCX_RULES) LAYER_PARASITICS_FILE=$(ECO_RC_SCRIPT)

# partition
ECO_TU_FROZEN ?= $(BUILD)/smmu_tu/final/smmu_tu
ECO_TU_WORK = $(ECO_WORK)/smmu_tu
ECO_TU_START = $(ECO_TU_WORK)/start/smmu_tu
ECO_TU_FINAL = $(ECO_TU_WORK)/final
ECO_TU_VIEWS = $(ECO_TU_WORK)/views
ECO_TU_RESULTS = $(ECO_TU_WORK)/results/$(PLATFORM)/smmu_tu/$(ECO_VARIANT)
ECO_TU_ORFS = env -u MAKEFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/smmu_tu/config.mk WORK_HOME=$(ECO_TU_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS="$(KIT_DONT_USE)" \
	SDC_FILE=$(ROOT)/constraints/smmu_tu_func.sdc

$(ECO_TU_START).odb $(ECO_TU_START).def $(ECO_TU_START).sdc &: $(ECO_TU_FROZEN).odb $(ECO_TU_FROZEN).def $(ECO_TU_FROZEN).sdc
	mkdir -p $(dir $(ECO_TU_START))
	for kind in odb def sdc; do cp $(ECO_TU_FROZEN).$$kind $(ECO_TU_START).$$kind || exit 1; done

$(ECO_TU_RESULTS)/eco_1_standins.odb: $(ECO_TU_START).odb $(ECO_SOURCES) $(ECO_DIGESTS)/smmu_tu_standins.sha256
	mkdir -p $(ECO_TU_RESULTS)
	$(ECO_TU_ORFS) run RUN_SCRIPT=$(abspath $(ECO_DIR)/standins.tcl) RUN_LOG_NAME_STEM=eco_1_standins \
	  ECO_START_DB=$< ECO_RESULT_DB=$@ ECO_OUT=$(ECO_TU_WORK)/eco ECO_ADJUST_PREFIX=TU ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN) \
	  $(call eco_scenes,smmu_tu,$(CELL_SLOW_LIB),$(CELL_FAST_LIB),$(CELL_TYP_LIB),slow fast) $(eco_new_wires)

$(ECO_TU_RESULTS)/6_1_fill.odb: $(ECO_TU_RESULTS)/eco_1_standins.odb $(ECO_SOURCES) $(ECO_DIGESTS)/smmu_tu_repair.sha256
	cp $(ECO_TU_START).sdc $(ECO_TU_RESULTS)/6_1_fill.sdc
	$(ECO_TU_ORFS) run RUN_SCRIPT=$(abspath $(ECO_DIR)/eco.tcl) RUN_LOG_NAME_STEM=eco_2_repair \
	  ECO_START_DB=$< ECO_OUT=$(ECO_TU_WORK)/eco ECO_ROUNDS=$(ECO_ROUNDS) ECO_ADJUST_PREFIX=TU \
	  ECO_SETUP_MARGIN=$(ECO_TU_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN) \
	  $(call eco_scenes,smmu_tu,$(ECO_LIB_slow),$(ECO_LIB_fast),$(ECO_LIB_typ),slow fast) $(eco_new_wires)

# the flow's final report on the new wires and derived libraries, and its GDS merge
ECO_TU_FINAL_FILES = $(foreach kind,odb def v sdc gds,$(ECO_TU_FINAL)/smmu_tu.$(kind))

$(filter-out %.gds,$(ECO_TU_FINAL_FILES)) &: $(ECO_TU_RESULTS)/6_1_fill.odb $(ECO_ROUTER)
	$(ECO_TU_ORFS) $(ECO_FINAL_LIBS) do-6_report
	mkdir -p $(ECO_TU_FINAL)
	for kind in odb def v; do cp $(ECO_TU_RESULTS)/6_final.$$kind $(ECO_TU_FINAL)/smmu_tu.$$kind || exit 1; done
	cp $(ECO_TU_RESULTS)/6_1_fill.sdc $(ECO_TU_FINAL)/smmu_tu.sdc

# The GDS is written with zero dates, so that a rebuild gives the same file.
$(ECO_DIGESTS)/final_gds.sha256: DIGEST_FILES = $(ROOT)/flow/common/gds_dates.py

$(ECO_TU_FINAL)/smmu_tu.gds: $(ECO_TU_FINAL)/smmu_tu.odb $(ECO_DIGESTS)/final_gds.sha256 $(ECO_ROUTER)
	$(ECO_TU_ORFS) $(ECO_FINAL_LIBS) do-gds
	python3 -B $(ROOT)/flow/common/gds_dates.py $(ECO_TU_RESULTS)/6_final.gds $@

# The partition's views for the top come from the frozen flow's own rule, on
# the new wires and the derived libraries. The technology LEF is the derived
# one, from which the extraction takes the cut resistances.
ECO_TU_VIEWS_DONE = $(ECO_TU_WORK)/views.done

$(ECO_DIGESTS)/smmu_tu_views.sha256: DIGEST_FILES = $(ROOT)/flow/smmu_tu/views.tcl $(ROOT)/flow/check/extract.tcl $(ROOT)/flow/common/cut_resistance.tcl \
	$(TU_SDC) $(SDC_HELPER)

$(ECO_TU_VIEWS_DONE): $(ECO_TU_FINAL)/smmu_tu.odb $(ECO_KIT)/checked.txt $(ECO_DIGESTS)/smmu_tu_views.sha256 $(ECO_ROUTER)
	env -u MAKEFLAGS $(MAKE) $(DRY_RUN) --no-print-directory -f $(ROOT)/Makefile $(ECO_TU_VIEWS)/views.stamp \
	  TU_VIEWS=$(ECO_TU_VIEWS) TU_VIEW_DB=$(ECO_TU_FINAL)/smmu_tu.odb TU_VIEW_RCX_RULES=$(ECO_RCX_RULES) \
	  TU_VIEW_CORNERS="slow:$(ECO_LIB_slow) fast:$(ECO_LIB_fast) typ:$(ECO_LIB_typ)" \
	  TU_VIEW_TECH_LEF=$(ECO_TECH_LEF) THREADS=$(THREADS)
	touch $@

smmu_tu-eco: $(ECO_TU_FINAL_FILES) $(ECO_TU_VIEWS_DONE)

# top, with the partition's views and GDS after its own ECO
ECO_TOP_FROZEN ?= $(BUILD)/smmu/final/smmu
ECO_TOP_FROZEN_VIEWS ?= $(BUILD)/smmu_tu/views
ECO_TOP_WORK = $(ECO_WORK)/smmu
ECO_TOP_START = $(ECO_TOP_WORK)/start/smmu
ECO_TOP_FINAL = $(ECO_TOP_WORK)/final
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/$(PLATFORM)/smmu/$(ECO_VARIANT)
ECO_TOP_ORFS = env -u MAKEFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/smmu/config.mk WORK_HOME=$(ECO_TOP_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS="$(KIT_DONT_USE)" \
	SDC_FILE=$(ROOT)/constraints/smmu_func.sdc SMMU_TU_VIEWS=$(ECO_TU_VIEWS) \
	SMMU_TU_GDS=$(ECO_TU_FINAL)/smmu_tu.gds SMMU_PARTITION_OUTPUTS=$(ECO_TOP_OUTPUTS)
ECO_TOP_OUTPUTS = $(ECO_TOP_WORK)/partition_outputs.tsv

# the updated partition's outputs whose wire inside climbs above the pin's layer
$(ECO_TOP_OUTPUTS): $(ECO_TU_FINAL)/smmu_tu.def $(ROOT)/flow/common/partition_outputs.py
	mkdir -p $(dir $@)
	python3 -B $(ROOT)/flow/common/partition_outputs.py --def $< --lef $(TECH_LEF) --out $@
ECO_SRAM_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
# $(call eco_top_libs,CELL_SLOW,CELL_FAST,CELL_TYP,VIEWS,CORNERS)
eco_top_libs = $(call eco_scenes,smmu,$(1) $(SRAM_SLOW_LIBS) $(4)/smmu_tu_slow.lib,\
	$(2) $(SRAM_FAST_LIBS) $(4)/smmu_tu_fast.lib,$(3) $(ECO_SRAM_TYP_LIBS) $(4)/smmu_tu_typ.lib,$(5))

$(ECO_TOP_START).odb $(ECO_TOP_START).def $(ECO_TOP_START).sdc &: $(ECO_TOP_FROZEN).odb $(ECO_TOP_FROZEN).def $(ECO_TOP_FROZEN).sdc
	mkdir -p $(dir $(ECO_TOP_START))
	for kind in odb def sdc; do cp $(ECO_TOP_FROZEN).$$kind $(ECO_TOP_START).$$kind || exit 1; done

$(ECO_TOP_RESULTS)/eco_1_standins.odb: $(ECO_TOP_START).odb $(ECO_TU_VIEWS_DONE) $(ECO_SOURCES) \
		$(ECO_DIGESTS)/smmu_standins.sha256
	mkdir -p $(ECO_TOP_RESULTS)
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(abspath $(ECO_DIR)/standins.tcl) RUN_LOG_NAME_STEM=eco_1_standins \
	  ECO_START_DB=$< ECO_RESULT_DB=$@ ECO_OUT=$(ECO_TOP_WORK)/eco ECO_ADJUST_PREFIX=SMMU ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN) \
	  $(call eco_top_libs,$(CELL_SLOW_LIB),$(CELL_FAST_LIB),$(CELL_TYP_LIB),$(ECO_TU_VIEWS),slow fast) $(eco_new_wires)

$(ECO_TOP_RESULTS)/6_1_fill.odb: $(ECO_TOP_RESULTS)/eco_1_standins.odb $(ECO_SOURCES) $(ECO_DIGESTS)/smmu_repair.sha256 \
		$(ECO_TOP_OUTPUTS)
	cp $(ECO_TOP_START).sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	$(ECO_TOP_ORFS) run RUN_SCRIPT=$(abspath $(ECO_DIR)/eco.tcl) RUN_LOG_NAME_STEM=eco_2_repair \
	  ECO_START_DB=$< ECO_OUT=$(ECO_TOP_WORK)/eco ECO_ROUNDS=$(ECO_ROUNDS) ECO_ADJUST_PREFIX=SMMU \
	  ECO_SETUP_MARGIN=$(ECO_TOP_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_ANTENNA_MARGIN=$(ECO_ANTENNA_MARGIN) \
	  ECO_PARTITION_CELL=smmu_tu ECO_DIODE_REACH=$(ECO_DIODE_REACH) \
	  $(call eco_top_libs,$(ECO_LIB_slow),$(ECO_LIB_fast),$(ECO_LIB_typ),$(ECO_TU_VIEWS),slow fast) $(eco_new_wires)

ECO_TOP_FINAL_FILES = $(foreach kind,odb def v sdc gds,$(ECO_TOP_FINAL)/smmu.$(kind))

$(filter-out %.gds,$(ECO_TOP_FINAL_FILES)) &: $(ECO_TOP_RESULTS)/6_1_fill.odb $(ECO_ROUTER)
	$(ECO_TOP_ORFS) $(ECO_FINAL_LIBS) do-6_report
	mkdir -p $(ECO_TOP_FINAL)
	for kind in odb def v; do cp $(ECO_TOP_RESULTS)/6_final.$$kind $(ECO_TOP_FINAL)/smmu.$$kind || exit 1; done
	cp $(ECO_TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_FINAL)/smmu.sdc

# the merge reads the partition's GDS after its own ECO
$(ECO_TOP_FINAL)/smmu.gds: $(ECO_TOP_FINAL)/smmu.odb $(ECO_TU_FINAL)/smmu_tu.gds $(ECO_DIGESTS)/final_gds.sha256 $(ECO_ROUTER)
	$(ECO_TOP_ORFS) $(ECO_FINAL_LIBS) do-gds
	python3 -B $(ROOT)/flow/common/gds_dates.py $(ECO_TOP_RESULTS)/6_final.gds $@

smmu-eco: $(ECO_TOP_FINAL_FILES)

# The ECO's reference netlists: the frozen RTL synthesized again on the
# derived library, since the signed-off netlists hold banned cells, which the
# derived library lacks. Sign-off compares the ECO's layouts with these. The
# rules run the root Makefile's own synthesis rules with the updated kit, and
# are left out of that inner run, whose digests decide what it redoes. Each
# level follows the frozen level's digest, which covers the same sources.
ECO_SYNTH = $(ECO_WORK)/synth
ECO_SYNTH_FILES = $(ECO_SYNTH)/smmu_tu/smmu_tu.v $(ECO_SYNTH)/smmu/smmu.v

ifneq ($(SYNTH_DIR),$(ECO_SYNTH))
$(ECO_SYNTH)/smmu_tu/smmu_tu.v: $(ECO_KIT)/checked.txt $(SYNTH_DIGESTS)/smmu_tu.sha256
$(ECO_SYNTH)/smmu/smmu.v: $(ECO_KIT)/checked.txt $(SYNTH_DIGESTS)/smmu.sha256

$(ECO_SYNTH_FILES):
	env -u MAKEFLAGS $(MAKE) $(DRY_RUN) --no-print-directory -f $(ROOT)/Makefile $@ \
	  SYNTH_DIR=$(ECO_SYNTH) CELL_SLOW_LIB=$(ECO_LIB_slow) THREADS=$(THREADS) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE) $$(cut -d' ' -f1 $(ECO_KIT)/banned.txt | tr '\n' ' ')"
endif

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_FILES)

eco: smmu_tu-eco smmu-eco eco-synth

# Slack of each mode and corner: the frozen layout on the kit's wires and on
# the new ones, and the ECO's result on the new ones with the derived
# libraries. The frozen top is timed with the frozen partition's views.
ECO_REPORTS = $(ECO_WORK)/reports
ECO_REPORT_CORNERS = slow fast typ

$(ECO_REPORTS)/smmu_tu/frozen_kit.txt: $(ECO_TU_START).odb $(ECO_SOURCES) $(ECO_DIGESTS)/smmu_tu_report.sha256
	$(call eco_report,frozen_kit,$<,$(@D),$(call eco_scenes,smmu_tu,$(CELL_SLOW_LIB),$(CELL_FAST_LIB),$(CELL_TYP_LIB),$(ECO_REPORT_CORNERS)) $(eco_kit_wires))

$(ECO_REPORTS)/smmu_tu/frozen_new.txt: $(ECO_TU_START).odb $(ECO_SOURCES) $(ECO_DIGESTS)/smmu_tu_report.sha256
	$(call eco_report,frozen_new,$<,$(@D),$(call eco_scenes,smmu_tu,$(CELL_SLOW_LIB),$(CELL_FAST_LIB),$(CELL_TYP_LIB),$(ECO_REPORT_CORNERS)) $(eco_new_wires))

$(ECO_REPORTS)/smmu_tu/eco_new.txt: $(ECO_TU_FINAL)/smmu_tu.odb $(ECO_SOURCES) $(ECO_DIGESTS)/smmu_tu_report.sha256
	$(call eco_report,eco_new,$<,$(@D),ECO_REPORT_LIMITS=1 $(call eco_scenes,smmu_tu,$(ECO_LIB_slow),$(ECO_LIB_fast),$(ECO_LIB_typ),$(ECO_REPORT_CORNERS)) $(eco_new_wires))

$(ECO_REPORTS)/smmu/frozen_kit.txt: $(ECO_TOP_START).odb $(ECO_SOURCES) $(ECO_DIGESTS)/smmu_report.sha256
	$(call eco_report,frozen_kit,$<,$(@D),$(call eco_top_libs,$(CELL_SLOW_LIB),$(CELL_FAST_LIB),$(CELL_TYP_LIB),$(ECO_TOP_FROZEN_VIEWS),$(ECO_REPORT_CORNERS)) $(eco_kit_wires))

$(ECO_REPORTS)/smmu/frozen_new.txt: $(ECO_TOP_START).odb $(ECO_SOURCES) $(ECO_DIGESTS)/smmu_report.sha256
	$(call eco_report,frozen_new,$<,$(@D),$(call eco_top_libs,$(CELL_SLOW_LIB),$(CELL_FAST_LIB),$(CELL_TYP_LIB),$(ECO_TOP_FROZEN_VIEWS),$(ECO_REPORT_CORNERS)) $(eco_new_wires))

$(ECO_REPORTS)/smmu/eco_new.txt: $(ECO_TOP_FINAL)/smmu.odb $(ECO_SOURCES) $(ECO_DIGESTS)/smmu_report.sha256
	$(call eco_report,eco_new,$<,$(@D),ECO_REPORT_LIMITS=1 $(call eco_top_libs,$(ECO_LIB_slow),$(ECO_LIB_fast),$(ECO_LIB_typ),$(ECO_TU_VIEWS),$(ECO_REPORT_CORNERS)) $(eco_new_wires))

eco-reports: $(foreach level,smmu_tu smmu,$(foreach name,frozen_kit frozen_new eco_new,$(ECO_REPORTS)/$(level)/$(name).txt))

eco-counts: $(ECO_TU_FINAL)/smmu_tu.def $(ECO_TOP_FINAL)/smmu.def
	failed=0; \
	$(call eco_counts,smmu_tu,$(ECO_TU_WORK)) || failed=1; \
	$(call eco_counts,smmu,$(ECO_TOP_WORK),--require-blocks) || failed=1; \
	exit $$failed

# The project's own checks of make signoff, on the ECO's layouts, libraries
# and wires. Utilization is judged on the frozen placement, which the ECO
# keeps, and reported on the final layouts.
ECO_CHECKS = smmu_tu-scan-shift smmu-scan-shift smmu_tu-xcheck smmu-xcheck \
	smmu-flat-timing smmu_tu-targets smmu-targets gate-sim-faults checks-bad-inputs smmu-antenna-strict
ECO_CHECK_SETTINGS = CHECK_WORK=$(ECO_WORK)/checks GATE_SIM_WORK=$(ECO_WORK)/gate_sim \
	CHECK_FINAL_smmu_tu=$(ECO_TU_FINAL) CHECK_FINAL_smmu=$(ECO_TOP_FINAL) CHECK_TU_LEF=$(ECO_TU_VIEWS)/smmu_tu.lef \
	CHECK_LIBS_slow="$(ECO_LIB_slow) $(SRAM_SLOW_LIBS)" CHECK_LIBS_fast="$(ECO_LIB_fast) $(SRAM_FAST_LIBS)" \
	CHECK_RCX_RULES_slow=$(ECO_RCX_RULES) CHECK_RCX_RULES_fast=$(ECO_RCX_RULES) CHECK_TECH_LEF=$(ECO_TECH_LEF) \
	CHECK_TU_PLACED=$(BUILD)/smmu_tu/def/3_6_place_repair_timing.def \
	CHECK_TOP_PLACED=$(BUILD)/smmu/def/3_6_place_repair_setup.def \
	GATE_TU_NETLIST=$(ECO_TU_FINAL)/smmu_tu.v GATE_TOP_NETLIST=$(ECO_TOP_FINAL)/smmu.v

eco-checks: $(ECO_TU_FINAL_FILES) $(ECO_TOP_FINAL_FILES) $(ECO_TU_VIEWS_DONE)
	mkdir -p $(ECO_WORK)/checks
	failed=; \
	for check in $(ECO_CHECKS); do \
	  env -u MAKEFLAGS $(MAKE) $(DRY_RUN) --no-print-directory -f $(ROOT)/Makefile $$check $(ECO_CHECK_SETTINGS) THREADS=$(THREADS) \
	    > $(ECO_WORK)/checks/$$check.log 2>&1 || failed="$$failed $$check"; \
	  grep -E '^(PASS|FAIL|MISSED|caught|figure:|SCAN SHIFT|RESET CHECK|GATE SIM|FAULT MISSED) ' $(ECO_WORK)/checks/$$check.log; \
	  grep -E '^smmu[_a-z-]*: |^[a-z_-]+-fault-[a-z]+: ' $(ECO_WORK)/checks/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "eco checks failed:$$failed"; exit 1; fi; \
	echo "eco checks passed"

# the partition's share, for a release whose top after the update is changed again
.PHONY: eco-checks-smmu_tu
eco-checks-smmu_tu:
	+$(MAKE) --no-print-directory eco-checks ECO_CHECKS="smmu_tu-scan-shift smmu_tu-xcheck smmu_tu-targets"

# slew and cell counts of the post-ECO layouts, for the records
.PHONY: eco-slews
eco-slews: $(ECO_TU_FINAL_FILES) $(ECO_TOP_FINAL_FILES) $(ECO_TU_VIEWS_DONE)
	env -u MAKEFLAGS $(MAKE) $(DRY_RUN) --no-print-directory -f $(ROOT)/Makefile smmu_tu-slews smmu-slews \
	  $(ECO_CHECK_SETTINGS) THREADS=$(THREADS)

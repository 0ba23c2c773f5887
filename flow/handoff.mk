HANDOFF_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_DIGESTS = $(HANDOFF_WORK)/digests
HANDOFF_THREADS = 2

# routed layouts and the partition's views, which an ECO's results can
# replace through these variables alone, so that the flow's own rules are
# never asked for other inputs
HANDOFF_TU_LAYOUT ?= $(TU_FINAL)/smmu_tu
HANDOFF_TOP_LAYOUT ?= $(SMMU_FINAL)/smmu
HANDOFF_TU_VIEWS ?= $(TU_VIEWS)
HANDOFF_TU_VIEWS_DONE ?= $(TU_VIEWS)/views.stamp
SMMU_VIEWS ?= $(BUILD)/smmu/views

# provenance of each level: the sign-off configuration that reads its layout,
# the targets that built the layout and the partition's views, and the
# flow's logs
HANDOFF_SET ?= handoff
HANDOFF_CONFIG_smmu_tu ?= signoff/smmu_tu.toml
HANDOFF_CONFIG_smmu ?= signoff/smmu.toml
HANDOFF_STEP_smmu_tu ?= smmu_tu-final
HANDOFF_STEP_smmu ?= smmu-final
HANDOFF_TU_VIEWS_STEP ?= smmu_tu-views
HANDOFF_LOGS_smmu_tu ?= $(TU_WORK)/logs/$(PLATFORM)/smmu_tu/$(TU_ROUTE_VARIANT)
HANDOFF_LOGS_smmu ?= $(SMMU_WORK)/logs/$(PLATFORM)/smmu/$(SMMU_ROUTE_VARIANT)
# corners whose libraries and rules the configuration names itself
HANDOFF_CONFIG_CORNERS ?=

# corners and modes
# The kit has one set of extraction rules, so the parasitics of the three
# corners are the same until a corner is given rules of its own.
HANDOFF_CORNERS = slow fast typ
HANDOFF_MODES = func shift
HANDOFF_TECH_LEF ?= $(TECH_LEF)
HANDOFF_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_RCX_RULES_slow ?= $(HANDOFF_RCX_RULES)
HANDOFF_RCX_RULES_fast ?= $(HANDOFF_RCX_RULES)
HANDOFF_RCX_RULES_typ ?= $(HANDOFF_RCX_RULES)

# libraries by corner
HANDOFF_CELL_LIB_slow ?= $(CELL_SLOW_LIB)
HANDOFF_CELL_LIB_fast ?= $(CELL_FAST_LIB)
HANDOFF_CELL_LIB_typ ?= $(CELL_TYP_LIB)
HANDOFF_SRAM_LIBS_slow = $(SRAM_SLOW_LIBS)
HANDOFF_SRAM_LIBS_fast = $(SRAM_FAST_LIBS)
HANDOFF_SRAM_LIBS_typ = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
handoff_libs_smmu_tu = $(HANDOFF_CELL_LIB_$(1))
handoff_libs_smmu = $(HANDOFF_CELL_LIB_$(1)) $(HANDOFF_SRAM_LIBS_$(1)) $(HANDOFF_TU_VIEWS)/smmu_tu_$(1).lib

# scripts, constraints, libraries and wires of each step
HANDOFF_KIT_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CELL_LIB_$(corner)) $(HANDOFF_SRAM_LIBS_$(corner)))
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(ROOT)/constraints/$(1)_$(mode).sdc) $(SDC_HELPER)
$(HANDOFF_DIGESTS)/extract.sha256: DIGEST_FILES = $(ROOT)/flow/check/extract.tcl $(ROOT)/flow/common/cut_resistance.tcl $(HANDOFF_TECH_LEF) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RCX_RULES_$(corner)))
$(HANDOFF_DIGESTS)/physical.sha256: DIGEST_FILES = $(HANDOFF_FLOW)/handoff/physical_netlist.tcl
$(HANDOFF_DIGESTS)/smmu_views.sha256: DIGEST_FILES = $(ROOT)/flow/smmu/views.tcl $(SMMU_SDC) $(SDC_HELPER) \
	$(HANDOFF_KIT_LIBS)
$(HANDOFF_DIGESTS)/smmu_tu_sdc.sha256: DIGEST_FILES = $(HANDOFF_FLOW)/handoff_sdc.tcl $(call handoff_sdcs,smmu_tu) \
	$(HANDOFF_KIT_LIBS)
$(HANDOFF_DIGESTS)/smmu_sdc.sha256: DIGEST_FILES = $(HANDOFF_FLOW)/handoff_sdc.tcl $(call handoff_sdcs,smmu) \
	$(HANDOFF_KIT_LIBS)
$(HANDOFF_DIGESTS)/%.sha256: DIGEST_SETTINGS = $(HANDOFF_CORNERS) $(HANDOFF_MODES) $(PNR_VERSION)

.PHONY: smmu-views handoff

smmu-views handoff $(SMMU_VIEWS)/%.stamp $(HANDOFF_WORK)/%.stamp $(HANDOFF_WORK)/%_physical.v $(HANDOFF_DIR)/%/MANIFEST: \
	THREADS = $(HANDOFF_THREADS)

# $(call handoff_extract,LEVEL,DATABASE,FOLDER): the netlist with its antenna
# diodes and the parasitics of each corner, extracted as for the checks
define handoff_extract
	mkdir -p $(3)
	CHECK_DB=$(2) CHECK_LEVEL=$(1) CHECK_NETLIST=$(3)/$(1).v CHECK_SPEF_DIR=$(3) CHECK_CORNERS="$(HANDOFF_CORNERS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),CHECK_RCX_RULES_$(corner)=$(HANDOFF_RCX_RULES_$(corner))) \
	  CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  $(PNR_CMD) $(ROOT)/flow/check/extract.tcl > $(3)/extract.log 2>&1 || { tail -20 $(3)/extract.log; exit 1; }
endef

# $(call handoff_sdc,LEVEL,DATABASE,PARASITICS,MODE): the mode's constraints
# as written from the routed level
handoff_sdc = env -u TIMING_VIEW HANDOFF_DB=$(2) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs_$(1),$(corner))" \
	    HANDOFF_SPEF_$(corner)=$(3)/$(1)_$(corner).spef) \
	  HANDOFF_SDC=$(ROOT)/constraints/$(1)_$(4).sdc HANDOFF_SDC_OUT=$(HANDOFF_WORK)/$(1)/$(1)_$(4).sdc \
	  $(PNR_CMD) $(HANDOFF_FLOW)/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/$(4)_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$(4)_sdc.log; exit 1; };

# $(call handoff_physical,LEVEL,DATABASE): every instance with its supplies,
# for LVS. The netlist for simulation and timing leaves out only the cells
# without a signal pin (fill), and keeps the antenna diodes, whose pins the
# parasitics name.
define handoff_physical
	mkdir -p $(HANDOFF_WORK)/$(1)
	HANDOFF_DB=$(2) HANDOFF_NETLIST=$(HANDOFF_WORK)/$(1)/$(1)_physical.v \
	  $(PNR_CMD) $(HANDOFF_FLOW)/handoff/physical_netlist.tcl > $(HANDOFF_WORK)/$(1)/physical.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/physical.log; exit 1; }
endef

# The top's views, one corner in each session as for the partition. The
# model's wires come from the same extraction as the netlist and parasitics
# that are handed over.
$(SMMU_VIEWS)/extracted.stamp: $(HANDOFF_TOP_LAYOUT).odb $(HANDOFF_DIGESTS)/extract.sha256
	$(call handoff_extract,smmu,$<,$(SMMU_VIEWS))
	touch $@

# $(call smmu_view,CORNER)
smmu_view = env TIMING_VIEW=1 SMMU_VIEW_DB=$(HANDOFF_TOP_LAYOUT).odb SDC_FILE=$(SMMU_SDC) SMMU_VIEW_CORNER=$(1) \
	  SMMU_VIEW_LIBS="$(call handoff_libs_smmu,$(1))" SMMU_VIEW_SPEF=$(SMMU_VIEWS)/smmu_$(1).spef \
	  SMMU_VIEW_OUT=$(SMMU_VIEWS)/smmu_$(1).lib $(if $(filter slow,$(1)),SMMU_VIEW_LEF=$(SMMU_VIEWS)/smmu.lef) \
	  $(PNR_CMD) $(ROOT)/flow/smmu/views.tcl > $(SMMU_VIEWS)/$(1).log 2>&1 || { tail -20 $(SMMU_VIEWS)/$(1).log; exit 1; }; \
	grep '^views:' $(SMMU_VIEWS)/$(1).log || exit 1;

$(SMMU_VIEWS)/views.stamp: $(SMMU_VIEWS)/extracted.stamp $(HANDOFF_TU_VIEWS_DONE) $(HANDOFF_DIGESTS)/smmu_views.sha256
	$(foreach corner,$(HANDOFF_CORNERS),$(call smmu_view,$(corner)))
	touch $@

smmu-views: $(SMMU_VIEWS)/views.stamp

# The partition's netlist and parasitics are those of its own views, so that
# its timing model and the parasitics handed over come from one extraction.
$(HANDOFF_WORK)/smmu_tu/sdc.stamp: $(HANDOFF_TU_VIEWS_DONE) $(HANDOFF_DIGESTS)/smmu_tu_sdc.sha256
	mkdir -p $(@D)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,smmu_tu,$(HANDOFF_TU_LAYOUT).odb,$(HANDOFF_TU_VIEWS),$(mode)))
	touch $@

$(HANDOFF_WORK)/smmu/sdc.stamp: $(SMMU_VIEWS)/views.stamp $(HANDOFF_DIGESTS)/smmu_sdc.sha256
	mkdir -p $(@D)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,smmu,$(HANDOFF_TOP_LAYOUT).odb,$(SMMU_VIEWS),$(mode)))
	touch $@

$(HANDOFF_WORK)/smmu_tu/smmu_tu_physical.v: $(HANDOFF_TU_LAYOUT).odb $(HANDOFF_DIGESTS)/physical.sha256
	$(call handoff_physical,smmu_tu,$<)

$(HANDOFF_WORK)/smmu/smmu_physical.v: $(HANDOFF_TOP_LAYOUT).odb $(HANDOFF_DIGESTS)/physical.sha256
	$(call handoff_physical,smmu,$<)

# manifest notes
HANDOFF_NOTE_model = The partitions are timed by their own timing models of the same corner, \
	not by their netlists and wires, so every figure of this model is an estimate. Flat timing \
	of both netlists (make smmu-flat-timing) is the reference.
HANDOFF_NOTE_sram_fast = The SRAMs have slow, typical and fast views in the kit. Their fast view \
	is characterized at 1.32 V and -55 C, the cells' at 1.32 V and -40 C.
HANDOFF_NOTE_top_wires = The wires of the top alone. The partitions stand in the top as abstracts, \
	and their own wires are in the partition's set.
HANDOFF_NOTE_rc = The kit has one set of extraction rules, so the parasitics of the three corners are equal.
HANDOFF_NOTES = model sram_fast top_wires rc
handoff_rc_note = $(if $(word 2,$(sort $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RCX_RULES_$(corner))))),,+rc)

# $(call handoff_file,FILE,STEP,SCRIPT,FROM,LOG,NOTES): a row of the manifest,
# with several sources or notes joined by +
handoff_file = $(1)|$(2)|$(3)|$(4)|$(5)|$(6)
handoff_role = $(if $(filter typ,$(1)),typical,$(1))

# files of each level, under the names that they are handed over with
handoff_gds_scripts = $(FLOW_HOME)/util/def2stream.py+$(ROOT)/flow/common/gds_dates.py
HANDOFF_FILES_smmu_tu = \
	$(call handoff_file,$(HANDOFF_TU_LAYOUT).gds,$(HANDOFF_STEP_smmu_tu),$(handoff_gds_scripts),$(HANDOFF_TU_LAYOUT).def,$(HANDOFF_LOGS_smmu_tu)/6_1_merge.log,) \
	$(call handoff_file,$(HANDOFF_TU_VIEWS)/smmu_tu.lef,$(HANDOFF_TU_VIEWS_STEP),$(ROOT)/flow/smmu_tu/views.tcl,$(HANDOFF_TU_LAYOUT).odb,$(HANDOFF_TU_VIEWS)/slow.log,) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,$(HANDOFF_TU_VIEWS)/smmu_tu_$(corner).lib,$(HANDOFF_TU_VIEWS_STEP),$(ROOT)/flow/smmu_tu/views.tcl,$(HANDOFF_TU_LAYOUT).odb,$(HANDOFF_TU_VIEWS)/$(corner).log,)) \
	$(call handoff_file,$(HANDOFF_TU_VIEWS)/smmu_tu.v,$(HANDOFF_TU_VIEWS_STEP),$(ROOT)/flow/check/extract.tcl,$(HANDOFF_TU_LAYOUT).odb,$(HANDOFF_TU_VIEWS)/extract.log,) \
	$(call handoff_file,$(HANDOFF_WORK)/smmu_tu/smmu_tu_physical.v,$(HANDOFF_SET),$(HANDOFF_FLOW)/handoff/physical_netlist.tcl,$(HANDOFF_TU_LAYOUT).odb,$(HANDOFF_WORK)/smmu_tu/physical.log,) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,$(HANDOFF_TU_VIEWS)/smmu_tu_$(corner).spef,$(HANDOFF_TU_VIEWS_STEP),$(ROOT)/flow/check/extract.tcl,$(HANDOFF_TU_LAYOUT).odb,$(HANDOFF_TU_VIEWS)/extract.log,rc)) \
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_file,$(HANDOFF_WORK)/smmu_tu/smmu_tu_$(mode).sdc,$(HANDOFF_SET),$(HANDOFF_FLOW)/handoff_sdc.tcl,$(HANDOFF_TU_LAYOUT).odb+$(ROOT)/constraints/smmu_tu_$(mode).sdc,$(HANDOFF_WORK)/smmu_tu/$(mode)_sdc.log,))
HANDOFF_FILES_smmu = \
	$(call handoff_file,$(HANDOFF_TOP_LAYOUT).gds,$(HANDOFF_STEP_smmu),$(handoff_gds_scripts),$(HANDOFF_TOP_LAYOUT).def+$(HANDOFF_TU_LAYOUT).gds+$(SRAM_DIR)/gds,$(HANDOFF_LOGS_smmu)/6_1_merge.log,) \
	$(call handoff_file,$(SMMU_VIEWS)/smmu.lef,smmu-views,$(ROOT)/flow/smmu/views.tcl,$(HANDOFF_TOP_LAYOUT).odb,$(SMMU_VIEWS)/slow.log,) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,$(SMMU_VIEWS)/smmu_$(corner).lib,smmu-views,$(ROOT)/flow/smmu/views.tcl,$(HANDOFF_TOP_LAYOUT).odb+$(HANDOFF_TU_VIEWS)/smmu_tu_$(corner).lib,$(SMMU_VIEWS)/$(corner).log,model$(if $(filter fast,$(corner)),+sram_fast))) \
	$(call handoff_file,$(SMMU_VIEWS)/smmu.v,smmu-views,$(ROOT)/flow/check/extract.tcl,$(HANDOFF_TOP_LAYOUT).odb,$(SMMU_VIEWS)/extract.log,) \
	$(call handoff_file,$(HANDOFF_WORK)/smmu/smmu_physical.v,$(HANDOFF_SET),$(HANDOFF_FLOW)/handoff/physical_netlist.tcl,$(HANDOFF_TOP_LAYOUT).odb,$(HANDOFF_WORK)/smmu/physical.log,) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,$(SMMU_VIEWS)/smmu_$(corner).spef,smmu-views,$(ROOT)/flow/check/extract.tcl,$(HANDOFF_TOP_LAYOUT).odb,$(SMMU_VIEWS)/extract.log,top_wires$(handoff_rc_note))) \
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_file,$(HANDOFF_WORK)/smmu/smmu_$(mode).sdc,$(HANDOFF_SET),$(HANDOFF_FLOW)/handoff_sdc.tcl,$(HANDOFF_TOP_LAYOUT).odb+$(ROOT)/constraints/smmu_$(mode).sdc,$(HANDOFF_WORK)/smmu/$(mode)_sdc.log,))
# files that a set adds to the top's, such as a metal-only change's patch
HANDOFF_FILES_smmu += $(HANDOFF_EXTRA_smmu)

# The layouts and views that the set is written from must be those that
# sign-off reads, and their digests enter the manifest.
HANDOFF_SOURCES_smmu_tu = $(foreach kind,odb def gds,$(HANDOFF_TU_LAYOUT).$(kind))
HANDOFF_SOURCES_smmu = $(foreach kind,odb def gds,$(HANDOFF_TOP_LAYOUT).$(kind))
handoff_config_corners = $(foreach corner,$(HANDOFF_CONFIG_CORNERS),corner.$(call handoff_role,$(corner)).lib|$(HANDOFF_CELL_LIB_$(corner)) \
	corner.$(call handoff_role,$(corner)).rcx|$(HANDOFF_RCX_RULES_$(corner)))
HANDOFF_EXPECT_smmu_tu = files.gds|$(HANDOFF_TU_LAYOUT).gds files.def|$(HANDOFF_TU_LAYOUT).def $(handoff_config_corners)
HANDOFF_EXPECT_smmu = files.gds|$(HANDOFF_TOP_LAYOUT).gds files.def|$(HANDOFF_TOP_LAYOUT).def \
	macro.smmu_tu.lef|$(HANDOFF_TU_VIEWS)/smmu_tu.lef macro.smmu_tu.gds|$(HANDOFF_TU_LAYOUT).gds \
	$(foreach corner,$(HANDOFF_CORNERS),macro.smmu_tu.lib.$(call handoff_role,$(corner))|$(HANDOFF_TU_VIEWS)/smmu_tu_$(corner).lib) \
	$(handoff_config_corners)

# The top's merged GDS must place every partition copy and SRAM, and the
# set's check counts them by cell name. The SRAMs' own GDS in the kit has
# cells without shapes, which are the only empty cells allowed.
HANDOFF_INSTANCES_smmu = smmu.gds|smmu_tu=4+RM_IHPSG13_1P_512x64_c2_bm_bist=4+RM_IHPSG13_1P_512x32_c2_bm_bist=4+RM_IHPSG13_1P_256x64_c2_bm_bist=3
HANDOFF_KIT_GDS_smmu = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Each level's folder is filled again as a whole, and fails on a missing or
# empty file.
$(HANDOFF_DIR)/smmu_tu/MANIFEST: $(HANDOFF_TU_LAYOUT).gds $(HANDOFF_TU_VIEWS_DONE) $(HANDOFF_WORK)/smmu_tu/sdc.stamp \
	$(HANDOFF_WORK)/smmu_tu/smmu_tu_physical.v $(HANDOFF_FLOW)/handoff/manifest.py
$(HANDOFF_DIR)/smmu/MANIFEST: $(HANDOFF_TOP_LAYOUT).gds $(SMMU_VIEWS)/views.stamp $(HANDOFF_WORK)/smmu/sdc.stamp \
	$(HANDOFF_WORK)/smmu/smmu_physical.v $(HANDOFF_FLOW)/handoff/manifest.py

$(HANDOFF_DIR)/%/MANIFEST:
	python3 $(HANDOFF_FLOW)/handoff/manifest.py write --root $(ROOT) --level $* --set $(HANDOFF_SET) \
	  --config $(HANDOFF_CONFIG_$*) --out $(@D) $(foreach file,$(HANDOFF_FILES_$*),'--file=$(file)') \
	  $(foreach source,$(HANDOFF_SOURCES_$*),--source $(source)) $(foreach expect,$(HANDOFF_EXPECT_$*),'--expect=$(expect)') \
	  $(foreach note,$(HANDOFF_NOTES),'--note=$(note)|$(subst ','\'',$(strip $(HANDOFF_NOTE_$(note))))') \
	  $(foreach count,$(HANDOFF_INSTANCES_$*),'--instances=$(count)') $(foreach gds,$(HANDOFF_KIT_GDS_$*),--kit-gds $(gds))

# another build's sets, whose digests must all be the same as these
HANDOFF_AGAINST ?=

# the folders against their manifests, and the figures of each view
handoff: $(HANDOFF_DIR)/smmu_tu/MANIFEST $(HANDOFF_DIR)/smmu/MANIFEST
	failed=0; \
	for level in smmu_tu smmu; do \
	  python3 $(HANDOFF_FLOW)/handoff/manifest.py check --root $(ROOT) $(HANDOFF_DIR)/$$level \
	    $(if $(HANDOFF_AGAINST),--against $(HANDOFF_AGAINST)/$$level) || failed=1; \
	done; \
	exit $$failed
	for corner in $(HANDOFF_CORNERS); do \
	  for level in smmu_tu:$(HANDOFF_TU_VIEWS): smmu:$(SMMU_VIEWS):' (estimate)'; do \
	    folder=$${level#*:}; \
	    line=$$(grep -h '^views:' $${folder%%:*}/$$corner.log) || exit 1; \
	    echo "$${level%%:*} $${line#views: }$${level##*:}"; \
	  done; \
	done

# The release set: the layouts after the kit-update ECO, with their views,
# parasitics and libraries on the updated kit.
.PHONY: handoff-eco
handoff-eco: eco
	env -u MAKEFLAGS $(MAKE) $(DRY_RUN) --no-print-directory -f $(ROOT)/Makefile handoff \
	  HANDOFF_DIR=$(BUILD)/handoff/eco SMMU_VIEWS=$(ECO_WORK)/smmu/views HANDOFF_SET=handoff-eco \
	  HANDOFF_TU_LAYOUT=$(ECO_TU_FINAL)/smmu_tu HANDOFF_TOP_LAYOUT=$(ECO_TOP_FINAL)/smmu \
	  HANDOFF_TU_VIEWS=$(ECO_TU_VIEWS) HANDOFF_TU_VIEWS_DONE=$(ECO_TU_VIEWS_DONE) \
	  HANDOFF_CONFIG_smmu_tu=signoff/smmu_tu-eco.toml HANDOFF_CONFIG_smmu=signoff/smmu-eco.toml \
	  HANDOFF_STEP_smmu_tu=smmu_tu-eco HANDOFF_STEP_smmu=smmu-eco HANDOFF_TU_VIEWS_STEP=smmu_tu-eco \
	  HANDOFF_LOGS_smmu_tu=$(ECO_TU_WORK)/logs/$(PLATFORM)/smmu_tu/$(ECO_VARIANT) \
	  HANDOFF_LOGS_smmu=$(ECO_TOP_WORK)/logs/$(PLATFORM)/smmu/$(ECO_VARIANT) \
	  HANDOFF_CONFIG_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_RCX_RULES=$(ECO_RCX_RULES) HANDOFF_TECH_LEF=$(ECO_TECH_LEF) \
	  HANDOFF_CELL_LIB_slow=$(ECO_LIB_slow) HANDOFF_CELL_LIB_fast=$(ECO_LIB_fast) HANDOFF_CELL_LIB_typ=$(ECO_LIB_typ) \
	  $(if $(HANDOFF_AGAINST),HANDOFF_AGAINST=$(HANDOFF_AGAINST))

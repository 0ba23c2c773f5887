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
$(HANDOFF_DIGESTS)/smmu_views.sha256: DIGEST_FILES = $(ROOT)/flow/smmu/views.tcl $(SMMU_SDC) $(SDC_HELPER) \
	$(HANDOFF_KIT_LIBS)
$(HANDOFF_DIGESTS)/smmu_tu_sdc.sha256: DIGEST_FILES = $(HANDOFF_FLOW)/handoff_sdc.tcl $(call handoff_sdcs,smmu_tu) \
	$(HANDOFF_KIT_LIBS)
$(HANDOFF_DIGESTS)/smmu_sdc.sha256: DIGEST_FILES = $(HANDOFF_FLOW)/handoff_sdc.tcl $(call handoff_sdcs,smmu) \
	$(HANDOFF_KIT_LIBS)
$(HANDOFF_DIGESTS)/%.sha256: DIGEST_SETTINGS = $(HANDOFF_CORNERS) $(HANDOFF_MODES) $(PNR_VERSION)

.PHONY: smmu-views handoff

smmu-views handoff $(SMMU_VIEWS)/%.stamp $(HANDOFF_WORK)/%.stamp $(HANDOFF_DIR)/%/MANIFEST: THREADS = $(HANDOFF_THREADS)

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

# the partition's netlist and parasitics, and both levels' constraints
$(HANDOFF_WORK)/smmu_tu/extracted.stamp: $(HANDOFF_TU_LAYOUT).odb $(HANDOFF_DIGESTS)/extract.sha256
	$(call handoff_extract,smmu_tu,$<,$(@D))
	touch $@

$(HANDOFF_WORK)/smmu_tu/sdc.stamp: $(HANDOFF_WORK)/smmu_tu/extracted.stamp $(HANDOFF_DIGESTS)/smmu_tu_sdc.sha256
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,smmu_tu,$(HANDOFF_TU_LAYOUT).odb,$(@D),$(mode)))
	touch $@

$(HANDOFF_WORK)/smmu/sdc.stamp: $(SMMU_VIEWS)/views.stamp $(HANDOFF_DIGESTS)/smmu_sdc.sha256
	mkdir -p $(@D)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,smmu,$(HANDOFF_TOP_LAYOUT).odb,$(SMMU_VIEWS),$(mode)))
	touch $@

# files of each level, under the names that they are handed over with
handoff_corner_files = $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).$(3))
HANDOFF_FILES_smmu_tu = $(HANDOFF_TU_LAYOUT).gds $(HANDOFF_TU_VIEWS)/smmu_tu.lef $(call handoff_corner_files,$(HANDOFF_TU_VIEWS),smmu_tu,lib) \
	$(HANDOFF_WORK)/smmu_tu/smmu_tu.v $(call handoff_corner_files,$(HANDOFF_WORK)/smmu_tu,smmu_tu,spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/smmu_tu/smmu_tu_$(mode).sdc)
HANDOFF_FILES_smmu = $(HANDOFF_TOP_LAYOUT).gds $(SMMU_VIEWS)/smmu.lef $(call handoff_corner_files,$(SMMU_VIEWS),smmu,lib) \
	$(SMMU_VIEWS)/smmu.v $(call handoff_corner_files,$(SMMU_VIEWS),smmu,spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/smmu/smmu_$(mode).sdc)

# Each level's folder is filled again as a whole, and fails on a missing or
# empty file. The manifest gives the checkout that the files were collected
# from and a checksum of each.
$(HANDOFF_DIR)/smmu_tu/MANIFEST: $(HANDOFF_TU_LAYOUT).gds $(HANDOFF_TU_VIEWS_DONE) $(HANDOFF_WORK)/smmu_tu/sdc.stamp
$(HANDOFF_DIR)/smmu/MANIFEST: $(HANDOFF_TOP_LAYOUT).gds $(SMMU_VIEWS)/views.stamp $(HANDOFF_WORK)/smmu/sdc.stamp

$(HANDOFF_DIR)/%/MANIFEST:
	missing=0; \
	for file in $(HANDOFF_FILES_$*); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing or empty"; missing=1; }; \
	done; \
	exit $$missing
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(HANDOFF_FILES_$*) $(@D)/
	commit=$$(git -C $(ROOT) describe --always --dirty) && cd $(@D) && \
	  { echo "commit $$commit"; sha256sum $(notdir $(HANDOFF_FILES_$*)); } > MANIFEST.part
	mv $(@D)/MANIFEST.part $@

# the folders against their manifests, and the figures of each view
handoff: $(HANDOFF_DIR)/smmu_tu/MANIFEST $(HANDOFF_DIR)/smmu/MANIFEST
	for level in smmu_tu smmu; do \
	  (cd $(HANDOFF_DIR)/$$level && tail -n +2 MANIFEST | sha256sum --check --quiet --strict) || exit 1; \
	  head -1 $(HANDOFF_DIR)/$$level/MANIFEST | sed "s/^/$$level: /"; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  for level in smmu_tu:$(HANDOFF_TU_VIEWS) smmu:$(SMMU_VIEWS); do \
	    line=$$(grep -h '^views:' $${level#*:}/$$corner.log) || exit 1; \
	    echo "$${level%%:*} $${line#views: }"; \
	  done; \
	done

# The release set: the layouts after the kit-update ECO, with their views,
# parasitics and libraries on the updated kit.
.PHONY: handoff-eco
handoff-eco: eco
	env -u MAKEFLAGS $(MAKE) $(DRY_RUN) --no-print-directory -f $(ROOT)/Makefile handoff \
	  HANDOFF_DIR=$(BUILD)/handoff/eco SMMU_VIEWS=$(ECO_WORK)/smmu/views \
	  HANDOFF_TU_LAYOUT=$(ECO_TU_FINAL)/smmu_tu HANDOFF_TOP_LAYOUT=$(ECO_TOP_FINAL)/smmu \
	  HANDOFF_TU_VIEWS=$(ECO_TU_VIEWS) HANDOFF_TU_VIEWS_DONE=$(ECO_TU_VIEWS_DONE) \
	  HANDOFF_RCX_RULES=$(ECO_RCX_RULES) HANDOFF_TECH_LEF=$(ECO_TECH_LEF) \
	  HANDOFF_CELL_LIB_slow=$(ECO_LIB_slow) HANDOFF_CELL_LIB_fast=$(ECO_LIB_fast) HANDOFF_CELL_LIB_typ=$(ECO_LIB_typ)

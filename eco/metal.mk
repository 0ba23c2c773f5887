METAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/metal
METAL_WORK ?= $(BUILD)/metal
METAL_DIGESTS = $(METAL_WORK)/digests

.PHONY: metal smmu_tu-metal smmu-metal metal-bad-patches

# A metal-only change on the layouts after the kit update: spare cells that
# the layout holds take the connections of a patch, and only the touched nets
# are routed again. Cells, places and fill stay as they are. The result enters
# a flow variant of its own as the filled database, from which the flow's last
# steps write the final views and merge the GDS on the updated kit.
METAL_VARIANT = metal
METAL_ROUTE_TIME_LIMIT = 900
# the layers, as a range, of the nets that the stage routes anew
METAL_NET_LAYERS ?=
# the trial's inverter pair goes in front of an input this close to its cluster
METAL_TRIAL_REACH_UM = 40
METAL_TRIAL_SLACK_NS = 2.0
# Scan inputs have slack only in the shift mode, so the trial is chosen on
# functional timing alone, where the equivalence check sees the change.
METAL_TRIAL_MODES = func

$(METAL_DIGESTS)/stage.sha256: DIGEST_FILES = $(METAL_DIR)/metal.tcl $(ECO_DIR)/session.tcl $(PNR_NET_LAYERS_TCL)
$(METAL_DIGESTS)/stage.sha256: DIGEST_SETTINGS = $(METAL_ROUTE_TIME_LIMIT) $(PNR_ROUTE_TIME_OPTION) $(PNR_METAL_ROUTE_OPTIONS) \
	$(METAL_NET_LAYERS)
$(METAL_DIGESTS)/trial.sha256: DIGEST_FILES = $(METAL_DIR)/trial.tcl $(ECO_DIR)/session.tcl \
	$(ROOT)/flow/common/cut_resistance.tcl $(SDC_HELPER) $(foreach level,smmu_tu smmu,$(foreach mode,$(ECO_MODES),\
	$(ROOT)/constraints/$(level)_$(mode).sdc))
$(METAL_DIGESTS)/trial.sha256: DIGEST_SETTINGS = $(METAL_TRIAL_REACH_UM) $(METAL_TRIAL_SLACK_NS) $(METAL_TRIAL_MODES)

# $(call metal_summary,WORK): spares taken, nets routed again, and the worst
# setup and hold slack of every scene before and after
define metal_summary
	{ grep -E '^(spare|spares_taken|nets_touched|nets_keeping_wires|nets_rerouted|neighbours_rerouted) ' $(1)/metal/metal.txt; \
	  for name in before after; do \
	    awk -v name=$$name '$$1 ~ /^setup_slack_/ && (setup == "" || $$2 < setup) { setup = $$2 } \
	      $$1 ~ /^hold_slack_/ && (hold == "" || $$2 < hold) { hold = $$2 } \
	      END { if (setup == "" || hold == "") exit 1; printf "setup_slack_%s_ns %s\nhold_slack_%s_ns %s\n", name, setup, name, hold }' \
	      $(1)/reports/$$name.txt || exit 1; \
	  done; } > $@.part
	mv $@.part $@
	sed 's/^/$(notdir $(1)) metal: /' $@
endef

# partition
METAL_TU_FROM ?= $(ECO_TU_FINAL)/smmu_tu
METAL_TU_WORK = $(METAL_WORK)/smmu_tu
METAL_TU_START = $(METAL_TU_WORK)/start/smmu_tu
METAL_TU_PATCH ?= $(METAL_TU_WORK)/trial.patch
METAL_TU_FINAL = $(METAL_TU_WORK)/final
METAL_TU_VIEWS = $(METAL_TU_WORK)/views
METAL_TU_RESULTS = $(METAL_TU_WORK)/results/$(PLATFORM)/smmu_tu/$(METAL_VARIANT)
METAL_TU_ORFS = env -u MAKEFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/smmu_tu/config.mk WORK_HOME=$(METAL_TU_WORK) FLOW_VARIANT=$(METAL_VARIANT) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS="$(KIT_DONT_USE)" \
	SDC_FILE=$(ROOT)/constraints/smmu_tu_func.sdc
METAL_TU_SCENES = $(call eco_scenes,smmu_tu,$(ECO_LIB_slow),$(ECO_LIB_fast),$(ECO_LIB_typ),$(1)) $(eco_new_wires)

$(METAL_TU_START).odb $(METAL_TU_START).def $(METAL_TU_START).sdc &: $(METAL_TU_FROM).odb $(METAL_TU_FROM).def $(METAL_TU_FROM).sdc
	mkdir -p $(dir $(METAL_TU_START))
	for kind in odb def sdc; do cp $(METAL_TU_FROM).$$kind $(METAL_TU_START).$$kind || exit 1; done

$(METAL_TU_WORK)/trial.patch: $(METAL_TU_START).odb $(ECO_SOURCES) $(METAL_DIGESTS)/trial.sha256
	$(METAL_TU_ORFS) run RUN_SCRIPT=$(abspath $(METAL_DIR)/trial.tcl) RUN_LOG_NAME_STEM=metal_trial \
	  METAL_START_DB=$< METAL_OUT=$(METAL_TU_WORK)/metal METAL_TRIAL_PATCH=$@ \
	  METAL_TRIAL_REACH_UM=$(METAL_TRIAL_REACH_UM) METAL_TRIAL_SLACK_NS=$(METAL_TRIAL_SLACK_NS) \
	  $(call METAL_TU_SCENES,slow fast) ECO_MODES="$(METAL_TRIAL_MODES)"

# the patch's content is part of the stage's digest
$(METAL_DIGESTS)/smmu_tu_patch.sha256: DIGEST_FILES = $(METAL_TU_PATCH)

$(METAL_TU_RESULTS)/6_1_fill.odb: $(METAL_TU_START).odb $(METAL_TU_PATCH) $(ECO_ROUTER) $(METAL_DIGESTS)/stage.sha256 \
		$(METAL_DIGESTS)/smmu_tu_patch.sha256
	mkdir -p $(METAL_TU_RESULTS)
	cp $(METAL_TU_START).sdc $(METAL_TU_RESULTS)/6_1_fill.sdc
	$(METAL_TU_ORFS) run RUN_SCRIPT=$(abspath $(METAL_DIR)/metal.tcl) RUN_LOG_NAME_STEM=metal \
	  METAL_START_DB=$< METAL_PATCH=$(abspath $(METAL_TU_PATCH)) METAL_OUT=$(METAL_TU_WORK)/metal \
	  METAL_ROUTE_TIME_LIMIT=$(METAL_ROUTE_TIME_LIMIT) METAL_NET_LAYERS="$(METAL_NET_LAYERS)" ECO_ADJUST_PREFIX=TU

METAL_TU_FINAL_FILES = $(foreach kind,odb def v sdc gds,$(METAL_TU_FINAL)/smmu_tu.$(kind))

$(filter-out %.gds,$(METAL_TU_FINAL_FILES)) &: $(METAL_TU_RESULTS)/6_1_fill.odb $(ECO_ROUTER)
	$(METAL_TU_ORFS) $(ECO_FINAL_LIBS) do-6_report
	mkdir -p $(METAL_TU_FINAL)
	for kind in odb def v; do cp $(METAL_TU_RESULTS)/6_final.$$kind $(METAL_TU_FINAL)/smmu_tu.$$kind || exit 1; done
	cp $(METAL_TU_RESULTS)/6_1_fill.sdc $(METAL_TU_FINAL)/smmu_tu.sdc

$(METAL_TU_FINAL)/smmu_tu.gds: $(METAL_TU_FINAL)/smmu_tu.odb $(ECO_DIGESTS)/final_gds.sha256 $(ECO_ROUTER)
	$(METAL_TU_ORFS) $(ECO_FINAL_LIBS) do-gds
	python3 -B $(ROOT)/flow/common/gds_dates.py $(METAL_TU_RESULTS)/6_final.gds $@

# views for a top that takes the changed partition, one corner a session
$(METAL_TU_WORK)/views.done: $(METAL_TU_FINAL)/smmu_tu.odb $(ECO_KIT)/checked.txt $(ECO_DIGESTS)/smmu_tu_views.sha256 $(ECO_ROUTER)
	env -u MAKEFLAGS $(MAKE) $(DRY_RUN) --no-print-directory -f $(ROOT)/Makefile $(METAL_TU_VIEWS)/views.stamp \
	  METAL_TU_FROM=$(METAL_TU_FROM) METAL_TU_PATCH=$(METAL_TU_PATCH) TU_VIEWS=$(METAL_TU_VIEWS) TU_VIEW_DB=$(METAL_TU_FINAL)/smmu_tu.odb TU_VIEW_RCX_RULES=$(ECO_RCX_RULES) \
	  TU_VIEW_CORNERS="slow:$(ECO_LIB_slow) fast:$(ECO_LIB_fast) typ:$(ECO_LIB_typ)" \
	  TU_VIEW_TECH_LEF=$(ECO_TECH_LEF) THREADS=$(THREADS)
	touch $@

$(METAL_TU_WORK)/reports/before.txt: $(METAL_TU_START).odb $(ECO_SOURCES) $(ECO_DIGESTS)/smmu_tu_report.sha256
	$(call eco_report,before,$<,$(@D),$(call METAL_TU_SCENES,$(ECO_REPORT_CORNERS)))

$(METAL_TU_WORK)/reports/after.txt: $(METAL_TU_FINAL)/smmu_tu.odb $(ECO_SOURCES) $(ECO_DIGESTS)/smmu_tu_report.sha256
	$(call eco_report,after,$<,$(@D),ECO_REPORT_LIMITS=1 $(call METAL_TU_SCENES,$(ECO_REPORT_CORNERS)))

$(METAL_TU_WORK)/summary.txt: $(METAL_TU_WORK)/reports/before.txt $(METAL_TU_WORK)/reports/after.txt
	$(call metal_summary,$(METAL_TU_WORK))

smmu_tu-metal: $(METAL_TU_FINAL_FILES) $(METAL_TU_WORK)/views.done $(METAL_TU_WORK)/summary.txt

# Each bad patch is the partition's trial patch with one edit, and the stage's
# check of the patch must stop on it with the message given.
METAL_BAD = $(METAL_WORK)/bad
METAL_BAD_CASES = open_input two_drivers unknown_pin unnamed_spare
metal_bad_edit_open_input = /_inv1\/A /d
metal_bad_says_open_input = is left open
metal_bad_edit_two_drivers = /_inv1\/Y /s/_pair_out$$/_pair/
metal_bad_says_two_drivers = has 2 drivers after the patch
metal_bad_edit_unknown_pin = s/_inv0\/A /_inv0\/Q /
metal_bad_says_unknown_pin = has no signal pin Q
metal_bad_edit_unnamed_spare = /^spare /s/ [^ ]*_inv1//
metal_bad_says_unnamed_spare = is a spare that no spare line names

# $(call metal_check,NAME,PATCH): the stage's check of a patch alone
metal_check = $(METAL_TU_ORFS) run RUN_SCRIPT=$(abspath $(METAL_DIR)/metal.tcl) RUN_LOG_NAME_STEM=check_$(1) \
	METAL_CHECK_ONLY=1 METAL_START_DB=$(METAL_TU_START).odb METAL_PATCH=$(2) METAL_OUT=$(METAL_BAD) METAL_NET_LAYERS= \
	ECO_ADJUST_PREFIX=TU > $(METAL_BAD)/$(1).log 2>&1

metal-bad-patches: $(METAL_TU_WORK)/trial.patch $(METAL_TU_START).odb
	@mkdir -p $(METAL_BAD); missed=0; \
	if $(call metal_check,trial,$(METAL_TU_WORK)/trial.patch); then echo "passed  trial patch"; \
	else echo "FAIL  the trial patch did not pass its check, see $(METAL_BAD)/trial.log"; missed=1; fi; \
	$(foreach case,$(METAL_BAD_CASES),\
	  sed -e '$(metal_bad_edit_$(case))' $(METAL_TU_WORK)/trial.patch > $(METAL_BAD)/$(case).patch; \
	  if cmp -s $(METAL_TU_WORK)/trial.patch $(METAL_BAD)/$(case).patch; then \
	    echo "MISSED  $(case): the edit changed nothing"; missed=1; \
	  elif $(call metal_check,$(case),$(METAL_BAD)/$(case).patch); then \
	    echo "MISSED  $(case): the patch passed"; missed=1; \
	  elif line=$$(grep -m1 -e '$(metal_bad_says_$(case))' $(METAL_BAD)/$(case).log); then \
	    echo "caught  $(case): $$line"; \
	  else \
	    echo "MISSED  $(case): the check stopped, but not on '$(metal_bad_says_$(case))'"; missed=1; \
	  fi;) \
	exit $$missed

# top, on the partition's release views and GDS
METAL_TOP_FROM ?= $(ECO_TOP_FINAL)/smmu
METAL_TOP_WORK = $(METAL_WORK)/smmu
METAL_TOP_START = $(METAL_TOP_WORK)/start/smmu
METAL_TOP_PATCH ?= $(METAL_TOP_WORK)/trial.patch
METAL_TOP_FINAL = $(METAL_TOP_WORK)/final
METAL_TOP_RESULTS = $(METAL_TOP_WORK)/results/$(PLATFORM)/smmu/$(METAL_VARIANT)
METAL_TOP_ORFS = env -u MAKEFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/smmu/config.mk WORK_HOME=$(METAL_TOP_WORK) FLOW_VARIANT=$(METAL_VARIANT) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS="$(KIT_DONT_USE)" \
	SDC_FILE=$(ROOT)/constraints/smmu_func.sdc SMMU_TU_VIEWS=$(ECO_TU_VIEWS) \
	SMMU_TU_GDS=$(ECO_TU_FINAL)/smmu_tu.gds SMMU_PARTITION_OUTPUTS=$(ECO_TOP_OUTPUTS)
METAL_TOP_SCENES = $(call eco_top_libs,$(ECO_LIB_slow),$(ECO_LIB_fast),$(ECO_LIB_typ),$(ECO_TU_VIEWS),$(1)) $(eco_new_wires)

$(METAL_TOP_START).odb $(METAL_TOP_START).def $(METAL_TOP_START).sdc &: $(METAL_TOP_FROM).odb $(METAL_TOP_FROM).def $(METAL_TOP_FROM).sdc
	mkdir -p $(dir $(METAL_TOP_START))
	for kind in odb def sdc; do cp $(METAL_TOP_FROM).$$kind $(METAL_TOP_START).$$kind || exit 1; done

$(METAL_TOP_WORK)/trial.patch: $(METAL_TOP_START).odb $(ECO_TU_VIEWS_DONE) $(ECO_SOURCES) $(METAL_DIGESTS)/trial.sha256
	$(METAL_TOP_ORFS) run RUN_SCRIPT=$(abspath $(METAL_DIR)/trial.tcl) RUN_LOG_NAME_STEM=metal_trial \
	  METAL_START_DB=$< METAL_OUT=$(METAL_TOP_WORK)/metal METAL_TRIAL_PATCH=$@ \
	  METAL_TRIAL_REACH_UM=$(METAL_TRIAL_REACH_UM) METAL_TRIAL_SLACK_NS=$(METAL_TRIAL_SLACK_NS) \
	  $(call METAL_TOP_SCENES,slow fast) ECO_MODES="$(METAL_TRIAL_MODES)"

$(METAL_DIGESTS)/smmu_patch.sha256: DIGEST_FILES = $(METAL_TOP_PATCH)

$(METAL_TOP_RESULTS)/6_1_fill.odb: $(METAL_TOP_START).odb $(METAL_TOP_PATCH) $(ECO_ROUTER) $(METAL_DIGESTS)/stage.sha256 \
		$(METAL_DIGESTS)/smmu_patch.sha256
	mkdir -p $(METAL_TOP_RESULTS)
	cp $(METAL_TOP_START).sdc $(METAL_TOP_RESULTS)/6_1_fill.sdc
	$(METAL_TOP_ORFS) run RUN_SCRIPT=$(abspath $(METAL_DIR)/metal.tcl) RUN_LOG_NAME_STEM=metal \
	  METAL_START_DB=$< METAL_PATCH=$(abspath $(METAL_TOP_PATCH)) METAL_OUT=$(METAL_TOP_WORK)/metal \
	  METAL_ROUTE_TIME_LIMIT=$(METAL_ROUTE_TIME_LIMIT) METAL_NET_LAYERS="$(METAL_NET_LAYERS)" ECO_ADJUST_PREFIX=SMMU

METAL_TOP_FINAL_FILES = $(foreach kind,odb def v sdc gds,$(METAL_TOP_FINAL)/smmu.$(kind))

$(filter-out %.gds,$(METAL_TOP_FINAL_FILES)) &: $(METAL_TOP_RESULTS)/6_1_fill.odb $(ECO_ROUTER)
	$(METAL_TOP_ORFS) $(ECO_FINAL_LIBS) do-6_report
	mkdir -p $(METAL_TOP_FINAL)
	for kind in odb def v; do cp $(METAL_TOP_RESULTS)/6_final.$$kind $(METAL_TOP_FINAL)/smmu.$$kind || exit 1; done
	cp $(METAL_TOP_RESULTS)/6_1_fill.sdc $(METAL_TOP_FINAL)/smmu.sdc

$(METAL_TOP_FINAL)/smmu.gds: $(METAL_TOP_FINAL)/smmu.odb $(ECO_TU_FINAL)/smmu_tu.gds $(ECO_DIGESTS)/final_gds.sha256 $(ECO_ROUTER)
	$(METAL_TOP_ORFS) $(ECO_FINAL_LIBS) do-gds
	python3 -B $(ROOT)/flow/common/gds_dates.py $(METAL_TOP_RESULTS)/6_final.gds $@

$(METAL_TOP_WORK)/reports/before.txt: $(METAL_TOP_START).odb $(ECO_TU_VIEWS_DONE) $(ECO_SOURCES) $(ECO_DIGESTS)/smmu_report.sha256
	$(call eco_report,before,$<,$(@D),$(call METAL_TOP_SCENES,$(ECO_REPORT_CORNERS)))

$(METAL_TOP_WORK)/reports/after.txt: $(METAL_TOP_FINAL)/smmu.odb $(ECO_TU_VIEWS_DONE) $(ECO_SOURCES) $(ECO_DIGESTS)/smmu_report.sha256
	$(call eco_report,after,$<,$(@D),ECO_REPORT_LIMITS=1 $(call METAL_TOP_SCENES,$(ECO_REPORT_CORNERS)))

$(METAL_TOP_WORK)/summary.txt: $(METAL_TOP_WORK)/reports/before.txt $(METAL_TOP_WORK)/reports/after.txt
	$(call metal_summary,$(METAL_TOP_WORK))

smmu-metal: $(METAL_TOP_FINAL_FILES) $(METAL_TOP_WORK)/summary.txt

metal: smmu_tu-metal smmu-metal

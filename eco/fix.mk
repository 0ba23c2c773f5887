FIX_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))/fix
FIX_WORK ?= $(BUILD)/fix
FIX_DIGESTS = $(FIX_WORK)/digests

.PHONY: fix fix-synth fix-compare fix-base fix-base-digest smmu-fix fix-paths fix-masks fix-bad-inputs \
	fix-spares fix-checks fix-slews

# Release 1.3 changes the fault-queue writer's rule in metal alone, on release
# 1.2's top after the kit update. The patch connects spare cells of that
# layout, and the metal-only stage routes the nets that it names. The
# partition and its views stay as the kit update left them.
FIX_PATCH = $(FIX_DIR)/write_error.patch
FIX_BASE = $(FIX_DIR)/release-1.2-base.txt
FIX_TOP_WORK = $(FIX_WORK)/smmu
FIX_FINAL = $(FIX_TOP_WORK)/final
FIX_FINAL_FILES = $(foreach kind,odb def v sdc gds,$(FIX_FINAL)/smmu.$(kind))

# Masks that the fix may change: its nets are routed anew on Metal2 to
# Metal4, and Metal5 and the layers above stay as release 1.2 has them.
FIX_NET_LAYERS = Metal2-Metal4
FIX_MASKS = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4

# reference netlist: the fixed RTL synthesized on the updated kit
FIX_SYNTH = $(FIX_WORK)/synth
FIX_NETLIST = $(FIX_SYNTH)/smmu/smmu.v

$(FIX_DIGESTS)/rtl.sha256: DIGEST_FILES = $(TOP_FIXED_RTL)

ifneq ($(SYNTH_DIR),$(FIX_SYNTH))
$(FIX_NETLIST): $(ECO_KIT)/checked.txt $(SYNTH_DIGESTS)/smmu.sha256 $(FIX_DIGESTS)/rtl.sha256
	env -u MAKEFLAGS $(MAKE) $(DRY_RUN) --no-print-directory -f $(ROOT)/Makefile $@ \
	  SYNTH_DIR=$(FIX_SYNTH) CELL_SLOW_LIB=$(ECO_LIB_slow) THREADS=$(THREADS) TOP_RTL="$(TOP_FIXED_RTL)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE) $$(cut -d' ' -f1 $(ECO_KIT)/banned.txt | tr '\n' ' ')"
endif

fix-synth: $(FIX_NETLIST)

# The resynthesized netlist against release 1.2's after the kit update: the
# equivalence check of sign-off, run on the kit update's own configuration
# with the fixed reference, lists the registers whose next state the fix
# changes, which must be the cone that the patch names.
FIX_CONE = $(foreach bit,0 1 2 3 4 5 6 7,u_fault_writer.fq_prod[$(bit)]) u_fault_writer.irq
FIX_COMPARE = $(FIX_WORK)/compare

$(FIX_COMPARE)/differs.txt: $(FIX_NETLIST) $(ECO_TOP_FINAL)/smmu.def
	mkdir -p $(FIX_COMPARE)
	sed 's|^synth = .*|synth = "$(call from_root,$(FIX_NETLIST))"|' signoff/smmu-eco.layout.toml > $(FIX_COMPARE)/layout.toml
	grep -q '^synth = "$(call from_root,$(FIX_NETLIST))"' $(FIX_COMPARE)/layout.toml
	sed 's|signoff/smmu-eco.layout.toml|$(call from_root,$(FIX_COMPARE))/layout.toml|' signoff/smmu-eco.toml > $(FIX_COMPARE)/smmu-compare.toml
	signoff run -j $(THREADS) --only equiv --out $(FIX_COMPARE)/run $(call from_root,$(FIX_COMPARE))/smmu-compare.toml \
	  > $(FIX_COMPARE)/run.log 2>&1 || true
	@if grep -v '^differs registers ' $(FIX_COMPARE)/run/equiv/points.txt | grep -q .; then \
	  echo "the comparison left other points than changed registers, see $(FIX_COMPARE)/run/equiv/points.txt"; exit 1; fi
	awk '{ print $$3 }' $(FIX_COMPARE)/run/equiv/points.txt | sort > $@

fix-compare: $(FIX_COMPARE)/differs.txt
	@printf '%s\n' $(FIX_CONE) | sort > $(FIX_COMPARE)/cone.txt
	@if [ ! -s $< ]; then echo "FAIL  changed registers                          the comparison listed none"; exit 1; fi
	@if ! cmp -s $< $(FIX_COMPARE)/cone.txt; then \
	  echo "FAIL  changed registers                          not the patch's cone: $$(diff $(FIX_COMPARE)/cone.txt $< | grep '^[<>]' | paste -sd' ')"; exit 1; fi
	@echo "PASS  changed registers                          $$(wc -l < $<), as the patch names: $(FIX_CONE)"

# Release 1.2's base layers, rebuilt here from its sources, must equal those
# of its release build. The metal stage starts only from a copy that passed.
FIX_START = $(FIX_WORK)/release-1.2/smmu
FIX_BASE_CHECK = python3 -B $(ROOT)/flow/check/base_digest.py

$(FIX_START).odb $(FIX_START).def $(FIX_START).sdc &: $(ECO_TOP_FINAL)/smmu.odb $(ECO_TOP_FINAL)/smmu.def \
		$(ECO_TOP_FINAL)/smmu.sdc $(FIX_BASE) $(ROOT)/flow/check/base_digest.py
	mkdir -p $(dir $(FIX_START))
	rm -f $(FIX_START).odb $(FIX_START).def $(FIX_START).sdc
	$(FIX_BASE_CHECK) check --def $(ECO_TOP_FINAL)/smmu.def --digest $(FIX_BASE)
	for kind in odb def sdc; do cp $(ECO_TOP_FINAL)/smmu.$$kind $(FIX_START).$$kind || exit 1; done

fix-base: $(FIX_START).odb

# the committed digest, from the release build of release 1.2
fix-base-digest:
	$(FIX_BASE_CHECK) write --def $(FIX_BASE_FROM)/eco/smmu/final/smmu.def --digest $(FIX_BASE) \
	  --source-note "the top after the kit update, from the clean build of release 1.2 (commit 4f77425)"

# the metal-only stage of eco/metal.mk, in a work folder of its own
smmu-fix: $(FIX_START).odb $(FIX_START).def $(FIX_START).sdc $(FIX_PATCH) $(ECO_TU_VIEWS_DONE)
	env -u MAKEFLAGS $(MAKE) $(DRY_RUN) --no-print-directory -f $(ROOT)/Makefile smmu-metal \
	  METAL_WORK=$(FIX_WORK) METAL_TOP_FROM=$(FIX_START) METAL_TOP_PATCH=$(FIX_PATCH) METAL_NET_LAYERS=$(FIX_NET_LAYERS) \
	  THREADS=$(THREADS)

# slack of the changed registers' paths, before and after the fix
FIX_PATHS_REGISTERS = ^u_fault_writer[.](fq_prod|irq)
FIX_PATHS = $(FIX_TOP_WORK)/paths
FIX_PATHS_SETTINGS = FIX_PATHS_REGISTERS='$(FIX_PATHS_REGISTERS)' \
	$(call eco_top_libs,$(ECO_LIB_slow),$(ECO_LIB_fast),$(ECO_LIB_typ),$(ECO_TU_VIEWS),slow fast) $(eco_new_wires)

# $(call fix_paths,NAME,DATABASE)
fix_paths = ECO_OUT=$(FIX_PATHS) FIX_PATHS_NAME=$(1) FIX_PATHS_DB=$(2) $(FIX_PATHS_SETTINGS) \
	$(PNR_CMD) $(FIX_DIR)/paths.tcl > $(FIX_PATHS)/$(1).log 2>&1 || { tail -20 $(FIX_PATHS)/$(1).log; exit 1; }

$(FIX_PATHS)/paths.txt: $(FIX_START).odb $(FIX_FINAL)/smmu.odb $(FIX_DIR)/paths.tcl $(ECO_TU_VIEWS_DONE)
	mkdir -p $(FIX_PATHS)
	$(call fix_paths,before,$(FIX_START).odb)
	$(call fix_paths,after,$(FIX_FINAL)/smmu.odb)
	{ echo "register scene setup_before setup_after hold_before hold_after setup_start_after hold_start_after"; \
	  join -j1 <(awk '{ print $$1 "@" $$2, $$3, $$5 }' $(FIX_PATHS)/before.txt | sort) \
	    <(awk '{ print $$1 "@" $$2, $$3, $$4, $$5, $$6 }' $(FIX_PATHS)/after.txt | sort) \
	  | awk '{ split($$1, key, "@"); print key[1], key[2], $$2, $$4, $$3, $$6, $$5, $$7 }'; } > $@.part
	test $$(wc -l < $@.part) -eq $$(( $$(wc -l < $(FIX_PATHS)/after.txt) + 1 ))
	mv $@.part $@
	awk 'NR > 1 && ($$4 < 0 || $$6 < 0) { bad++ } END { print "changed paths:", NR - 1, "register scenes,", bad + 0, "below zero" }' $@

fix-paths: SHELL = /bin/bash
fix-paths: $(FIX_PATHS)/paths.txt
	@awk 'NR > 1 && ($$4 < 0 || $$6 < 0) { print "FAIL changed path", $$1, $$2; bad = 1 } END { exit bad }' $<
	@echo "PASS changed paths meet setup and hold in every scene"

$(FIX_PATHS)/paths.txt: SHELL = /bin/bash

# every GDS layer that differs from release 1.2's after the kit update
# The GDS is read by KLayout's Python module, which the environment's
# PYTHON_EXE holds.
FIX_PYTHON = $(if $(PYTHON_EXE),$(PYTHON_EXE),$(error PYTHON_EXE names no Python with KLayout's module))
FIX_MASK_DIFF = $(FIX_PYTHON) $(ROOT)/flow/check/mask_diff.py

fix-masks: $(FIX_FINAL)/smmu.gds $(ECO_TOP_FINAL)/smmu.gds
	$(FIX_MASK_DIFF) --reference $(ECO_TOP_FINAL)/smmu.gds --new $(FIX_FINAL)/smmu.gds \
	  --allowed $(FIX_MASKS) --report $(FIX_TOP_WORK)/masks.txt

# spares after the fix: those that the patch takes, and what the rest still reach
fix-spares: CHECK_TU_LEF = $(CHECK_ECO_TU_LEF)
fix-spares: $(FIX_FINAL)/smmu.def $(FIX_START).def $(CHECK_BANNED)
	@used=$$(awk '$$1 == "spare" { $$1 = ""; print }' $(FIX_PATCH)); \
	echo "figure: spares used by the fix, smmu: $$(echo $$used | wc -w) members:$$used"; \
	$(call spare_check,smmu,$<,--start $(FIX_START).def --used $$used)

# The project's own checks of make signoff, on the fixed top, with the
# partition as the kit update left it. Utilization is judged on release 1.2's
# placement, which the fix keeps.
FIX_CHECKS = smmu-scan-shift smmu-xcheck smmu-flat-timing smmu-targets smmu-antenna-strict
FIX_CHECK_SETTINGS = CHECK_WORK=$(FIX_WORK)/checks GATE_SIM_WORK=$(FIX_WORK)/gate_sim \
	CHECK_FINAL_smmu_tu=$(ECO_TU_FINAL) CHECK_FINAL_smmu=$(FIX_FINAL) CHECK_TU_LEF=$(ECO_TU_VIEWS)/smmu_tu.lef \
	CHECK_LIBS_slow="$(ECO_LIB_slow) $(SRAM_SLOW_LIBS)" CHECK_LIBS_fast="$(ECO_LIB_fast) $(SRAM_FAST_LIBS)" \
	CHECK_RCX_RULES_slow=$(ECO_RCX_RULES) CHECK_RCX_RULES_fast=$(ECO_RCX_RULES) CHECK_TECH_LEF=$(ECO_TECH_LEF) \
	CHECK_TU_PLACED=$(BUILD)/smmu_tu/def/3_6_place_repair_timing.def \
	CHECK_TOP_PLACED=$(BUILD)/smmu/def/3_6_place_repair_setup.def \
	GATE_TU_NETLIST=$(ECO_TU_FINAL)/smmu_tu.v GATE_TOP_NETLIST=$(FIX_FINAL)/smmu.v

fix-checks: $(FIX_FINAL_FILES) $(ECO_TU_VIEWS_DONE)
	mkdir -p $(FIX_WORK)/checks
	failed=; \
	for check in $(FIX_CHECKS); do \
	  env -u MAKEFLAGS $(MAKE) $(DRY_RUN) --no-print-directory -f $(ROOT)/Makefile $$check $(FIX_CHECK_SETTINGS) THREADS=$(THREADS) \
	    > $(FIX_WORK)/checks/$$check.log 2>&1 || failed="$$failed $$check"; \
	  grep -E '^(PASS|FAIL|MISSED|caught|figure:|SCAN SHIFT|RESET CHECK|GATE SIM|FAULT MISSED) ' $(FIX_WORK)/checks/$$check.log; \
	  grep -E '^smmu[_a-z-]*: ' $(FIX_WORK)/checks/$$check.log; \
	done; \
	for check in fix-base fix-compare fix-paths fix-masks fix-spares; do \
	  $(MAKE) --no-print-directory $$check > $(FIX_WORK)/checks/$$check.log 2>&1 || failed="$$failed $$check"; \
	  grep -E '^(PASS|FAIL|changed|figure:)|^[a-z_]+ ' $(FIX_WORK)/checks/$$check.log | tail -25; \
	done; \
	if [ -n "$$failed" ]; then echo "fix checks failed:$$failed"; exit 1; fi; \
	echo "fix checks passed"

# slew distributions of the fixed top on both extractions
fix-slews: $(FIX_FINAL_FILES) $(ECO_TU_VIEWS_DONE)
	env -u MAKEFLAGS $(MAKE) $(DRY_RUN) --no-print-directory -f $(ROOT)/Makefile smmu-slews \
	  $(FIX_CHECK_SETTINGS) THREADS=$(THREADS)

# Each bad input is the start or the fixed GDS with one edit, and the check
# must stop on it with the message given.
FIX_BAD = $(FIX_WORK)/bad
FIX_BAD_LOGS = $(FIX_BAD)/logs
FIX_BASE_BAD_CASES = moved fill_removed master added garbled
FIX_BASE_BAD_SAYS = base layers

$(FIX_BAD)/base.stamp: $(ECO_TOP_FINAL)/smmu.def $(ROOT)/tests/cases/checks/base_digest_bad.py
	mkdir -p $(@D)
	python3 -B $(ROOT)/tests/cases/checks/base_digest_bad.py --def $< --lef $(CELL_LEF) --out $(@D)
	touch $@

$(FIX_BAD)/masks.stamp: $(ECO_TOP_FINAL)/smmu.gds $(ROOT)/tests/cases/checks/mask_diff_bad.py
	mkdir -p $(@D)
	$(FIX_PYTHON) -B $(ROOT)/tests/cases/checks/mask_diff_bad.py --reference $< --out $(@D)
	touch $@

# $(call fix_expect_failure,NAME,CHECK,COMMAND)
fix_expect_failure = if { $(3); } > $(FIX_BAD_LOGS)/$(1).out 2>&1; then \
	  echo "MISSED  $(1): the check passed"; missed=1; \
	elif line=$$(grep -m1 '^FAIL  $(2)' $(FIX_BAD_LOGS)/$(1).out); then \
	  echo "caught  $(1): $$line"; \
	else \
	  echo "MISSED  $(1): the check failed, but not on '$(2)'"; missed=1; \
	fi;

# $(call fix_masks_run,GDS,ALLOWED,NAME,OPTIONS)
fix_masks_run = $(FIX_MASK_DIFF) --reference $(ECO_TOP_FINAL)/smmu.gds --new $(1) --allowed $(2) \
	--report $(FIX_BAD)/masks_$(3).txt $(4)

fix-bad-inputs: $(FIX_BAD)/base.stamp $(FIX_BAD)/masks.stamp $(FIX_COMPARE)/differs.txt
	@mkdir -p $(FIX_BAD_LOGS); missed=0; \
	$(foreach case,$(FIX_BASE_BAD_CASES),$(call fix_expect_failure,base_$(case),$(FIX_BASE_BAD_SAYS),\
	  $(FIX_BASE_CHECK) check --def $(FIX_BAD)/smmu_base_$(case).def --digest $(FIX_BASE))) \
	$(call fix_expect_failure,masks_activ,changed masks,$(call fix_masks_run,$(FIX_BAD)/smmu_activ.gds,$(FIX_MASKS),activ)) \
	$(call fix_expect_failure,masks_moved,changed masks,$(call fix_masks_run,$(FIX_BAD)/smmu_moved.gds,$(FIX_MASKS),moved)) \
	$(call fix_expect_failure,masks_cell,changed masks,$(call fix_masks_run,$(FIX_BAD)/smmu_cell_added.gds,Metal2,cell)) \
	$(call fix_expect_failure,masks_none,changed masks,$(call fix_masks_run,$(ECO_TOP_FINAL)/smmu.gds,$(FIX_MASKS),none)) \
	$(call fix_expect_failure,cone,changed registers,$(MAKE) --no-print-directory fix-compare FIX_CONE=u_fault_writer.irq) \
	if $(call fix_masks_run,$(FIX_BAD)/smmu_metal2.gds,Metal2,metal2) > $(FIX_BAD_LOGS)/masks_metal2.out 2>&1 \
	    && grep -qx 'masks changed: Metal2' $(FIX_BAD)/masks_metal2.txt; then \
	  echo "passed  masks_metal2: one Metal2 shape is reported as Metal2 alone"; \
	else echo "MISSED  masks_metal2: one Metal2 shape was not reported as Metal2 alone"; missed=1; fi; \
	exit $$missed

fix: smmu-fix fix-synth

# Release 1.3: the partition's set after the kit update, and the top with the
# metal-only fix, with its patch and the list of masks that differ from
# release 1.2's.
.PHONY: handoff-fix
handoff-fix: eco smmu-fix fix-masks
	env -u MAKEFLAGS $(MAKE) $(DRY_RUN) --no-print-directory -f $(ROOT)/Makefile handoff \
	  HANDOFF_DIR=$(BUILD)/handoff/fix SMMU_VIEWS=$(FIX_TOP_WORK)/views HANDOFF_SET=handoff-fix \
	  HANDOFF_TU_LAYOUT=$(ECO_TU_FINAL)/smmu_tu HANDOFF_TOP_LAYOUT=$(FIX_FINAL)/smmu \
	  HANDOFF_TU_VIEWS=$(ECO_TU_VIEWS) HANDOFF_TU_VIEWS_DONE=$(ECO_TU_VIEWS_DONE) \
	  HANDOFF_CONFIG_smmu_tu=signoff/smmu_tu-eco.toml HANDOFF_CONFIG_smmu=signoff/smmu-fix.toml \
	  HANDOFF_STEP_smmu_tu=smmu_tu-eco HANDOFF_STEP_smmu=smmu-fix HANDOFF_TU_VIEWS_STEP=smmu_tu-eco \
	  HANDOFF_LOGS_smmu_tu=$(ECO_TU_WORK)/logs/$(PLATFORM)/smmu_tu/$(ECO_VARIANT) \
	  HANDOFF_LOGS_smmu=$(FIX_TOP_WORK)/logs/$(PLATFORM)/smmu/$(METAL_VARIANT) \
	  HANDOFF_CONFIG_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_RCX_RULES=$(ECO_RCX_RULES) HANDOFF_TECH_LEF=$(ECO_TECH_LEF) \
	  HANDOFF_CELL_LIB_slow=$(ECO_LIB_slow) HANDOFF_CELL_LIB_fast=$(ECO_LIB_fast) HANDOFF_CELL_LIB_typ=$(ECO_LIB_typ) \
	  HANDOFF_EXTRA_smmu="$(call handoff_file,$(FIX_PATCH),smmu-fix,$(METAL_DIR)/metal.tcl,$(FIX_START).odb,$(FIX_TOP_WORK)/logs/$(PLATFORM)/smmu/$(METAL_VARIANT)/metal.log,) \
	    $(call handoff_file,$(FIX_TOP_WORK)/masks.txt,fix-masks,$(ROOT)/flow/check/mask_diff.py,$(ECO_TOP_FINAL)/smmu.gds+$(FIX_FINAL)/smmu.gds,$(FIX_WORK)/checks/fix-masks.log,)" \
	  $(if $(HANDOFF_AGAINST),HANDOFF_AGAINST=$(HANDOFF_AGAINST))

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build

include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/common/kit.mk

.PHONY: all synth model ci
all: synth

# A target whose recipe fails is removed, so that it never looks up to date.
.DELETE_ON_ERROR:

# content digests
# Each stage depends on a stamp that holds one digest of what it reads from the
# checkout and the kit, its settings and its tools' versions, with paths taken
# from the checkout's root. Every run brings the stamps up to date and rewrites
# one only when its digest changes, so that a new checkout over a kept build, or
# a touched file, redoes nothing. Outputs of other stages stay prerequisites by
# date.
from_root = $(subst $(ROOT)/,,$(1))

# $(call hash_files,FILES)
hash_files = $(shell cd $(ROOT) && hashes=$$(sha256sum $(call from_root,$(1))) \
	&& echo "$$hashes" | sha256sum | cut -d' ' -f1)$(if $(filter 0,$(.SHELLSTATUS)),,$(error cannot read $(1)))

# $(call digest_update,STAMP,FILES,SETTINGS)
# A file that is missing enters the digest as missing, so that make -n can
# look past a stage that has not yet written it. The stage itself then fails.
digest_update = $(shell mkdir -p $(dir $(1)) && cd $(ROOT) \
	&& { $(if $(2),sha256sum $(call from_root,$(2)) 2>&1;) printf '%s\n' '$(call from_root,$(3))'; } | sha256sum | cut -d' ' -f1 > $(1).new \
	&& { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); })$(if $(filter 0,$(.SHELLSTATUS)),,$(error cannot write $(1)))

# The recipe is made of functions alone, which make runs under -n as well and
# which print nothing. The + has make read the stamp's date again afterwards,
# where -n would otherwise take the stamp as new.
.PHONY: digest-force
digest-force:

%.sha256: digest-force
	+$(call digest_update,$@,$(DIGEST_FILES),$(DIGEST_SETTINGS))

# make -n carried into the inner runs that start without the outer flags
DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n)

# constraints source the sign-off command's helper
SDC_HELPER := /opt/signoff/sdc.tcl

# sources
COMMON_RTL := $(wildcard $(ROOT)/rtl/common/*.sv)
TU_RTL ?= $(wildcard $(ROOT)/rtl/tu/*.sv)
TOP_RTL ?= $(wildcard $(ROOT)/rtl/top/*.sv)
TU_SOURCES := $(COMMON_RTL) $(TU_RTL)
TOP_SOURCES := $(COMMON_RTL) $(TU_RTL) $(TOP_RTL)
UTLB_ENTRIES ?=

# each list is hashed once a run, for whichever stages read it
TU_RTL_DIGEST = $(eval TU_RTL_DIGEST := $$(call hash_files,$$(TU_SOURCES)))$(TU_RTL_DIGEST)
TOP_RTL_DIGEST = $(eval TOP_RTL_DIGEST := $$(call hash_files,$$(TOP_RTL)))$(TOP_RTL_DIGEST)

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_DIGESTS = $(SYNTH_DIR)/digests
TU_NETLIST := $(SYNTH_DIR)/smmu_tu/smmu_tu.v
TOP_NETLIST := $(SYNTH_DIR)/smmu/smmu.v

synth: $(TU_NETLIST) $(TOP_NETLIST)

.PHONY: synth-smmu_tu synth-smmu
synth-smmu_tu: $(TU_NETLIST)
synth-smmu: $(TOP_NETLIST)

TU_SYNTH_SETTINGS = SYNTH_TOP=smmu_tu SYNTH_SDC=$(ROOT)/constraints/smmu_tu_func.sdc \
	SYNTH_LIBS="$(CELL_SLOW_LIB)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RESETS=rst_n \
	SYNTH_PARAMETERS="$(if $(UTLB_ENTRIES),UTLB_ENTRIES=$(UTLB_ENTRIES))"

$(SYNTH_DIGESTS)/smmu_tu.sha256: DIGEST_FILES = $(ROOT)/constraints/smmu_tu_func.sdc $(SDC_HELPER) $(SYNTH_SCRIPT) \
	$(CELL_SLOW_LIB) $(TECH_LEF) $(CELL_LEF)
$(SYNTH_DIGESTS)/smmu_tu.sha256: DIGEST_SETTINGS = $(TU_RTL_DIGEST) $(TU_SYNTH_SETTINGS) $(SYNTH_VERSION)

$(TU_NETLIST): $(SYNTH_DIGESTS)/smmu_tu.sha256
	mkdir -p $(@D)
	$(TU_SYNTH_SETTINGS) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_SOURCES="$(TU_SOURCES)" \
	$(SYNTH_CMD) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	$(call cell_counts,$(@D)/cells.txt,$(@D)/counts.txt)

# the partition is a hardened block here, and the memories come as macros
TOP_SYNTH_SETTINGS = SYNTH_TOP=smmu SYNTH_SDC=$(ROOT)/constraints/smmu_func.sdc \
	SYNTH_LIBS="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RESETS="rst_n presetn" SYNTH_BLACKBOXES=smmu_tu

$(SYNTH_DIGESTS)/smmu.sha256: DIGEST_FILES = $(ROOT)/constraints/smmu_func.sdc $(SDC_HELPER) $(SYNTH_SCRIPT) \
	$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
$(SYNTH_DIGESTS)/smmu.sha256: DIGEST_SETTINGS = $(TU_RTL_DIGEST) $(TOP_RTL_DIGEST) $(TOP_SYNTH_SETTINGS) $(SYNTH_VERSION)

$(TOP_NETLIST): $(SYNTH_DIGESTS)/smmu.sha256
	mkdir -p $(@D)
	$(TOP_SYNTH_SETTINGS) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_SOURCES="$(TOP_SOURCES)" \
	$(SYNTH_CMD) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	$(call cell_counts,$(@D)/cells.txt,$(@D)/counts.txt)

# equivalence of the synthesized netlists
.PHONY: equiv-synth-smmu_tu equiv-synth-smmu
equiv-synth-smmu_tu: $(TU_NETLIST)
	$(call equivalence,$(BUILD)/equiv/synth_smmu_tu,smmu_tu,$<,$(TU_SOURCES),$(CELL_SLOW_LIB),clk,,$(SYNTH_DIR)/smmu_tu/stages)

equiv-synth-smmu: $(TOP_NETLIST)
	$(call equivalence,$(BUILD)/equiv/synth_smmu,smmu,$<,$(TOP_SOURCES),$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS),clk pclk,smmu_tu,$(SYNTH_DIR)/smmu/stages)

model:
	$(MAKE) -C model

# partition flow
include $(ROOT)/flow/smmu_tu/smmu_tu.mk

# top flow
-include $(ROOT)/flow/smmu/smmu.mk

# CI: the partition through global placement, its checks, then equivalence of
# that netlist with the RTL, which runs even when a check has failed
.PHONY: ci-smmu_tu
ci-smmu_tu: smmu_tu-global-place
	checks=0; $(MAKE) --no-print-directory smmu_tu-check || checks=1; \
	$(MAKE) --no-print-directory smmu_tu-equiv && exit $$checks

ci: ci-smmu_tu

# the project's own checks on the routed levels
-include $(ROOT)/flow/check/gate_sim.mk
-include $(ROOT)/flow/check/checks.mk

# kit update
-include $(ROOT)/eco/eco.mk
-include $(ROOT)/eco/metal.mk

# views for chip integration
-include $(ROOT)/flow/handoff.mk

# Sign-off from the sources: both levels to GDS and the kit-update ECO on
# them, the sign-off command on each level before and after the ECO, and the
# project's own checks. Every step runs even when an earlier one failed, and
# the target fails if any did.
SIGNOFF_DIR := $(BUILD)/signoff
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS ?= smmu_tu smmu smmu_tu-eco smmu-eco
SIGNOFF_CHECKS ?= smmu_tu-scan-shift smmu-scan-shift smmu_tu-xcheck smmu-xcheck \
	smmu-flat-timing smmu_tu-targets smmu-targets gate-sim-faults checks-bad-inputs \
	smmu-antenna-strict smmu_tu-spares smmu-spares eco-counts eco-checks smmu_tu-eco-spares smmu-eco-spares

.PHONY: layouts signoff
layouts: smmu_tu-final smmu_tu-floorplan-check smmu_tu-views smmu-final smmu-check

signoff:
	mkdir -p $(SIGNOFF_DIR)
	failed=; \
	$(MAKE) --no-print-directory layouts || failed="$$failed layouts"; \
	$(MAKE) --no-print-directory eco || failed="$$failed eco"; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$$config signoff/$$config.toml > $(SIGNOFF_DIR)/$$config.log 2>&1; \
	  tail -1 $(SIGNOFF_DIR)/$$config.log; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_DIR)/$$config.log || failed="$$failed signoff:$$config"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff passed"

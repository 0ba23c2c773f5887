ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build

include $(ROOT)/tools/tools.mk
include $(ROOT)/flow/common/kit.mk

.PHONY: all synth model ci
all: synth

# sources
COMMON_RTL := $(wildcard $(ROOT)/rtl/common/*.sv)
TU_RTL ?= $(wildcard $(ROOT)/rtl/tu/*.sv)
TOP_RTL ?= $(wildcard $(ROOT)/rtl/top/*.sv)
TU_SOURCES := $(COMMON_RTL) $(TU_RTL)
TOP_SOURCES := $(COMMON_RTL) $(TU_RTL) $(TOP_RTL)
UTLB_ENTRIES ?=

# synthesis
SYNTH_DIR := $(BUILD)/synth
TU_NETLIST := $(SYNTH_DIR)/smmu_tu/smmu_tu.v
TOP_NETLIST := $(SYNTH_DIR)/smmu/smmu.v

synth: $(TU_NETLIST) $(TOP_NETLIST)

.PHONY: synth-smmu_tu synth-smmu
synth-smmu_tu: $(TU_NETLIST)
synth-smmu: $(TOP_NETLIST)

$(TU_NETLIST): $(TU_SOURCES) $(ROOT)/constraints/smmu_tu_func.sdc $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	SYNTH_TOP=smmu_tu SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(TU_SOURCES)" SYNTH_SDC=$(ROOT)/constraints/smmu_tu_func.sdc \
	SYNTH_LIBS="$(CELL_SLOW_LIB)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RESETS=rst_n \
	SYNTH_PARAMETERS="$(if $(UTLB_ENTRIES),UTLB_ENTRIES=$(UTLB_ENTRIES))" \
	$(SYNTH_CMD) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	$(call cell_counts,$(@D)/cells.txt,$(@D)/counts.txt)

# the partition is a hardened block here, and the memories come as macros
$(TOP_NETLIST): $(TOP_SOURCES) $(ROOT)/constraints/smmu_func.sdc $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	SYNTH_TOP=smmu SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_SDC=$(ROOT)/constraints/smmu_func.sdc \
	SYNTH_LIBS="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_RESETS="rst_n presetn" SYNTH_BLACKBOXES=smmu_tu \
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

# views for chip integration
-include $(ROOT)/flow/handoff.mk

# Sign-off of both levels from the sources: layouts to GDS and the kit-update
# ECO on them, the sign-off command on the partition and then on the top,
# before and after the ECO, and the project's own checks on both. Every step
# runs even when an earlier one failed, and the target fails if any did.
SIGNOFF_DIR := $(BUILD)/signoff
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS ?= smmu_tu smmu smmu_tu-eco smmu-eco
SIGNOFF_CHECKS ?= smmu_tu-scan-shift smmu-scan-shift smmu_tu-xcheck smmu-xcheck \
	smmu-flat-timing smmu_tu-targets smmu-targets gate-sim-faults checks-bad-inputs \
	eco-counts eco-checks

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

GATE_CHECK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(GATE_CHECK_DIR)/../..)

include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/flow/common/kit.mk

# The routed netlists are read where the layout flow leaves them and are not
# prerequisites, so that a check never starts the flow again.
GATE_SIM_WORK ?= $(PROJECT_ROOT)/build/gate_sim
GATE_CASE ?= routed
GATE_RTL_CASE ?= rtl
GATE_TU_NETLIST ?= $(PROJECT_ROOT)/build/smmu_tu/final/smmu_tu.v
GATE_TOP_NETLIST ?= $(PROJECT_ROOT)/build/smmu/final/smmu.v
GATE_TU_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/tu/*.sv)
GATE_TOP_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv $(PROJECT_ROOT)/rtl/tu/*.sv $(PROJECT_ROOT)/rtl/top/*.sv)
GATE_BENCH = $(PROJECT_ROOT)/tb/gate
GATE_RESET_WINDOW ?= 1000

# kit models, read in place
GATE_CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_CELL_MODELS = $(GATE_CELL_MODEL_DIR)/sg13g2_stdcell.v $(GATE_CELL_MODEL_DIR)/sg13g2_udp.v
GATE_SRAM_MODELS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
# the memories' untimed model
GATE_SIM_DEFINES = FUNCTIONAL

# The clock tree has no delay in simulation, so the scan flops are replaced by
# models whose output settles a moment after the edge. Setting this empty runs
# the kit's own flop models instead.
GATE_FLOP_MODELS ?= $(GATE_BENCH)/sg13g2_sdfrbpq_1.v $(GATE_BENCH)/sg13g2_sdfrbpq_2.v

GATE_TU_BENCH = $(GATE_BENCH)/scan_shifter.sv $(GATE_BENCH)/smmu_tu_gate_tb.sv
GATE_TOP_BENCH = $(GATE_BENCH)/scan_shifter.sv $(GATE_BENCH)/smmu_gate_tb.sv

# chain plan of each level
GATE_TU_PLAN = --top smmu_tu --clock clk=0-3
GATE_TOP_PLAN = --top smmu --clock clk=0-19 --clock pclk=20 \
	--serve u_tu0=0-3 --serve u_tu1=4-7 --serve u_tu2=8-11 --serve u_tu3=12-15

# $(call gate_need,VERDICT,FILES): fails with a verdict line when an input is missing
define gate_need
	for file in $(2); do test -f $$file || { echo "$(1): no $$file"; exit 1; }; done
endef

# $(call gate_trace,WORK,PLAN,NETLISTS,LEVEL): the chain list in WORK/chains.txt
define gate_trace
	mkdir -p $(1)
	rm -f $(1)/chains.txt
	python3 $(GATE_CHECK_DIR)/scan_trace.py --cells $(GATE_CELL_MODEL_DIR)/sg13g2_stdcell.v $(2) \
	  --out $(1)/chains.txt $(3) > $(1)/trace.log 2>&1 || { \
	  verdict=$$(sed -n 's/^SCAN TRACE FAIL [^:]*: /SCAN SHIFT FAIL $(4): chain trace: /p' $(1)/trace.log | tail -1); \
	  echo "$${verdict:-SCAN SHIFT FAIL $(4): the chain trace stopped, see $(1)/trace.log}"; \
	  exit 1; }
endef

# $(call gate_run,WORK,SOURCES,LIBRARIES,TOP,ARGUMENTS,CHECK,LEVEL)
# Only a pass line together with a clean exit passes. A compile error, a crash
# or a run that ends without a verdict fails.
define gate_run
	mkdir -p $(1)
	printf '%s\n' $(call gate_sim_files,$(2),$(GATE_BENCH),$(GATE_SIM_DEFINES),$(3)) > $(1)/files.f
	status=0; start=$$(date +%s.%N); \
	$(call gate_sim,$(1)/files.f,$(4),$(5)) > $(1)/sim.log 2>&1 || status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	verdict=$$(grep -E '^$(6) (PASS|FAIL) ' $(1)/sim.log | tail -1); \
	echo "run time $$seconds s, exit $$status" >> $(1)/sim.log; \
	if [ $$status -eq 0 ] && echo "$$verdict" | grep -q '^$(6) PASS '; then echo "$$verdict"; exit 0; fi; \
	if [ -n "$$verdict" ] && echo "$$verdict" | grep -q '^$(6) FAIL '; then echo "$$verdict"; \
	else echo "$(6) FAIL $(7): the simulation ended with exit $$status and no verdict, see $(1)/sim.log"; fi; \
	exit 1
endef

.PHONY: smmu_tu-scan-shift smmu-scan-shift smmu_tu-xcheck smmu-xcheck smmu_tu-xcheck-rtl smmu-xcheck-rtl

smmu_tu-scan-shift:
	@$(call gate_need,SCAN SHIFT FAIL smmu_tu,$(GATE_TU_NETLIST))
	@$(call gate_trace,$(GATE_SIM_WORK)/$(GATE_CASE)/smmu_tu_scan,$(GATE_TU_PLAN),$(GATE_TU_NETLIST),smmu_tu)
	@$(call gate_run,$(GATE_SIM_WORK)/$(GATE_CASE)/smmu_tu_scan,$(GATE_FLOP_MODELS) $(GATE_TU_BENCH) $(GATE_TU_NETLIST), \
	  $(GATE_CELL_MODELS),smmu_tu_gate_tb,+check=scan +chains=$(GATE_SIM_WORK)/$(GATE_CASE)/smmu_tu_scan/chains.txt,SCAN SHIFT,smmu_tu)

smmu-scan-shift:
	@$(call gate_need,SCAN SHIFT FAIL smmu,$(GATE_TOP_NETLIST) $(GATE_TU_NETLIST))
	@$(call gate_trace,$(GATE_SIM_WORK)/$(GATE_CASE)/smmu_scan,$(GATE_TOP_PLAN),$(GATE_TOP_NETLIST) $(GATE_TU_NETLIST),smmu)
	@$(call gate_run,$(GATE_SIM_WORK)/$(GATE_CASE)/smmu_scan,$(GATE_FLOP_MODELS) $(GATE_TOP_BENCH) $(GATE_TOP_NETLIST) $(GATE_TU_NETLIST), \
	  $(GATE_CELL_MODELS) $(GATE_SRAM_MODELS),smmu_gate_tb,+check=scan +chains=$(GATE_SIM_WORK)/$(GATE_CASE)/smmu_scan/chains.txt,SCAN SHIFT,smmu)

smmu_tu-xcheck:
	@$(call gate_need,RESET CHECK FAIL smmu_tu,$(GATE_TU_NETLIST))
	@$(call gate_run,$(GATE_SIM_WORK)/$(GATE_CASE)/smmu_tu_reset,$(GATE_FLOP_MODELS) $(GATE_TU_BENCH) $(GATE_TU_NETLIST), \
	  $(GATE_CELL_MODELS),smmu_tu_gate_tb,+check=reset +window=$(GATE_RESET_WINDOW) $(GATE_BENCH_ARGUMENTS),RESET CHECK,smmu_tu)

smmu-xcheck:
	@$(call gate_need,RESET CHECK FAIL smmu,$(GATE_TOP_NETLIST) $(GATE_TU_NETLIST))
	@$(call gate_run,$(GATE_SIM_WORK)/$(GATE_CASE)/smmu_reset,$(GATE_FLOP_MODELS) $(GATE_TOP_BENCH) $(GATE_TOP_NETLIST) $(GATE_TU_NETLIST), \
	  $(GATE_CELL_MODELS) $(GATE_SRAM_MODELS),smmu_gate_tb,+check=reset +window=$(GATE_RESET_WINDOW) $(GATE_BENCH_ARGUMENTS),RESET CHECK,smmu)

# the same reset check on the RTL, which needs only the kit cells that it instantiates
smmu_tu-xcheck-rtl:
	@$(call gate_run,$(GATE_SIM_WORK)/$(GATE_RTL_CASE)/smmu_tu_reset,$(GATE_TU_BENCH) $(GATE_TU_RTL), \
	  $(GATE_CELL_MODELS),smmu_tu_gate_tb,+check=reset +window=$(GATE_RESET_WINDOW) $(GATE_BENCH_ARGUMENTS),RESET CHECK,smmu_tu)

smmu-xcheck-rtl:
	@$(call gate_run,$(GATE_SIM_WORK)/$(GATE_RTL_CASE)/smmu_reset,$(GATE_TOP_BENCH) $(GATE_TOP_RTL), \
	  $(GATE_CELL_MODELS) $(GATE_SRAM_MODELS),smmu_gate_tb,+check=reset +window=$(GATE_RESET_WINDOW) $(GATE_BENCH_ARGUMENTS),RESET CHECK,smmu)

# Faulty inputs, each of which its check must reject. A fault target fails as
# its check does, and gate-sim-faults passes only when every one of them fails.
GATE_FAULT_DIR = $(GATE_SIM_WORK)/faults
GATE_FAULT = python3 $(GATE_CHECK_DIR)/netlist_fault.py --cells $(GATE_CELL_MODEL_DIR)/sg13g2_stdcell.v
GATE_SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: smmu_tu-scan-shift-fault-swap smmu_tu-scan-shift-fault-cut smmu_tu-scan-shift-fault-gate \
	smmu_tu-scan-shift-fault-length smmu-scan-shift-fault-swap smmu-scan-shift-fault-clocks \
	smmu-scan-shift-fault-gate smmu_tu-xcheck-fault-reset smmu_tu-xcheck-fault-input \
	smmu-xcheck-fault-reset smmu-xcheck-fault-input gate-sim-faults

# two scan inputs swapped, one chain link cut, one clock gate left shut in shift
smmu_tu-scan-shift-fault-swap smmu_tu-scan-shift-fault-cut smmu_tu-scan-shift-fault-gate: smmu_tu-scan-shift-fault-%:
	@mkdir -p $(GATE_FAULT_DIR)/smmu_tu_$*
	@$(GATE_FAULT) --top smmu_tu $(GATE_FAULT_smmu_tu_$*) --out $(GATE_FAULT_DIR)/smmu_tu_$*/smmu_tu.v $(GATE_TU_NETLIST)
	@$(GATE_SUBMAKE) smmu_tu-scan-shift GATE_CASE=faults/smmu_tu_$* GATE_TU_NETLIST=$(GATE_FAULT_DIR)/smmu_tu_$*/smmu_tu.v

GATE_FAULT_smmu_tu_swap = --case swap-scan-inputs --bits 0,1
GATE_FAULT_smmu_tu_cut = --case cut-chain
GATE_FAULT_smmu_tu_gate = --case close-clock-gate

# a chain list that gives one chain a length one short of the netlist
smmu_tu-scan-shift-fault-length:
	@$(call gate_run,$(GATE_FAULT_DIR)/smmu_tu_length,$(GATE_FLOP_MODELS) $(GATE_TU_BENCH) $(GATE_TU_NETLIST), \
	  $(GATE_CELL_MODELS),smmu_tu_gate_tb,+check=scan +chains=$(PROJECT_ROOT)/tests/cases/gate_sim/smmu_tu_chains_short.txt,SCAN SHIFT,smmu_tu)

# two top chains swapped, a link across the clk and pclk chains, a shut clock gate
smmu-scan-shift-fault-swap smmu-scan-shift-fault-clocks smmu-scan-shift-fault-gate: smmu-scan-shift-fault-%:
	@mkdir -p $(GATE_FAULT_DIR)/smmu_$*
	@$(GATE_FAULT) --top smmu $(GATE_FAULT_smmu_$*) --out $(GATE_FAULT_DIR)/smmu_$*/smmu.v $(GATE_TOP_NETLIST)
	@$(GATE_SUBMAKE) smmu-scan-shift GATE_CASE=faults/smmu_$* GATE_TOP_NETLIST=$(GATE_FAULT_DIR)/smmu_$*/smmu.v

GATE_FAULT_smmu_swap = --case swap-scan-inputs --bits 16,17
GATE_FAULT_smmu_clocks = --case cross-clock-link
GATE_FAULT_smmu_gate = --case close-clock-gate

# a counter, or the APB request toggle, without its reset
smmu_tu-xcheck-fault-reset:
	@mkdir -p $(GATE_FAULT_DIR)/smmu_tu_reset
	@$(GATE_FAULT) --top smmu_tu --case drop-reset --register u_issue_control.reads \
	  --out $(GATE_FAULT_DIR)/smmu_tu_reset/smmu_tu.v $(GATE_TU_NETLIST)
	@$(GATE_SUBMAKE) smmu_tu-xcheck GATE_CASE=faults/smmu_tu_reset GATE_TU_NETLIST=$(GATE_FAULT_DIR)/smmu_tu_reset/smmu_tu.v

smmu-xcheck-fault-reset:
	@mkdir -p $(GATE_FAULT_DIR)/smmu_reset
	@$(GATE_FAULT) --top smmu --case drop-reset --register u_apb_bridge.request \
	  --out $(GATE_FAULT_DIR)/smmu_reset/smmu.v $(GATE_TOP_NETLIST)
	@$(GATE_SUBMAKE) smmu-xcheck GATE_CASE=faults/smmu_reset GATE_TOP_NETLIST=$(GATE_FAULT_DIR)/smmu_reset/smmu.v

# one input left unknown by the testbench
smmu_tu-xcheck-fault-input smmu-xcheck-fault-input: %-xcheck-fault-input:
	@$(GATE_SUBMAKE) $*-xcheck GATE_CASE=faults/$*_input GATE_BENCH_ARGUMENTS=+x_input

GATE_FAULT_TARGETS = smmu_tu-scan-shift-fault-swap smmu_tu-scan-shift-fault-cut smmu_tu-scan-shift-fault-gate \
	smmu_tu-scan-shift-fault-length smmu-scan-shift-fault-swap smmu-scan-shift-fault-clocks \
	smmu-scan-shift-fault-gate smmu_tu-xcheck-fault-reset smmu_tu-xcheck-fault-input \
	smmu-xcheck-fault-reset smmu-xcheck-fault-input

# A fault counts as caught only by a check's own failure line, so that a fault
# that could not be made, or a run that broke, is not taken for one found.
gate-sim-faults:
	@missed=0; for target in $(GATE_FAULT_TARGETS); do \
	  output=$$($(GATE_SUBMAKE) $$target 2>&1); status=$$?; \
	  verdict=$$(echo "$$output" | grep -E '^(SCAN SHIFT|RESET CHECK) FAIL ' | grep -v 'no verdict' | tail -1); \
	  if [ $$status -ne 0 ] && [ -n "$$verdict" ]; then echo "$$target: $$verdict"; \
	  else echo "FAULT MISSED $$target: $$(echo "$$output" | tail -1)"; missed=$$((missed + 1)); fi; \
	done; \
	if [ $$missed -eq 0 ]; then echo "GATE SIM FAULTS PASS: all $(words $(GATE_FAULT_TARGETS)) faulty inputs rejected"; \
	else echo "GATE SIM FAULTS FAIL: $$missed of $(words $(GATE_FAULT_TARGETS)) faulty inputs not rejected"; exit 1; fi

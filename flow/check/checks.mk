CHECK_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECK_ROOT := $(abspath $(CHECK_FLOW)/../..)
CHECK_WORK ?= $(CHECK_ROOT)/build/checks
CHECK_REPORTS = $(CHECK_WORK)/reports
CHECK_LOGS = $(CHECK_WORK)/logs
CHECK_CASES = $(CHECK_ROOT)/tests/cases/checks
CHECK_DIGESTS = $(CHECK_WORK)/digests
CHECK_THREADS = 4

# final layouts of the two levels
CHECK_FINAL_smmu_tu ?= $(CHECK_ROOT)/build/smmu_tu/final
CHECK_FINAL_smmu ?= $(CHECK_ROOT)/build/smmu/final
CHECK_TU_LEF ?= $(CHECK_ROOT)/build/smmu_tu/views/smmu_tu.lef
CHECK_LEFS_smmu_tu = $(TECH_LEF) $(CELL_LEF)
CHECK_LEFS_smmu = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CHECK_TU_LEF)
CHECK_PARTITIONS = u_tu0 u_tu1 u_tu2 u_tu3

# corners and modes
CHECK_CORNERS = slow fast
CHECK_MODES = func shift
CHECK_LIBS_slow = $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
CHECK_LIBS_fast = $(CELL_FAST_LIB) $(SRAM_FAST_LIBS)
CHECK_RCX_RULES_slow ?= $(PLATFORM_DIR)/rcx_patterns.rules
CHECK_RCX_RULES_fast ?= $(PLATFORM_DIR)/rcx_patterns.rules
# the technology LEF whose cut resistances the extraction takes
CHECK_TECH_LEF ?= $(TECH_LEF)

.PHONY: smmu-flat-timing smmu_tu-targets smmu-targets checks-bad-inputs

smmu-flat-timing smmu_tu-targets smmu-targets checks-bad-inputs $(CHECK_WORK)/%/extracted.stamp: THREADS = $(CHECK_THREADS)

# Each level's netlist and its parasitics at each corner, from its final database
$(CHECK_WORK)/smmu_tu/extracted.stamp: $(CHECK_FINAL_smmu_tu)/smmu_tu.odb
$(CHECK_WORK)/smmu/extracted.stamp: $(CHECK_FINAL_smmu)/smmu.odb

$(CHECK_DIGESTS)/extract.sha256: DIGEST_FILES = $(CHECK_FLOW)/extract.tcl $(CHECK_ROOT)/flow/common/cut_resistance.tcl $(CHECK_TECH_LEF) \
	$(foreach corner,$(CHECK_CORNERS),$(CHECK_RCX_RULES_$(corner)))
$(CHECK_DIGESTS)/extract.sha256: DIGEST_SETTINGS = $(CHECK_CORNERS) $(PNR_VERSION)

$(CHECK_WORK)/%/extracted.stamp: $(CHECK_DIGESTS)/extract.sha256
	mkdir -p $(@D)
	CHECK_DB=$(filter %.odb,$^) CHECK_LEVEL=$* CHECK_NETLIST=$(@D)/$*.v CHECK_SPEF_DIR=$(@D) CHECK_CORNERS="$(CHECK_CORNERS)" \
	  $(foreach corner,$(CHECK_CORNERS),CHECK_RCX_RULES_$(corner)=$(CHECK_RCX_RULES_$(corner))) CHECK_TECH_LEF=$(CHECK_TECH_LEF) \
	  $(PNR_CMD) $(CHECK_FLOW)/extract.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	touch $@

# The top is read flat, with each partition instance as the partition's own
# netlist and parasitics.
check_env_smmu_tu = CHECK_NETLISTS="$(CHECK_WORK)/smmu_tu/smmu_tu.v"
check_env_smmu = CHECK_NETLISTS="$(CHECK_WORK)/smmu/smmu.v $(CHECK_WORK)/smmu_tu/smmu_tu.v" \
	CHECK_PARTITION_SPEF=$(CHECK_WORK)/smmu_tu/smmu_tu_$(1).spef CHECK_PARTITION_PATHS="$(CHECK_PARTITIONS)"

# $(call check_session,SCRIPT,LEVEL,MODE,CORNER,TAG,SETTINGS): one timing
# session, which prints its verdicts; later settings replace the defaults.
check_session = name=$(2)_$(3)_$(4)_$(1)$(5); \
	env -u TIMING_VIEW CHECK_LEVEL=$(2) CHECK_MODE=$(3) CHECK_CORNER=$(4) CHECK_LIBS="$(CHECK_LIBS_$(4))" \
	  CHECK_SPEF=$(CHECK_WORK)/$(2)/$(2)_$(4).spef CHECK_SDC=$(CHECK_ROOT)/constraints/$(2)_$(3).sdc \
	  $(call check_env_$(2),$(4)) CHECK_REPORT=$(CHECK_REPORTS)/$$name.txt $(6) \
	  $(PNR_CMD) $(CHECK_FLOW)/$(1).tcl > $(CHECK_LOGS)/$$name.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|figure:) ' $(CHECK_LOGS)/$$name.log; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(CHECK_LOGS)/$$name.log; then \
	  echo "FAIL  $(1), $(2) $(3) $(4): the session stopped with status $$status, see $(CHECK_LOGS)/$$name.log"; \
	fi; [ $$status -eq 0 ]

check_sessions = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
	{ $(call check_session,$(1),$(2),$(mode),$(corner)); } || failed=1;))

smmu-flat-timing: $(CHECK_WORK)/smmu/extracted.stamp $(CHECK_WORK)/smmu_tu/extracted.stamp
	@mkdir -p $(CHECK_REPORTS) $(CHECK_LOGS); failed=0; \
	$(call check_sessions,flat_timing,smmu) \
	exit $$failed

smmu_tu-targets: $(CHECK_WORK)/smmu_tu/extracted.stamp $(CHECK_FINAL_smmu_tu)/smmu_tu.def
	@mkdir -p $(CHECK_REPORTS) $(CHECK_LOGS); failed=0; \
	python3 -B $(CHECK_FLOW)/utilization.py --level smmu_tu --stage placed --def $(CHECK_TU_PLACED) --lef $(CHECK_LEFS_smmu_tu) || failed=1; \
	python3 -B $(CHECK_FLOW)/utilization.py --level smmu_tu --stage final --def $(CHECK_FINAL_smmu_tu)/smmu_tu.def --lef $(CHECK_LEFS_smmu_tu) || failed=1; \
	python3 -B $(CHECK_FLOW)/hold_cells.py --level smmu_tu --def $(CHECK_FINAL_smmu_tu)/smmu_tu.def --lef $(CHECK_LEFS_smmu_tu) || failed=1; \
	$(call check_sessions,clock_arrivals,smmu_tu) \
	$(call check_sessions,clock_slew,smmu_tu) \
	exit $$failed

smmu-targets: $(CHECK_WORK)/smmu/extracted.stamp $(CHECK_WORK)/smmu_tu/extracted.stamp $(CHECK_FINAL_smmu)/smmu.def
	@mkdir -p $(CHECK_REPORTS) $(CHECK_LOGS); failed=0; \
	python3 -B $(CHECK_FLOW)/utilization.py --level smmu --stage placed --def $(CHECK_TOP_PLACED) --lef $(CHECK_LEFS_smmu) || failed=1; \
	python3 -B $(CHECK_FLOW)/utilization.py --level smmu --stage final --def $(CHECK_FINAL_smmu)/smmu.def --lef $(CHECK_LEFS_smmu) || failed=1; \
	python3 -B $(CHECK_FLOW)/channels.py --def $(CHECK_FINAL_smmu)/smmu.def --lef $(CHECK_LEFS_smmu) || failed=1; \
	python3 -B $(CHECK_FLOW)/hold_cells.py --level smmu --def $(CHECK_FINAL_smmu)/smmu.def --lef $(CHECK_LEFS_smmu) || failed=1; \
	$(call check_sessions,clock_arrivals,smmu) \
	$(call check_sessions,clock_slew,smmu) \
	$(call check_sessions,macro_hold,smmu) \
	exit $$failed

# Spare cells of both levels, on the final layouts and on those after the
# kit update, which must keep every spare where the signed-off layout had it.
CHECK_ECO_WORK ?= $(CHECK_ROOT)/build/eco
CHECK_ECO_TU_LEF ?= $(CHECK_ECO_WORK)/smmu_tu/views/smmu_tu.lef
CHECK_BANNED ?= $(CHECK_ECO_WORK)/kit/banned.txt
CHECK_SPARE_MIX = nand2=sg13g2_nand2_2 nor2=sg13g2_nor2_2 xor2=sg13g2_xor2_1 mux2=sg13g2_mux2_2 \
	a21oi=sg13g2_a21oi_2 o21ai=sg13g2_o21ai_1 inv0=sg13g2_inv_2 inv1=sg13g2_inv_2 buf=sg13g2_buf_2 \
	tiehi=sg13g2_tiehi tielo=sg13g2_tielo dff=sg13g2_sdfrbpq_1
CHECK_SPARE_REACH = 100
CHECK_SPARE_NEAR_smmu_tu = 'pending buffer=^u_pending\.' 'link port=^(miss|fill)_|^u_(miss|fill)_gate\.'
CHECK_SPARE_NEAR_smmu = 'register file=^u_regs\.' 'fault-queue writer=^u_fault_writer\.'

# $(call spare_check,LEVEL,DEF,OPTIONS)
spare_check = python3 -B $(CHECK_FLOW)/spares.py --level $(1) --def $(2) --lef $(CHECK_LEFS_$(1)) \
	--mix $(CHECK_SPARE_MIX) --banned $(CHECK_BANNED) --reach $(CHECK_SPARE_REACH) --near $(CHECK_SPARE_NEAR_$(1)) $(3)

.PHONY: smmu_tu-spares smmu-spares smmu_tu-eco-spares smmu-eco-spares

smmu_tu-spares: $(CHECK_FINAL_smmu_tu)/smmu_tu.def $(CHECK_BANNED)
	@$(call spare_check,smmu_tu,$<)

smmu-spares: $(CHECK_FINAL_smmu)/smmu.def $(CHECK_BANNED)
	@$(call spare_check,smmu,$<)

smmu_tu-eco-spares: $(CHECK_ECO_WORK)/smmu_tu/final/smmu_tu.def $(CHECK_ECO_WORK)/smmu_tu/start/smmu_tu.def $(CHECK_BANNED)
	@$(call spare_check,smmu_tu,$<,--start $(word 2,$^))

smmu-eco-spares: CHECK_TU_LEF = $(CHECK_ECO_TU_LEF)
smmu-eco-spares: $(CHECK_ECO_WORK)/smmu/final/smmu.def $(CHECK_ECO_WORK)/smmu/start/smmu.def $(CHECK_BANNED)
	@$(call spare_check,smmu,$<,--start $(word 2,$^))

# the integration notes' table of spare clusters, from the layouts after the kit update
SPARE_TABLE ?= $(CHECK_ROOT)/doc/spare_clusters.inc

.PHONY: spare-table
spare-table: $(CHECK_ECO_WORK)/smmu_tu/final/smmu_tu.def $(CHECK_ECO_WORK)/smmu/final/smmu.def
	python3 -B $(CHECK_FLOW)/spare_table.py --def $(word 1,$^) $(word 2,$^) --level smmu_tu smmu \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(CHECK_ECO_TU_LEF) --command "make spare-table" --out $(SPARE_TABLE)

# Bad inputs: each check must fail on one, in the check that it names. The
# placed DEFs are read as the levels' DEF targets left them.
CHECK_BAD = $(CHECK_WORK)/bad
CHECK_TOP_PLACED ?= $(CHECK_ROOT)/build/smmu/def/3_6_place_repair_setup.def
CHECK_TU_PLACED ?= $(CHECK_ROOT)/build/smmu_tu/def/3_6_place_repair_timing.def

$(CHECK_DIGESTS)/bad_inputs.sha256: DIGEST_FILES = $(CHECK_CASES)/bad_inputs.py

$(CHECK_BAD)/made.stamp: $(CHECK_DIGESTS)/bad_inputs.sha256 $(CHECK_WORK)/smmu/extracted.stamp \
		$(CHECK_WORK)/smmu_tu/extracted.stamp $(CHECK_FINAL_smmu)/smmu.def $(CHECK_FINAL_smmu_tu)/smmu_tu.def
	python3 -B $(CHECK_CASES)/bad_inputs.py --top-def $(CHECK_FINAL_smmu)/smmu.def --tu-def $(CHECK_FINAL_smmu_tu)/smmu_tu.def \
	  --top-placed $(CHECK_TOP_PLACED) --tu-placed $(CHECK_TU_PLACED) \
	  --top-netlist $(CHECK_WORK)/smmu/smmu.v --tu-netlist $(CHECK_WORK)/smmu_tu/smmu_tu.v \
	  --tu-spef $(CHECK_WORK)/smmu_tu/smmu_tu_slow.spef --out $(@D)
	touch $@

# $(call expect_failure,NAME,CHECK,COMMAND)
expect_failure = if { $(3); } > $(CHECK_LOGS)/bad_$(1).out 2>&1; then \
	  echo "MISSED  $(1): the checks passed"; missed=1; \
	elif line=$$(grep -m1 '^FAIL  $(2)' $(CHECK_LOGS)/bad_$(1).out); then \
	  echo "caught  $(1): $$line"; \
	else \
	  echo "MISSED  $(1): a check failed, but not '$(2)'"; missed=1; \
	fi;

checks-bad-inputs: $(CHECK_BAD)/made.stamp $(CHECK_BANNED)
	@mkdir -p $(CHECK_REPORTS) $(CHECK_LOGS); missed=0; \
	$(call expect_failure,channel,channels between partitions,\
	  python3 -B $(CHECK_FLOW)/channels.py --def $(CHECK_BAD)/smmu_channel.def --lef $(CHECK_LEFS_smmu)) \
	$(call expect_failure,utilization,utilization,\
	  python3 -B $(CHECK_FLOW)/utilization.py --level smmu --stage placed --def $(CHECK_BAD)/smmu_rows.def --lef $(CHECK_LEFS_smmu)) \
	$(call expect_failure,hold_area,hold buffers,\
	  python3 -B $(CHECK_FLOW)/hold_cells.py --level smmu_tu --def $(CHECK_BAD)/smmu_tu_hold.def --lef $(CHECK_LEFS_smmu_tu)) \
	$(call expect_failure,floorplan_pin,pin sides,\
	  python3 -B $(CHECK_FLOW)/floorplan_check.py --level smmu --def $(CHECK_BAD)/smmu_placed_pin.def \
	    --config $(CHECK_ROOT)/flow/smmu/config.mk --lef $(CHECK_LEFS_smmu)) \
	$(call expect_failure,floorplan_flip,SRAMs R0 or MX,\
	  python3 -B $(CHECK_FLOW)/floorplan_check.py --level smmu --def $(CHECK_BAD)/smmu_placed_flip.def \
	    --config $(CHECK_ROOT)/flow/smmu/config.mk --lef $(CHECK_LEFS_smmu)) \
	$(call expect_failure,floorplan_partition_pin,pin sides,\
	  python3 -B $(CHECK_FLOW)/floorplan_check.py --level smmu_tu --def $(CHECK_BAD)/smmu_tu_placed_pin.def \
	    --config $(CHECK_ROOT)/flow/smmu_tu/config.mk --lef $(CHECK_LEFS_smmu_tu)) \
	$(call expect_failure,spef_path,flat read,\
	  $(call check_session,flat_timing,smmu,func,slow,_bad_path,CHECK_PARTITION_PATHS="u_tu0 u_tu1 u_tu2 u_tu9")) \
	$(call expect_failure,spef_missing,flat read,\
	  $(call check_session,flat_timing,smmu,func,slow,_bad_missing,CHECK_PARTITION_SPEF=$(CHECK_BAD)/missing.spef)) \
	$(call expect_failure,spef_cut,flat read,\
	  $(call check_session,flat_timing,smmu,func,slow,_bad_cut,CHECK_PARTITION_SPEF=$(CHECK_BAD)/smmu_tu_cut.spef)) \
	$(call expect_failure,setup,flat setup,\
	  $(call check_session,flat_timing,smmu,func,slow,_bad_setup,CHECK_SDC=$(CHECK_CASES)/smmu_func_setup_margin.sdc)) \
	$(call expect_failure,hold,flat hold,\
	  $(call check_session,flat_timing,smmu,func,fast,_bad_hold,CHECK_SDC=$(CHECK_CASES)/smmu_func_hold_margin.sdc)) \
	$(call expect_failure,unconstrained,constraints complete,\
	  $(call check_session,flat_timing,smmu,func,slow,_bad_irq,CHECK_SDC=$(CHECK_CASES)/smmu_func_open_irq.sdc)) \
	$(call expect_failure,macro_advance,macro clock advance,\
	  $(call check_session,clock_arrivals,smmu,func,slow,_bad_memory_clock,\
	    CHECK_NETLISTS="$(CHECK_BAD)/smmu_slow_memory_clock.v $(CHECK_WORK)/smmu_tu/smmu_tu.v")) \
	$(call expect_failure,partition_clock,partition registers against,\
	  $(call check_session,clock_arrivals,smmu,func,slow,_bad_partition_clock,\
	    CHECK_NETLISTS="$(CHECK_WORK)/smmu/smmu.v $(CHECK_BAD)/smmu_tu_slow_clock.v")) \
	$(call expect_failure,clock_cut,clocked registers,\
	  $(call check_session,clock_arrivals,smmu_tu,func,slow,_bad_cut,CHECK_SDC=$(CHECK_CASES)/smmu_tu_func_clock_cut.sdc)) \
	$(call expect_failure,clock_slew,clock-pin slew,\
	  $(call check_session,clock_slew,smmu,func,slow,_bad_limit,CHECK_SDC=$(CHECK_CASES)/smmu_func_clock_slew.sdc)) \
	$(call expect_failure,antenna,strict antenna,\
	  python3 -B $(CHECK_CASES)/antenna_bad_gds.py --out $(CHECK_BAD)/antenna.gds && \
	  python3 -B $(CHECK_FLOW)/antenna_strict.py --gds $(CHECK_BAD)/antenna.gds --top antenna_bad \
	    --work $(CHECK_BAD)/antenna --threads 1 --timeout 600) \
	$(call expect_failure,partition_outputs,partition outputs,\
	  python3 -B $(CHECK_ROOT)/flow/common/partition_outputs.py --def $(CHECK_TU_PLACED) --lef $(CHECK_TECH_LEF) \
	    --out $(CHECK_BAD)/partition_outputs.tsv) \
	$(call expect_failure,macro_hold,macro input hold,\
	  $(call check_session,macro_hold,smmu,func,fast,_bad_hold,CHECK_SDC=$(CHECK_CASES)/smmu_func_hold_margin.sdc)) \
	$(call expect_failure,spare_hole,spare reach,$(call spare_check,smmu,$(CHECK_BAD)/smmu_spare_hole.def)) \
	$(call expect_failure,spare_moved,spares kept,\
	  $(call spare_check,smmu_tu,$(CHECK_BAD)/smmu_tu_spare_moved.def,--start $(CHECK_FINAL_smmu_tu)/smmu_tu.def)) \
	$(call expect_failure,spare_banned,spare masters,$(call spare_check,smmu_tu,$(CHECK_BAD)/smmu_tu_spare_banned.def)) \
	$(call expect_failure,spare_open,spare inputs tied,$(call spare_check,smmu_tu,$(CHECK_BAD)/smmu_tu_spare_open.def)) \
	$(call expect_failure,spare_joined,spare outputs open,$(call spare_check,smmu_tu,$(CHECK_BAD)/smmu_tu_spare_joined.def)) \
	exit $$missed

# slew at the loads of every net, by bins, for the records
.PHONY: smmu_tu-slews smmu-slews
smmu_tu-slews smmu-slews: THREADS = $(CHECK_THREADS)
smmu_tu-slews: $(CHECK_WORK)/smmu_tu/extracted.stamp
	@mkdir -p $(CHECK_REPORTS) $(CHECK_LOGS); failed=0; \
	$(call check_sessions,slew_report,smmu_tu) \
	exit $$failed

smmu-slews: $(CHECK_WORK)/smmu/extracted.stamp $(CHECK_WORK)/smmu_tu/extracted.stamp
	@mkdir -p $(CHECK_REPORTS) $(CHECK_LOGS); failed=0; \
	$(call check_sessions,slew_report,smmu) \
	exit $$failed

# cell counts by class, placed and routed
CELLS_WORK ?= $(CHECK_WORK)/cells
CELLS_SYNTH ?= $(CHECK_ROOT)/build/synth

.PHONY: smmu_tu-cells smmu-cells

smmu_tu-cells: $(CHECK_TU_PLACED) $(CHECK_FINAL_smmu_tu)/smmu_tu.def
	@mkdir -p $(CELLS_WORK)
	python3 -B $(CHECK_FLOW)/cell_classes.py --level smmu_tu --placed $(CHECK_TU_PLACED) \
	  --routed $(CHECK_FINAL_smmu_tu)/smmu_tu.def --lef $(CHECK_LEFS_smmu_tu) \
	  --synth $(CELLS_SYNTH)/smmu_tu --save $(CELLS_WORK)/smmu_tu.json

smmu-cells: smmu_tu-cells $(CHECK_TOP_PLACED) $(CHECK_FINAL_smmu)/smmu.def
	python3 -B $(CHECK_FLOW)/cell_classes.py --level smmu --placed $(CHECK_TOP_PLACED) \
	  --routed $(CHECK_FINAL_smmu)/smmu.def --lef $(CHECK_LEFS_smmu) \
	  --synth $(CELLS_SYNTH)/smmu --save $(CELLS_WORK)/smmu.json
	python3 -B $(CHECK_FLOW)/cell_classes.py --list-table $(CELLS_WORK)/smmu_tu.json $(CELLS_WORK)/smmu.json

# The sign-off command's antenna check reads the partitions as abstracts, so
# the stricter form of the kit's deck runs on the top's merged GDS.
.PHONY: smmu-antenna-strict
smmu-antenna-strict: $(CHECK_FINAL_smmu)/smmu.gds
	@mkdir -p $(CHECK_WORK)/antenna
	python3 -B $(CHECK_FLOW)/antenna_strict.py --gds $< --top smmu --work $(CHECK_WORK)/antenna/smmu \
	  --threads $(CHECK_THREADS) --timeout 5400

# power by group on the workload run, from each configuration's power check
POWER_RUNS ?= $(CHECK_ROOT)/build/signoff
POWER_TABLE ?= power/instances.tsv
POWER_CONFIGS = smmu_tu smmu smmu_tu-eco smmu-eco
POWER_BAD = $(CHECK_BAD)/power
power_partition_smmu = smmu_tu
power_partition_smmu-eco = smmu_tu-eco

# $(call power_groups,CONFIG,INSTANCES,REPORT)
power_groups = python3 -B $(CHECK_FLOW)/power_groups.py --instances $(2) --report $(3) \
	$(if $(power_partition_$(1)),--partition-report $(POWER_RUNS)/$(power_partition_$(1))/report.json)

.PHONY: power-groups
power-groups:
	@mkdir -p $(CHECK_LOGS) $(POWER_BAD); failed=0; missed=0; \
	$(foreach config,$(POWER_CONFIGS),\
	  { $(call power_groups,$(config),$(POWER_RUNS)/$(config)/$(POWER_TABLE),$(POWER_RUNS)/$(config)/report.json); } || failed=1;) \
	python3 -B $(CHECK_CASES)/power_bad_tables.py --instances $(POWER_RUNS)/smmu/$(POWER_TABLE) --out $(POWER_BAD) || failed=1; \
	$(call expect_failure,power_total,power groups,\
	  $(call power_groups,smmu,$(POWER_BAD)/raised_sram.tsv,$(POWER_RUNS)/smmu/report.json)) \
	$(call expect_failure,power_row,power groups,\
	  $(call power_groups,smmu,$(POWER_BAD)/cut_row.tsv,$(POWER_RUNS)/smmu/report.json)) \
	$(call expect_failure,power_missing,power groups,\
	  $(call power_groups,smmu,$(POWER_RUNS)/smmu/$(POWER_TABLE),$(POWER_BAD)/missing.json)) \
	[ $$failed -eq 0 ] && [ $$missed -eq 0 ]

# SRAM enables on the top's workload run, counted by a module bound into the testbench
ENABLES_WORK ?= $(CHECK_WORK)/enables
ENABLES_RUN ?= +test=workload
ENABLES_SOURCES = $(CHECK_ROOT)/tests/cases/enables/smmu_enable_count.sv \
	$(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print(" ".join(design["files"] + design["bench"]["files"]))' $(CHECK_ROOT)/designs/smmu.json)

.PHONY: sram-enables
sram-enables:
	@mkdir -p $(ENABLES_WORK)
	@printf '%s\n' $(call gate_sim_files,$(ENABLES_SOURCES),,$(GATE_SIM_DEFINES),$(GATE_SRAM_MODELS) $(GATE_CELL_MODELS)) \
	  > $(ENABLES_WORK)/files.f
	@cd $(CHECK_ROOT) && $(call gate_sim,$(ENABLES_WORK)/files.f,smmu_tb,$(ENABLES_RUN) +period_ns=8.695) \
	  > $(ENABLES_WORK)/run.log 2>&1; status=$$?; \
	grep '^ENABLES' $(ENABLES_WORK)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(ENABLES_WORK)/run.log || grep -q '^ENABLES FAIL' $(ENABLES_WORK)/run.log \
	    || ! grep -q '^ENABLES cycles' $(ENABLES_WORK)/run.log; then \
	  echo "FAIL  SRAM enables: the count did not finish on a passing run, see $(ENABLES_WORK)/run.log"; exit 1; \
	fi

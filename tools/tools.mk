TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

THREADS ?= 6

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

# synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_REF_CMD = $(SYNTH_EXE) ref
SYNTH_COUNT_CMD = $(SYNTH_EXE) counts
SYNTH_VERSION = $(eval SYNTH_VERSION := $$(shell $(SYNTH_EXE) --version 2>&1))$(SYNTH_VERSION)

# the router runs the flow's stock scripts
PNR_EXE := /usr/local/bin/laypnr
export OPENROAD_EXE := $(PNR_EXE)
PNR_CMD = $(PNR_EXE) -no_init -threads $(THREADS) -exit
PNR_VERSION = $(eval PNR_VERSION := $$(shell $(PNR_EXE) -version 2>&1))$(PNR_VERSION)
# the flow's scripts print no version, so their digest stands in for one
FLOW_VERSION = $(eval FLOW_VERSION := $$(call hash_files,$(FLOW_HOME)/Makefile \
	$(wildcard $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/scripts/*.sh $(FLOW_HOME)/scripts/*.mk)))$(FLOW_VERSION)

# pictures come from the open tool, which reads the router's DEF but not its database
VIEW_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# simulator
SIM_EXE := poppy
SIM_CMD = $(SIM_EXE) sim

# gate-level simulation
# Runs are four-state from X, without timing, on one simulation thread and
# three build threads. A file given as a library supplies only the modules
# that no source defines, so a source can stand in for a kit cell model.
GATE_SIM_SEED ?= 1
GATE_SIM_OPTIONS = -nospecify --threads 1 --build-threads 3 --seed $(GATE_SIM_SEED)
# $(call gate_sim_files,SOURCES,INCLUDE_DIRS,DEFINES,LIBRARIES): lines of a file list
gate_sim_files = $(foreach dir,$(2),+incdir+$(dir)) $(foreach name,$(3),+define+$(name)) $(1) \
	$(foreach library,$(4),-v $(library))
# $(call gate_sim,FILE_LIST,TOP,BENCH_ARGUMENTS)
gate_sim = $(SIM_CMD) -f $(1) --top $(2) $(GATE_SIM_OPTIONS) $(3)

# equivalence
EQUIV_EXE := eqcheck
EQUIV_JOB := $(TOOLS_DIR)/equiv.yaml.in
EQUIV_WALL_S ?= 1800

# $(call equivalence,WORK,TOP,NETLIST,SOURCES,LIBS,CLOCKS,BLACKBOXES,STAGES)
# The checker refuses linked paths and inputs in its working folder, so it runs
# in the resolved folder with its inputs one level below. The scan outputs leave
# both sides, because only the netlist has chains.
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_REF_CMD) --top $(2) $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) \
	  --remove-port scan_out --findings $(1)/in/ref.found -o $(1)/in/ref.v $(4)
	touch $(1)/in/ref.v.boxes
	tclsh $(TOOLS_DIR)/../flow/common/drop_ports.tcl $(3) $(1)/in/net.v $(2) scan_out
	cp -r $(8) $(1)/in/stages
	sed -e "s|@TOP@|$(2)|g" -e "s|@LIBS@|$(call yaml_list,$(5))|" -e "s|@CLOCKS@|$(call yaml_list,$(6))|" \
	  -e "s|@CONTROL@|$(if $(word 2,$(6)),off,on)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(THREADS)|" \
	  $(EQUIV_JOB) > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_EXE) --config job.yaml
endef

# $(call cell_counts,CELL_REPORT,OUTPUT): cells of the level's own logic, with and
# without buffers, from the synthesis cell report; macros and blocks apart
define cell_counts
	awk '$$1 ~ /^[0-9]+$$/ && $$2 ~ /^[0-9.]+$$/ && NF == 3 && $$3 != "cells" { \
	    if ($$3 ~ /^RM_/) macros += $$1; else if ($$3 !~ /^sg13g2_/) blocks += $$1; \
	    else { logic += $$1; area += $$2; if ($$3 ~ /^sg13g2_buf_/) buffers += $$1 } } \
	  END { if (logic == 0) exit 1; \
	    printf "cells %d\nbuffers %d\ncells_without_buffers %d\ncell_area_um2 %.1f\nmacros %d\nblocks %d\n", \
	      logic, buffers, logic - buffers, area, macros, blocks }' $(1) > $(2)
	cat $(2)
endef

# The router's tree builder spends skew on data paths unless a limit is given,
# so the bound goes in as its own option beside the stock tree settings.
PNR_CTS_ARGS = -max_skew $(CTS_MAX_SKEW)

# By default the router's hold repair also pads ends that already meet the hold
# margin, by an allowance of its own. Those ends are left alone, so that hold
# cells go only where the margin is missed.
export PNR_HOLD_ARGS = -hold_missed_only
export PNR_NET_LAYERS_TCL := $(abspath $(TOOLS_DIR)/net_layers.tcl)

# The router ends a route by itself once its violations fall too slowly. Given
# a time limit in seconds after this option, it goes on with new starts while
# they gain, and a route that closes before the limit ends as it would without.
export PNR_ROUTE_TIME_OPTION = -droute_time_limit

# A metal-only change may add no cell, so the router cures antennas on its
# routes with metal bridges alone, and no diode or repeater goes in.
export PNR_METAL_ROUTE_OPTIONS = -bridge_antennas

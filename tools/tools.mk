# TOOLS
# Synthesis is gatesyn, layout is laypnr under the OpenROAD flow's makefile, simulation is
# poppy and equivalence is eqcheck.
SYNTHESIS := gatesyn
EQUIVALENCE := eqcheck
SIMULATOR := poppy
export OPENROAD_EXE := $(shell command -v laypnr)
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

ifeq ($(OPENROAD_EXE),)
$(error laypnr is not on PATH)
endif

# SYNTHESIS
# $(call synthesize,TOP,SDC,FILE_LIST,OUTPUT_DIR,BLACK_BOXES)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# EQUIVALENCE
# $(call prove_equivalent,TOP,NETLIST,FILE_LIST,STAGES_DIR,WORK_DIR[,CLOCKS[,BLACK_BOXES]])
# CLOCKS is core_clk unless given.
prove_equivalent = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) "$(or $(6),core_clk)" $(7)

# SIMULATION
# $(call simulate,rtl|gates,TOP,FILE_LIST,LOG,PLUSARGS) runs a bench in four states, and
# a netlist with zero delay.
simulate = tools/simulate.sh $(1) $(2) $(3) $(4) $(5)

# $(call build_bench,TOP,FILE_LIST,OBJ_DIR,LOG) builds a bench once as an executable,
# OBJ_DIR/bench, with the options that the sign-off command builds the bench with.
build_bench = tools/build_bench.sh $(1) $(2) $(3) $(4)

# LAYOUT HOOKS
# laypnr's own options and steps, which the layout settings in flow/ name only by these
# variables. Its tree builder spends skew on timing unless -max_skew bounds it, and the
# settings give each level's limit after this option.
export CTS_SKEW_LIMIT_OPTION := -max_skew
export POST_DETAIL_ROUTE_TCL := $(CURDIR)/tools/route_repair.tcl

FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/outline.mk
include $(FLOW_DIR)/common/settings.mk

# DESIGN
export DESIGN_NAME = aex_checker
export DESIGN_NICKNAME = aex_checker
export MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export MACRO_LEF_FILES = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# FLOORPLAN
export DIE_AREA = 0 0 $(CHECKER_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA = $(PARTITION_MARGIN) $(PARTITION_MARGIN) $(shell echo "$(CHECKER_WIDTH) - $(PARTITION_MARGIN)" | bc) $(shell echo "$(PARTITION_HEIGHT) - $(PARTITION_MARGIN)" | bc)
export FOOTPRINT_TCL = $(FLOW_DIR)/aex_checker/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/aex_checker/macros.tcl
export PDN_TCL = $(FLOW_COMMON)/pdn_partition.tcl

# CLOCK TREE
# The partition's share of the core clock's skew is 30 ps. The tree is held to 15 ps, its
# routing reserve included, which keeps the registers at the ports near the mean arrival
# that the port budgets count from.
export CLOCK_SKEW_LIMIT = 15

# LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62

# SPARE CELLS
# 36 groups of 13 cells, about 1% of the routed partition's cells, one to every 26 x 24 um.
export SPARE_GRID = 9 4

FLOW_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_DIR)/outline.mk
include $(FLOW_DIR)/common/settings.mk

# DESIGN
export DESIGN_NAME = aex_top
export DESIGN_NICKNAME = aex_top

# PARTITIONS
# Each partition enters as a hardened block, by the LEF, GDS and timing views written from
# its routed layout, one corner a session. A revision may name another folder of views for
# a partition, as PARTITION_FINAL_<name>.
PARTITION_VIEWS = $(or $(PARTITION_FINAL_$(1)),$(realpath $(FLOW_DIR)/..)/build/$(1)/final)/$(1)
export MACRO_LEF_FILES = $(call PARTITION_VIEWS,aex_agent).lef $(call PARTITION_VIEWS,aex_checker).lef
export ADDITIONAL_GDS = $(call PARTITION_VIEWS,aex_agent).gds $(call PARTITION_VIEWS,aex_checker).gds
# The base top's layout times the partition crossings against their port budgets: given
# PARTITION_BUDGET_VIEWS, the slow and fast views are the partitions' budget views.
PARTITION_TIMING = $(if $(PARTITION_BUDGET_VIEWS),$(PARTITION_BUDGET_VIEWS)/$(1),$(call PARTITION_VIEWS,$(1)))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call PARTITION_TIMING,aex_agent)_slow.lib $(call PARTITION_TIMING,aex_checker)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call PARTITION_TIMING,aex_agent)_fast.lib $(call PARTITION_TIMING,aex_checker)_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(call PARTITION_VIEWS,aex_agent)_typical.lib $(call PARTITION_VIEWS,aex_checker)_typical.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(TOP_WIDTH) - 1.08" | bc) $(shell echo "$(TOP_HEIGHT) - 1.08" | bc)
export FOOTPRINT_TCL = $(FLOW_DIR)/aex_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/aex_top/macros.tcl
export PDN_TCL = $(FLOW_DIR)/aex_top/pdn.tcl

# CLOCK TREE
# The spine from the middle of the north edge feeds the five partition clock pins and the
# top's own registers. The tree builder counts each partition's insertion delay from its
# timing view, so the spine's arrivals, the top's own clusters and the mismatch between
# the agent and checker trees share the top's 40 ps of the core clock's skew. At a limit
# of 35 ps the builder spent the skew on timing and the routed top spread its own registers
# over 42 ps, so it is held to 15.
export CLOCK_SKEW_LIMIT = 15
export POST_CTS_TCL = $(FLOW_DIR)/aex_top/clock_balance.tcl
export PARTITION_CLOCK_FILES = $(call PARTITION_VIEWS,aex_agent)_clock_slow.txt $(call PARTITION_VIEWS,aex_checker)_clock_slow.txt

# ROUTING REPAIR
# Between the tree and routing the port registers drift against the mean clock arrival,
# so the routed repair finds the port budgets' register again.
export ROUTE_PORT_REFERENCE = 1

# LAYERS
# Signals route to M7, and M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PORTS
# Mesh port flops drive and take their pins with no cell between. Ports that reach logic
# get a buffer of their own before repair.
export DONT_BUFFER_PORTS = 1
export PRE_RESIZE_TCL = $(FLOW_DIR)/aex_top/port_buffers.tcl

# SCAN
# Six chains serve the top's own flops, and their outputs are gated with scan_en.
export SCAN_OWN_CHAINS = 6
export SCAN_OUTPUT_GATE = AND2x2_ASAP7_75t_L

# PLACEMENT
export PLACE_DENSITY = 0.45
# The trace output registers stand in a region of the floorplan.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/aex_top/regions.tcl

# SPARE CELLS
# Nine groups along each band and one in each end column, 20 groups of 13 cells, about 1%
# of the top's own routed cells. The channels between partitions take none.
export SPARE_OUTSIDE_BLOCKS = 1
export SPARE_BAND_GROUPS = 9


# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/aex_top/global_route.tcl

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/aex_top/final_report.tcl

# PLATFORM
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT

# CORNERS
# Each corner reads the macros' typical views, which the constraints derate by 10%.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export ADDITIONAL_LEFS = $(MACRO_LEF_FILES)

# STAGE VARIABLES
# Every stage sees every setting: the floorplan places the pins, and the placement steps
# must find that out rather than place them again.
export KEEP_VARS = 1

# FLOORPLAN
export FLOW_COMMON = $(FLOW_DIR)/common
export PRE_FLOORPLAN_TCL = $(FLOW_COMMON)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
# The platform keeps 10 um free round every macro, which would close the top's bands and
# the checker's bank columns. One um leaves the memories' pins their hold buffers.
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# PLACEMENT
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_COMMON)/dont_use.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_first_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/spare_cells.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# CLOCK TREE
# The tree is built of BUFx12f under a BUFx16f root, which keeps the insertion delay short,
# within the level's skew limit. Timing repair runs in the hook after the tree, once the
# constraints are read again against the tree's mean arrival.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_ARGS = -buf_list $(CTS_BUF_LIST) -root_buf $(CTS_ROOT_BUF) \
  $(if $(CTS_SKEW_LIMIT_OPTION),$(CTS_SKEW_LIMIT_OPTION) $(CLOCK_SKEW_LIMIT))
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_COMMON)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/cts_repair.tcl
# Every input has a hold budget of 0 from the mean clock arrival, so each takes about 40 ps
# of hold buffers at the fast corner, beyond the repair's default cap of 20% of the cells.
export HOLD_BUFFER_PERCENT = 40

# ROUTING
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISH
# The fake memories have no layout, so the stream keeps their cells empty.
export GDS_ALLOW_EMPTY = fake.*

# CONSTRAINTS
# The flow removes SDC_FILE from later stages, so the level's own file also goes under a
# name of ours for the checks and for reading it again after the clock tree.
export SDC_FILE = $(realpath $(FLOW_DIR)/../constraints)/$(DESIGN_NAME).sdc
export LEVEL_SDC = $(SDC_FILE)

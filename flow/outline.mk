# PARTITION OUTLINES (um)
# Rows are 0.27 um and sites 0.054 um. Every partition has the same height, and its core
# stands 1.08 um inside its die on every side.
export PARTITION_MARGIN = 1.08
export PARTITION_CORE_HEIGHT = 97.2
export AGENT_CORE_WIDTH = 115.02
export CHECKER_CORE_WIDTH = 233.28

# TOP OUTLINE (um)
# West to east: west column, A0, A1, checker, A2, A3, east column, with a channel between
# neighbours. North and south bands span the die.
export TOP_COLUMN = 9.72
export TOP_CHANNEL = 4.32
export TOP_BAND = 9.72

# DERIVED
export PARTITION_HEIGHT := $(shell echo "$(PARTITION_CORE_HEIGHT) + 2 * $(PARTITION_MARGIN)" | bc)
export AGENT_WIDTH := $(shell echo "$(AGENT_CORE_WIDTH) + 2 * $(PARTITION_MARGIN)" | bc)
export CHECKER_WIDTH := $(shell echo "$(CHECKER_CORE_WIDTH) + 2 * $(PARTITION_MARGIN)" | bc)
export TOP_WIDTH := $(shell echo "2 * $(TOP_COLUMN) + 4 * $(AGENT_WIDTH) + $(CHECKER_WIDTH) + 4 * $(TOP_CHANNEL)" | bc)
export TOP_HEIGHT := $(shell echo "$(PARTITION_HEIGHT) + 2 * $(TOP_BAND)" | bc)

# CELL CHOICE
# Repair in these steps picks from the same cells as the rest of the flow.
set_dont_use $::env(DONT_USE_CELLS)

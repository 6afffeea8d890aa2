# FIRST GLOBAL PLACEMENT
# The pins are placed with the floorplan, so the flow skips its own placement here. The
# scan chains are stitched on this first placement, and the timing-driven placement that
# follows starts afresh with the chains in.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
source $::env(FLOW_COMMON)/scan_stitch.tcl

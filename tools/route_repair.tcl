# ROUTED TIMING REPAIR
# Runs after detailed routing. laypnr repairs setup, hold and the electrical limits on
# extracted wires, routes its changes and extracts again, and takes back a round that loses.
repair_routed_timing \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# PLACED DEF
# Sessions that cannot read this flow's databases, such as pictures and the early sign-off
# checks, read the placed design as DEF.
read_db $::env(RESULTS_DIR)/$::env(DEF_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(DEF_STAGE).def

# Supplies for the tree's buffers
global_connect

# Constraints again, now that the tree exists
# Port budgets count from the mean clock arrival at the registers, which only the built tree gives. The flow
# repairs timing here instead of in the tree step (SKIP_CTS_REPAIR_TIMING), so it repairs against these.
set ::clock_tree_built 1
read_sdc $::env(IVTC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

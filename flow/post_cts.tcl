# Constraints on the built tree

# Read the SDC again so that port delays count from the mean clock arrival
set ::clock_tree_built 1
source $::env(DEMOD_FLOW_SDC)
estimate_parasitics -placement

# Broadcast nets as balanced trees, then the estimate again
source flow/broadcast_trees.tcl
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose

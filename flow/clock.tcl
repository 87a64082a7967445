source $::env(LLE_FLOW)/setup.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the tree's mean arrival, so the SDC is read again once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(LLE_FUNC_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

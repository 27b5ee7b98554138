# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which exists only once
# the tree is built, so the SDC is read again before timing repair. The flow has unset
# SDC_FILE by then, so it comes as FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

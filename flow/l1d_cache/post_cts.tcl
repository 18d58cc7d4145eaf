# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again here and the timing repair that CTS skipped runs after.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

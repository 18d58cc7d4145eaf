source $::env(L1D_COMMON)/sram_clock.tcl
sram_clock_attach

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(L1D_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# The ways' own trunk, with their clock pins 190 ps ahead of the top flops' mean
# at SS on placement parasitics: the way clocks its flops 119 to 236 ps after
# its pin (the clock tree path of its view at SS).
source [file join [file dirname $::env(POST_CTS_TCL)] way_clock.tcl]
way_clock_attach 190.0

# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again here and the timing repair that CTS skipped runs after.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

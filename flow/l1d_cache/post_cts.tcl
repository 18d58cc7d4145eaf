# the register tree's last branch buffers moved to their leaves where the builder left them far
# away (cts_branches.tcl)
source [file join [file dirname $::env(POST_CTS_TCL)] cts_branches.tcl]
cts_branches_centre 20

# a buffer under the clock pin drives the root net (clock_entry.tcl)
source [file join [file dirname $::env(POST_CTS_TCL)] clock_entry.tcl]
clock_entry clk BUFx24_ASAP7_75t_L

# the ways' own trunk, their clock pins ahead of the top flops' mean by the lead (cts.mk)
source [file join [file dirname $::env(POST_CTS_TCL)] way_clock.tcl]
way_clock_attach $::env(L1D_WAY_CLOCK_LEAD)

# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again here and the timing repair that CTS skipped runs after.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)

# The tree is built on clock wires estimated at M5, but the global router lays most leaf wiring
# on M1 to M3. Read on the tree of run top-route-15 at FF, hold with the M5 estimate missed at 161
# endpoints (-25.5 ps), with the platform's clock wire estimate at 3,114 (-89.4 ps), about what
# the repair after global routing then met (2,770 endpoints from -136.9 ps, over hours of
# incremental routing). The repair here uses the platform's estimate.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

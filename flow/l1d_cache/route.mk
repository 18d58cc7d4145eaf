# routing
# With the channel's OR-reduction as a chain of stations, a trial global route of the placed
# top (run top-route-4) left no overflow after three of the thirty congestion iterations allowed
# here, with 9.9% of the resources used; with one 8-input OR a bit, three iterations had left
# 26,457 (run top-route-3). The derating of M3 to M7 is lowered in pre_global_route.tcl.
# Overflow that is left is counted in the report and met by the detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
# The kit has no antenna rules, and the repair's reroute dropped the congested global routes
# that the parasitics are then estimated from (run top-route-3).
export SKIP_ANTENNA_REPAIR = 1
# Run top-route-6 ended its 20th iteration with two M2 shorts left (2 violations from the 8th on),
# so the router may take up to 30.
export DETAILED_ROUTE_END_ITERATION = 30
# The clock nets' own global route before the full one (route_clock_first.tcl): off, see
# pre_global_route.tcl.
export L1D_CLOCK_FIRST ?= 0

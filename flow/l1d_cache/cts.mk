# clock tree
# The ways' clock pins are taken off before the tree is built and hang on a trunk of their
# own after it (way_clock.tcl), so the tree balances the top's registers and the 45 clock
# gates' branches alone. With the ways on the tree, it either delayed every register to the
# ways' insertion from their views (236 ps, run top-cts-1), or, with -no_insertion_delay,
# also left the gated branches' latency out, and their flops ran up to 250 ps after the
# free-running ones (runs top-route-3 and top-route-4).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

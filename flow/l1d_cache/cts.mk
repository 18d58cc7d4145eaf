# clock tree
# The ways' clock pins are taken off before the tree is built and hang on a trunk of their
# own after it (way_clock.tcl), so the tree balances the top's registers and the 45 clock
# gates' branches alone. With the ways on the tree, it either delayed every register to the
# ways' insertion from their views (236 ps, run top-cts-1), or, with -no_insertion_delay,
# also left the gated branches' latency out, and their flops ran up to 250 ps after the
# free-running ones (runs top-route-3 and top-route-4).
# One tree builder run builds both clocks' trees. A first run for the fabric clock alone, with
# clusters of its own, made the second run for the core clock fail (CTS-0065), and with
# reset_cts_config between them crash while placing dummy loads.
# The clock gates, which the tree builder clusters as macros, were grouped four at a time over
# up to 180 um, and a leaf buffer driving such a group took 81 ps at SS (probe top-fp-2). The
# tree builder then delayed the register tree behind 146 ps of delay buffers to meet the gated
# branches, and the core registers spread from 480 to 673 ps at SS (probe top-fp-3). With the
# delay buffers derated as in the way, a trial tree on the same placement put them at 410 to
# 495 ps (trial top-cts-t1, before the trunk and repair).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 8 \
  -macro_clustering_max_diameter 60 -delay_buffer_derate 0.6
export SKIP_CTS_REPAIR_TIMING = 1

# The ways' clock pins run ahead of the top flops' mean arrival at SS, on placement parasitics,
# by the way's own mean insertion from its pin to its flops and SRAMs: 232 ps to its flops and
# 208 ps to its SRAMs at SS in the way's sign-off run, less its port's driving cell and root wire.
export L1D_WAY_CLOCK_LEAD = 230
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# Repair after the tree keeps 10 ps. At 20 ps (run top-route-7, first attempt) it stopped at
# -64.6 ps on the lookup ports' tag registers with 7.8 ns of hold TNS left, where at 10 ps it had
# mended every endpoint (run top-route-5); the last misses are left to the ECO stage.
export HOLD_SLACK_MARGIN = 10

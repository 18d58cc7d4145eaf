# Repair keeps a fifth below the slew and capacitance limits, as in the way: with none, 419
# pins were over the slew limit at SS after routing (run top-route-4).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PLACE_DENSITY = 0.45

# Routability-driven placement inflated the cells by 70 to 180% and diverged with its overflow
# stuck just above the target, so the cells are spread by the lower density instead.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/post_detail_place.tcl

# scan chains stitched once the flops have their places
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/chains.tcl

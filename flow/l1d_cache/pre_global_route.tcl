# The global router relaxes the clock nets' double spacing a few nets at a time
# where they meet congestion, and repeats every congestion iteration after each
# round, which took over an hour here (run top-route-3). The rule is taken off
# every net first.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "pre global route: non-default rule taken off $relaxed nets"

# The platform derates every layer by 25%. M2 keeps that for the cells' pin
# access; M3 is derated by 20% and M4 to M7, which carry the buses along the
# channel and over the ways, by 10%. With these a trial global route of the
# placed top had no overflow (run top-route-4).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.1

# The ways' timing views give their input pins no slew limit, so the repair after global
# routing left wires of 300 um to the far ways unbuffered: 734 ps of slew and 245 ps of wire at
# way 7's pc_ptag[19], 125 ps short of its setup (top-route-5 at global route). A limit over the
# whole design, below the cells' 320 ps, brings those nets into the repair.
set_max_transition 250 [current_design]

# The long wires are buffered here on placement parasitics, before global routing. Left to the
# repair after global routing, each repeater reroutes its net's neighbours through the router's
# congestion iterations, and one large net kept that repair for over an hour at the same place
# (run top-route-7, first global route, stopped); top-route-6's took 24 minutes.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement

# The clock nets may be routed alone first and keep those routes (route_clock_first.tcl,
# L1D_CLOCK_FIRST=1 in route.mk). Runs top-route-9 and -10 did so, and their detailed routing
# did not converge; the flow routes every net in one global route, as in top-route-7.
if {[env_var_equals L1D_CLOCK_FIRST 1]} {
  source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] route_clock_first.tcl]
}

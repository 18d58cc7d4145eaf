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

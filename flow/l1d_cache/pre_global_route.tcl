# The global router relaxes the clock nets' double spacing a few nets at a time
# where they meet congestion, and repeats every congestion iteration after each
# round, which took over an hour here. The rule is taken off every net first.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "pre global route: non-default rule taken off $relaxed nets"


# With the repair after global routing skipped, the flow still wraps its power
# recovery (off) in an incremental route, which stopped on the overflow left by
# the first route and, allowed it, dropped the routes that the parasitics are
# estimated from. That incremental route has nothing to do, so it is skipped.
if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      puts "pre global route: skipped global_route $args"
      return
    }
    global_route_stock {*}$args
  }
}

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

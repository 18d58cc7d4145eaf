source [file join [file dirname [info script]] flat_setup.tcl]

# whole block
foreach side {max min} check {setup hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  puts "FIGURE flat_${corner}_${check}_worst_slack_ps [format %.1f $worst]"
  puts "FIGURE flat_${corner}_${check}_tns_ps [format %.1f $total]"
  puts "FIGURE flat_${corner}_${check}_failing_endpoints $count"
  if {$worst < 0} { fail "$check slack [format %.1f $worst] ps at $corner, $count endpoints" }
  set text [capture { report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 }]
  puts $report_file "\n$check, worst paths\n$text"
}

# long buses
# Each bus is the set of way ports with its prefix and direction, in every way copy. A way pin
# splits each path in two segments, and each segment's slack is taken against the way's own
# port budgets: inputs arrive 650 ps after the mean clock arrival (the physical tags 550 ps),
# outputs are due 705 ps before the next edge. The two segment slacks of a path add up to its flat slack.
set buses {
  lookup_broadcast    {lk0_ input lk1_ input pc_ input}
  load_return_0       {lk0_ output}
  load_return_1       {lk1_ output}
  probe_result        {pc_ output}
  store_read_request  {sr_ input}
  store_read_return   {sr_ output}
  store_write         {sw_ input}
  refill_write        {rw_ input}
  victim_read_request {vr_ input}
  victim_read_return  {vr_ output}
  tag_write           {tw_ input}
}
set period [get_property [get_clocks core_clk] period]
set mean [expr {$::env(FLAT_CLOCKS) eq "propagated" ? [mean_clock_arrival core_clk] : 0.0}]
set input_due [expr {$mean + 650.0}]
# the physical tags have a budget of their own in the way's constraints
set tag_due [expr {$mean + 550.0}]
set output_due [expr {$mean + $period - 35.0 - 705.0}]
puts "FIGURE flat_${corner}_core_clk_mean_arrival_ps [format %.1f $mean]"

proc worst_value {pin properties pick} {
  set values {}
  foreach property $properties {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6} { lappend values $value }
  }
  if {![llength $values]} { return "" }
  return [tcl::mathfunc::$pick {*}$values]
}

# The boundary time of an input is taken at the way's first cells, so it holds the whole wire
# from the top's driver. Of an output, it is taken at the way's driving cell.
proc boundary_pins {way port direction} {
  set net [get_nets -quiet "$way/$port"]
  if {![llength $net]} { return {} }
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_leaf] && [get_property $pin direction] eq $direction} { lappend found $pin }
  }
  return $found
}

set way_cell [get_cells [lindex $ways 0]]
foreach {bus members} $buses {
  set width 0
  set untimed {}
  set worst_path ""
  set worst_hold ""
  array unset segment_worst
  foreach {prefix direction} $members {
    set ports {}
    foreach pin [get_pins -quiet -of_objects $way_cell] {
      set port [get_property $pin lib_pin_name]
      if {[string match "${prefix}*" $port] && [get_property $pin direction] eq $direction} { lappend ports $port }
    }
    incr width [llength $ports]
    set first [expr {$direction eq "input" ? "top" : "way"}]
    set second [expr {$direction eq "input" ? "way" : "top"}]
    foreach way $ways {
      foreach port $ports {
        set pins [boundary_pins $way $port $direction]
        if {![llength $pins]} { lappend untimed "$way/$port"; continue }
        foreach pin $pins {
          set arrival [worst_value $pin {arrival_max_rise arrival_max_fall} max]
          set slack [worst_value $pin {slack_max} min]
          set hold [worst_value $pin {slack_min} min]
          if {$arrival eq "" || $slack eq ""} { lappend untimed [get_full_name $pin]; continue }
          if {$direction eq "input"} {
            set due [expr {[regexp {^(lk0|lk1|pc)_ptag} $port] ? $tag_due : $input_due}]
            set margin($first) [expr {$due - $arrival}]
          } else {
            set margin($first) [expr {$output_due - $arrival}]
          }
          set margin($second) [expr {$slack - $margin($first)}]
          foreach side [list $first $second] {
            set key $direction,$side
            if {![info exists segment_worst($key)] || $margin($side) < [lindex $segment_worst($key) 0]} {
              set segment_worst($key) [list $margin($side) [get_full_name $pin]]
            }
          }
          if {$worst_path eq "" || $slack < [lindex $worst_path 0]} { set worst_path [list $slack [get_full_name $pin]] }
          if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }
        }
      }
    }
  }
  puts "FIGURE flat_${corner}_bus_${bus}_width $width"
  if {$width == 0} { fail "bus $bus has no way ports" }
  if {[llength $untimed]} { puts "NOTE: $bus has [llength $untimed] way pins without a timed path ([lrange $untimed 0 2] ...)" }
  if {$worst_path eq ""} {
    fail "bus $bus has no timed path"
    continue
  }

  # the worst flat path of the bus, and whether it passes an SRAM
  set through [get_pins [lindex $worst_path 1]]
  set text [capture { report_checks -path_delay max -through $through -fields {slew cap fanout} -digits 1 }]
  if {![string match "*slack*" $text]} { fail "no path report through [lindex $worst_path 1]" }
  set estimate [expr {[string match "*fakeram7_*" $text] ? " (estimate, typical-only SRAM view)" : ""}]
  puts $report_file "\nbus $bus, worst path through [lindex $worst_path 1]$estimate"
  puts $report_file $text
  puts "FIGURE flat_${corner}_bus_${bus}_path_slack_ps [format %.1f [lindex $worst_path 0]]$estimate"
  if {$worst_hold ne ""} { puts "FIGURE flat_${corner}_bus_${bus}_hold_slack_ps [format %.1f $worst_hold]" }
  foreach key [lsort [array names segment_worst]] {
    lassign [split $key ,] direction side
    set segment [dict get {input,top top_to_way_pin input,way way_pin_to_register output,way register_to_way_pin output,top way_pin_to_top} $key]
    lassign $segment_worst($key) value pin
    puts "FIGURE flat_${corner}_bus_${bus}_${segment}_slack_ps [format %.1f $value]"
    puts $report_file "bus $bus $segment: [format %.1f $value] ps at $pin"
  }
}

close $report_file
finish "FLAT TIMING $corner"

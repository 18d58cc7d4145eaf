set ::env(FLAT_CLOCKS) propagated
source [file join [file dirname [info script]] flat_setup.tcl]

set insertion_limit 590.0
set skew_limit 100.0

# sinks
# Every register clock pin is a sink, SRAMs included. Clock gates belong to the tree.
proc level_of {name} {
  global ways
  foreach way $ways {
    if {[string first "$way/" $name] == 0} { return $way }
  }
  return top
}

set kinds {}
foreach instance [sta::network_leaf_instances] {
  set cell [get_property $instance ref_name]
  if {[string match fakeram7_* $cell]} {
    dict incr kinds "[level_of [get_full_name $instance]],sram"
  }
}

set sinks {}
set counted {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set cell [get_property $instance ref_name]
  if {[string match ICG* $cell]} continue
  set name [get_full_name $pin]
  set level [level_of $name]
  set kind [expr {[string match fakeram7_* $cell] ? "sram" : "flop"}]
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {[llength $clocks] != 1} {
    incr unclocked
    if {$unclocked <= 10} { fail "$name is reached by [llength $clocks] clocks ($clocks)" }
    continue
  }
  # every register and SRAM here takes the rising edge
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    incr unclocked
    if {$unclocked <= 10} { fail "$name has no clock arrival" }
    continue
  }
  dict lappend sinks $clocks [list $late $early $name $level $kind]
  dict incr counted "$level,$kind,$clocks"
}
puts "FIGURE flat_${corner}_unclocked_sinks $unclocked"
if {$unclocked > 10} { fail "$unclocked register clock pins have no single clock" }

# every level must bring its own flops and every SRAM
foreach level [concat top $ways] {
  if {![dict exists $counted "$level,flop,core_clk"]} { fail "no core_clk flop found in $level" }
}
dict for {key count} $kinds {
  lassign [split $key ,] level kind
  set clocked [expr {[dict exists $counted "$level,sram,core_clk"] ? [dict get $counted "$level,sram,core_clk"] : 0}]
  if {$clocked != $count} { fail "$level has $count SRAMs but $clocked SRAM clock pins on core_clk" }
}
foreach way $ways {
  if {![dict exists $kinds "$way,sram"]} { fail "no SRAM found in $way" }
}
if {![dict exists $counted "top,flop,fabric_clk"]} { fail "no fabric_clk flop found" }

# insertion and skew
# Insertion is the late arrival, and skew is taken between late arrivals, so that the derate
# between early and late does not count as skew.
foreach clock {core_clk fabric_clk} {
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no sink"
    continue
  }
  set list [lsort -real -index 0 [dict get $sinks $clock]]
  lassign [lindex $list end] latest - latest_name
  lassign [lindex $list 0] earliest - earliest_name
  set soonest [tcl::mathfunc::min {*}[lmap sink $list { lindex $sink 1 }]]
  set skew [expr {$latest - $earliest}]
  puts "FIGURE flat_${corner}_${clock}_sinks [llength $list]"
  puts "FIGURE flat_${corner}_${clock}_insertion_max_ps [format %.1f $latest]"
  puts "FIGURE flat_${corner}_${clock}_insertion_min_ps [format %.1f $earliest]"
  puts "FIGURE flat_${corner}_${clock}_insertion_min_early_ps [format %.1f $soonest]"
  puts "FIGURE flat_${corner}_${clock}_skew_ps [format %.1f $skew]"
  puts $report_file "$clock latest sink $latest_name [format %.1f $latest] ps"
  puts $report_file "$clock earliest sink $earliest_name [format %.1f $earliest] ps"
  if {$latest > $insertion_limit} { fail "$clock insertion [format %.1f $latest] ps at $latest_name, over $insertion_limit ps" }
  if {$skew > $skew_limit} { fail "$clock skew [format %.1f $skew] ps, over $skew_limit ps" }

  # the same by level and kind, for the record
  set groups {}
  foreach sink $list {
    lassign $sink late early name level kind
    set group [expr {$level eq "top" ? "top" : "ways"}]_$kind
    dict lappend groups $group $late
  }
  dict for {group values} $groups {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts "FIGURE flat_${corner}_${clock}_${group}_insertion_ps [format %.1f $low] to [format %.1f $high] ([llength $values] sinks)"
  }
}

close $report_file
finish "CLOCK INSERTION $corner"

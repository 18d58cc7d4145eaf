source [file join [file dirname [info script]] flat_setup.tcl]

foreach name {BUS_TABLE BUS_WAY_SDC BUS_FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
need_file $::env(BUS_TABLE) "bus table"
need_file $::env(BUS_WAY_SDC) "way constraints"
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set side [expr {$corner eq "slow" ? "max" : "min"}]
file mkdir [file dirname $::env(BUS_FIGURES)]
set out [open $::env(BUS_FIGURES) w]
puts $out "corner\t$corner"

proc figure {bus segment key value} {
  puts $::out "figure\t$bus\t$segment\t$key\t$value"
}

# whole block, for the comparison with the flat run's own figures
foreach whole_side {max min} whole_check {setup hold} {
  puts $out "whole\t${whole_check}_worst_slack_ps\t[format %.1f [worst_slack -$whole_side]]"
}

# way port budgets
# Each line of the way's constraints that sets a port delay or an uncertainty is read. A line
# that sets one in another form is refused, so a changed file can't leave a budget behind.
set sdc_file [open $::env(BUS_WAY_SDC)]
set way_sdc [read $sdc_file]
close $sdc_file
set budget_rules {}
set uncertainty {}
foreach line [split $way_sdc "\n"] {
  set line [string trim $line]
  if {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+\[get_clocks core_clk\]$} $line -> kind value]} {
    dict set uncertainty $kind $value
  } elseif {[regexp {^set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+([0-9.]+)\s+(.+)$} $line -> direction limit value target]} {
    if {($target eq {$inputs} && $direction eq "input") || ($target eq {[all_outputs]} && $direction eq "output")} {
      set patterns *
    } elseif {![regexp {^\[get_ports \{([^\}]*)\}\]$} $target -> patterns]} {
      fail "way constraints: unparsed target in: $line"
      continue
    }
    lappend budget_rules [list $direction $limit $value $patterns]
  } elseif {[regexp {^set_(input|output)_delay|^set_clock_uncertainty} $line]} {
    fail "way constraints: unparsed line: $line"
  }
}
foreach kind {setup hold} {
  if {![dict exists $uncertainty $kind]} { fail "way constraints: no $kind uncertainty on core_clk" }
}

# the last rule that names a port wins, as in the constraints
proc port_budget {port direction limit} {
  set found ""
  foreach rule $::budget_rules {
    lassign $rule rule_direction rule_limit value patterns
    if {$rule_direction ne $direction || $rule_limit ne $limit} continue
    foreach pattern $patterns {
      if {[string match $pattern $port]} { set found $value }
    }
  }
  return $found
}

proc worst_value {pin properties pick} {
  set values {}
  foreach property $properties {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6} { lappend values $value }
  }
  if {![llength $values]} { return "" }
  return [tcl::mathfunc::$pick {*}$values]
}

proc boundary_pins {way port direction} {
  set net [get_nets -quiet "$way/$port"]
  if {![llength $net]} { return {} }
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_leaf] && [get_property $pin direction] eq $direction} { lappend found $pin }
  }
  return $found
}

proc is_buffer {instance} {
  return [regexp {^(BUF|HB)} [get_property $instance ref_name]]
}

# Hold repair names its buffers hold*, and the way's are HB cells.
proc buffer_class {instance} {
  if {[regexp {^HB} [get_property $instance ref_name]] || [regexp {(^|/)hold[0-9]+$} [get_full_name $instance]]} {
    return hold
  }
  return repeater
}

proc unit_of {instance} {
  return [lindex [split [get_full_name $instance] "./"] 0]
}

proc driver_of {pin} {
  foreach other [get_fanin -to $pin -flat -pin_levels 1] {
    if {[get_full_name $other] ne [get_full_name $pin]} { return $other }
  }
  return ""
}

proc loads_of {pin} {
  set loads {}
  foreach other [get_fanout -from $pin -flat -pin_levels 1] {
    if {[get_full_name $other] ne [get_full_name $pin]} { lappend loads $other }
  }
  return $loads
}

# Buffers are recorded once a segment, with the level whose database holds them.
proc record_buffer {bus segment instance} {
  global recorded
  set name [get_full_name $instance]
  if {[regexp {^(g_way\[[0-9]+\]\.u_way)/(.*)$} $name -> way local]} {
    set key way,$local
    set level way
    set name $local
  } else {
    set key top,$name
    set level top
  }
  if {[info exists recorded($bus,$segment,$key)]} return
  set recorded($bus,$segment,$key) 1
  puts $::out "buffer\t$bus\t$segment\t$level\t$name\t[get_property $instance ref_name]\t[buffer_class $instance]"
}

# nets of the top's side, for the layers that they take
proc record_net {bus segment net} {
  global recorded
  if {![llength $net] || $::corner ne "slow"} return
  set name [get_full_name $net]
  if {[info exists recorded($bus,$segment,net,$name)]} return
  set recorded($bus,$segment,net,$name) 1
  puts $::out "net\t$bus\t$segment\t$name"
}

# from a leaf input pin back through buffers to the first other cell
proc buffers_back {bus segment pin} {
  while {1} {
    set driver [driver_of $pin]
    if {$driver eq "" || [$driver is_top_level_port]} return
    set instance [$driver instance]
    if {![is_buffer $instance]} return
    record_buffer $bus $segment $instance
    set pin [$instance find_pin A]
  }
}

# from a driver pin forward through buffers, and through cells of the units in pass, to the
# first other cells
proc buffers_forward {bus segment pin pass {outside ""}} {
  global visited
  set queue [list $pin]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [loads_of $pin] {
      if {[$load is_top_level_port]} continue
      set instance [$load instance]
      if {$outside ne "" && [string match "$outside/*" [get_full_name $instance]]} continue
      if {[info exists visited($bus,$segment,[get_full_name $instance])]} continue
      set visited($bus,$segment,[get_full_name $instance]) 1
      if {[is_buffer $instance]} {
        record_buffer $bus $segment $instance
      } elseif {[unit_of $instance] ni $pass} {
        continue
      }
      foreach output [get_pins -of_objects $instance -filter "direction == output"] { lappend queue $output }
    }
  }
}

# a figure that rests on an SRAM's typical-only view is marked
proc sram_at {path ends} {
  set points [get_property $path points]
  set pins {}
  if {"start" in $ends} { lappend pins [get_property [lindex $points 0] pin] }
  if {"end" in $ends} { lappend pins [get_property [lindex $points end] pin] }
  foreach pin $pins {
    if {[string match fakeram7_* [get_property [$pin instance] ref_name]]} { return 1 }
  }
  return 0
}

proc worst_through {pins} {
  return [lindex [find_timing_paths -through $pins -path_delay $::side -group_path_count 1 -endpoint_path_count 1] 0]
}

proc endpoint_count {args} {
  return [llength [find_timing_paths {*}$args -path_delay $::side -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]]
}

proc note_worst {name value pin} {
  upvar 1 $name worst
  if {![info exists worst] || $value < [lindex $worst 0]} { set worst [list $value $pin] }
}

set ways [lsort -dictionary [lmap way [get_cells -filter "ref_name == l1d_way" *] { get_full_name $way }]]
set way_cell [get_cells [lindex $ways 0]]
set period [get_property [get_clocks core_clk] period]
set mean [mean_clock_arrival core_clk]
puts $out "mean_clock_arrival_ps\t[format %.1f $mean]"
set registers [all_registers -edge_triggered]
set table_file [open $::env(BUS_TABLE)]
set table [read $table_file]
close $table_file

foreach line [split $table "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    fail "bus table: unparsed line: $line"
    continue
  }
  lassign $fields bus kind members title
  puts "NOTE: $bus ($kind)"

  switch $kind {
    way {
      # way pins split each path in two segments, timed against the way's port budgets
      set width 0
      set untimed {}
      array unset timed_ports
      array unset member_pins
      foreach member $members {
        lassign [split $member :] prefix direction
        set ports {}
        foreach pin [get_pins -quiet -of_objects $way_cell] {
          set port [get_property $pin lib_pin_name]
          if {[string match "${prefix}*" $port] && [get_property $pin direction] eq $direction} { lappend ports $port }
        }
        incr width [llength $ports]
        if {![llength $ports]} {
          fail "bus $bus: the way has no $direction port $prefix*"
          continue
        }
        set first [dict get {input top_to_way_pin output register_to_way_pin} $direction]
        set second [dict get {input way_pin_to_register output way_pin_to_top} $direction]
        set limit [expr {$check eq "setup" ? "max" : "min"}]
        foreach way $ways {
          foreach port $ports {
            set budget [port_budget $port $direction $limit]
            if {$budget eq ""} {
              fail "way constraints give $port no $limit $direction delay"
              continue
            }
            set timed 0
            foreach pin [boundary_pins $way $port $direction] {
              if {$check eq "setup"} {
                set arrival [worst_value $pin {arrival_max_rise arrival_max_fall} max]
                set slack [worst_value $pin {slack_max} min]
              } else {
                set arrival [worst_value $pin {arrival_min_rise arrival_min_fall} min]
                set slack [worst_value $pin {slack_min} min]
              }
              if {$arrival eq "" || $slack eq ""} continue
              set timed 1
              lappend member_pins($direction) $pin
              # the first segment's margin, from the pin's arrival; the second takes the rest
              if {$check eq "setup" && $direction eq "input"} {
                set margin [expr {$mean + $budget - $arrival}]
              } elseif {$check eq "setup"} {
                set margin [expr {$mean + $period - [dict get $uncertainty setup] - $budget - $arrival}]
              } elseif {$direction eq "input"} {
                set margin [expr {$arrival - $mean - $budget}]
              } else {
                set margin [expr {$arrival - $mean - [dict get $uncertainty hold] + $budget}]
              }
              note_worst worst($bus,$first) $margin $pin
              note_worst worst($bus,$second) [expr {$slack - $margin}] $pin
              note_worst worst($bus,flat) $slack $pin
            }
            if {$timed} {
              set top_segment [expr {$direction eq "input" ? $first : $second}]
              record_net $bus $top_segment [get_nets -quiet -of_objects [get_pins "$way/$port"]]
              incr timed_ports($direction)
            } else {
              lappend untimed "$way/$port"
            }
          }
        }
      }

      foreach direction {input output} {
        if {![info exists member_pins($direction)]} continue
        set first [dict get {input top_to_way_pin output register_to_way_pin} $direction]
        set second [dict get {input way_pin_to_register output way_pin_to_top} $direction]

        # the pin side counts way pins, the far side the endpoints of the paths through them
        figure $bus $first ${check}_endpoints $timed_ports($direction)
        figure $bus $second ${check}_endpoints [endpoint_count -through $member_pins($direction)]
        # the pin side's figure rests on the start of its paths and the far side's on the end
        foreach segment [list $first $second] ends [dict get {input {start end} output {start end}} $direction] {
          lassign $worst($bus,$segment) value pin
          figure $bus $segment ${check}_slack_ps [format %.1f $value]
          set path [worst_through $pin]
          if {$path eq ""} {
            fail "no path through [get_full_name $pin]"
          } else {
            figure $bus $segment ${check}_sram [sram_at $path $ends]
          }
        }

        # buffers, from the structure, so one corner is enough
        if {$corner ne "slow"} continue
        foreach pin $member_pins($direction) {
          set way [lindex [split [get_full_name $pin] /] 0]
          set instance [$pin instance]
          if {$direction eq "input"} {
            buffers_back $bus $first $pin
            if {[is_buffer $instance]} {
              record_buffer $bus $second $instance
              buffers_forward $bus $second [$instance find_pin Y] {}
            }
          } else {
            if {[is_buffer $instance]} {
              record_buffer $bus $first $instance
              buffers_back $bus $first [$instance find_pin A]
            }
            # the channel's stations pass the returns on to the next column
            buffers_forward $bus $second $pin {u_channel} $way
          }
        }
      }

      figure $bus bus width $width
      figure $bus bus untimed_way_pins [llength $untimed]
      if {[llength $untimed]} { puts "NOTE: $bus has [llength $untimed] way pins without a timed path ([lrange $untimed 0 2] ...)" }
      if {![info exists worst($bus,flat)]} {
        fail "bus $bus has no timed path"
        continue
      }
      lassign $worst($bus,flat) value pin
      figure $bus bus flat_${check}_slack_ps [format %.1f $value]
      set path [worst_through $pin]
      if {$path ne ""} { figure $bus bus flat_${check}_sram [sram_at $path {start end}] }
    }

    column {
      # the wire between the columns is the stretch of each path from the last logic cell of
      # the launching units to the next cell that is not a buffer
      set parts [split $members >]
      if {[llength $parts] != 2} {
        fail "bus table: $bus needs its launching and capturing units apart by >"
        continue
      }
      lassign $parts launch capture
      set launch [string trim $launch]
      set capture [string trim $capture]
      set from {}
      set to {}
      foreach cell $registers {
        set unit [unit_of $cell]
        if {$unit in $launch} { lappend from $cell }
        if {$unit in $capture} { lappend to $cell }
      }
      if {![llength $from] || ![llength $to]} {
        fail "bus $bus: no registers in [expr {[llength $from] ? $capture : $launch}]"
        continue
      }
      set paths [find_timing_paths -from $from -to $to -path_delay $side \
        -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      figure $bus column_to_column ${check}_endpoints [llength $paths]
      if {![llength $paths]} {
        fail "bus $bus has no timed path"
        continue
      }
      figure $bus column_to_column ${check}_slack_ps [format %.1f [get_property [lindex $paths 0] slack]]
      figure $bus column_to_column ${check}_sram [sram_at [lindex $paths 0] {start end}]
      if {$corner ne "slow"} continue
      foreach path $paths {
        set pins [lmap point [get_property $path points] { get_property $point pin }]
        set instances [lmap pin $pins { $pin instance }]
        set last -1
        for {set index 0} {$index < [llength $instances]} {incr index} {
          set instance [lindex $instances $index]
          if {[unit_of $instance] in $launch && ![is_buffer $instance]} { set last $index }
        }
        if {$last < 0} continue
        record_net $bus column_to_column [get_nets -quiet -of_objects [lindex $pins $last]]
        for {set index [expr {$last + 1}]} {$index < [llength $instances]} {incr index} {
          set instance [lindex $instances $index]
          if {[get_full_name $instance] eq [get_full_name [lindex $instances $last]]} continue
          if {![is_buffer $instance]} break
          record_buffer $bus column_to_column $instance
        }
      }
    }

    port {
      set width 0
      foreach member $members {
        lassign [split $member :] pattern direction
        set ports [get_ports -quiet -filter "direction == $direction" $pattern]
        incr width [llength $ports]
        if {![llength $ports]} {
          fail "bus $bus has no $direction port $pattern"
          continue
        }
        set segment [expr {$direction eq "input" ? "port_to_register" : "register_to_port"}]
        lappend port_sets($bus,$segment) {*}$ports
      }
      foreach segment {port_to_register register_to_port} {
        if {![info exists port_sets($bus,$segment)]} continue
        set ports $port_sets($bus,$segment)
        set ends [expr {$segment eq "port_to_register" ? "-from" : "-to"}]
        set paths [find_timing_paths $ends $ports -path_delay $side -group_path_count 10000000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint]
        figure $bus $segment ${check}_endpoints [llength $paths]
        if {![llength $paths]} {
          fail "bus $bus has no timed path from or to its ports"
          continue
        }
        figure $bus $segment ${check}_slack_ps [format %.1f [get_property [lindex $paths 0] slack]]
        figure $bus $segment ${check}_sram [sram_at [lindex $paths 0] {start end}]
        if {$corner eq "slow"} {
          foreach port $ports {
            record_net $bus $segment [get_nets -quiet [get_full_name $port]]
            if {$segment eq "port_to_register"} {
              buffers_forward $bus $segment $port {}
            } else {
              buffers_back $bus $segment $port
            }
          }
        }
      }
      figure $bus bus width $width
    }

    clock {
      # arrival at the first cells behind each way's clock pin
      set latest ""
      set earliest ""
      set count 0
      foreach way $ways {
        foreach pin [boundary_pins $way $members input] {
          set late [worst_value $pin {arrival_max_rise} max]
          set early [worst_value $pin {arrival_min_rise} min]
          if {$late eq "" || $early eq ""} {
            fail "no clock arrival at [get_full_name $pin]"
            continue
          }
          incr count
          if {$latest eq "" || $late > $latest} { set latest $late }
          if {$earliest eq "" || $early < $earliest} { set earliest $early }
          if {$corner eq "slow"} { buffers_back $bus way_clock_pin $pin }
          record_net $bus way_clock_pin [get_nets -quiet -of_objects [get_pins "$way/$members"]]
        }
      }
      figure $bus way_clock_pin clock_endpoints $count
      if {$count} {
        figure $bus way_clock_pin clock_latest_ps [format %.1f $latest]
        figure $bus way_clock_pin clock_earliest_ps [format %.1f $earliest]
      } else {
        fail "bus $bus: no way clock pin has an arrival"
      }
      figure $bus bus width 1
    }

    default {
      fail "bus table: unknown kind $kind for $bus"
    }
  }
}

close $out
close $report_file
finish "BUS FIGURES $corner"

# The tree builder puts SRAM clock pins on a macro tree of their own and then
# delays it to the latency of the gated register branches. SRAM inputs come
# straight from the way's pins with a minimum input delay of zero, and need
# 50 ps of hold, so a late SRAM clock cost about 100 ps of hold at FF that
# no buffering could mend without breaking setup. The SRAM clock pins are
# taken off before the tree is built, and each then gets a buffer of its own
# beside its clock pin, fed from the output of the tree's first buffer. Fed
# so, the SRAMs ran 172 ps ahead of the flops' mean at SS, which broke setup
# at their inputs instead, so delay buffers are added in front of each until
# it runs about 40 ps ahead at SS on placement parasitics. After routing that
# lead grows by about 60 ps (80 ps here gave 143 ps in way-route-7). Their
# 218 ps clock to output covers the hold of the flops that they feed.

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    return 0
  }
  set pin [lindex [get_lib_pins -quiet [get_full_name $cell]/[[$iterm getMTerm] getName]] 0]
  expr {$pin ne "" && [get_property $pin is_register_clock]}
}

proc sram_clock_detach {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![is_register_clock $iterm]} continue
      odb::dbStringProperty_create $inst sram_clock_net [[$iterm getNet] getName]
      $iterm disconnect
      incr count
    }
  }
  puts "sram clock: $count macro clock pins taken off the tree"
}

# nets below a clock net through the tree's buffers and inverters
proc clock_tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
      if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# register clock pins below a net, through buffers, inverters and clock gates
proc register_sinks_below {net} {
  set nets [list $net]
  set count 0
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [[lindex $nets $index] getITerms] {
      if {![$load isInputSignal]} continue
      if {[is_register_clock $load]} {
        incr count
        continue
      }
      set master [[$load getInst] getMaster]
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$cell eq ""} continue
      if {!([get_property $cell is_buffer] || [get_property $cell is_inverter]
            || [string match ICG* [$master getName]])} continue
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $count
}

proc sram_clock_attach {lead} {
  set block [ord::get_db_block]
  set count 0
  set sources [dict create]
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst sram_clock_net]
    if {$property eq "NULL"} continue
    set root_name [$property getValue]

    # the first buffer below the root that carries the register tree
    if {![dict exists $sources $root_name]} {
      set root [$block findNet $root_name]
      set best ""
      set best_sinks 0
      foreach load [$root getITerms] {
        if {![$load isInputSignal]} continue
        foreach output [[$load getInst] getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set sinks [register_sinks_below [$output getNet]]
          if {$sinks > $best_sinks} {
            set best [$output getInst]
            set best_sinks $sinks
          }
        }
      }
      if {$best eq ""} {
        error "sram clock: no tree buffer below $root_name"
      }
      set source_net ""
      foreach output [$best getITerms] {
        if {[$output isOutputSignal]} {
          set source_net [$output getNet]
        }
      }
      dict set sources $root_name [list [$best getMaster] $source_net]
      puts "sram clock: SRAMs on $root_name fed from [$source_net getName] ([$best getName], $best_sinks register sinks below)"
    }
    lassign [dict get $sources $root_name] master source_net

    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" || ![is_register_clock $iterm]} continue
      lassign [$iterm getAvgXY] found x y
      set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
      set buffer [odb::dbInst_create $block $master sram_clock_buf_$name]
      set net [odb::dbNet_create $block sram_clock_$name]
      $net setSigType CLOCK
      foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $source_net
        } elseif {[$pin isOutputSignal]} {
          $pin connect $net
        }
      }
      $iterm connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
    odb::dbProperty_destroy $property
  }
  puts "sram clock: $count macro clock pins on buffers of their own"
  sram_clock_delay $lead
}

# delay buffers ahead of each SRAM clock buffer, until the SRAM's clock runs
# lead ps ahead of the flops' mean arrival at the slow corner
proc sram_clock_delay {lead} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "sram clock: no register clock arrivals"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # arrivals are all read before the first delay buffer changes the tree
  set plan {}
  foreach inst [$block getInsts] {
    if {![string match sram_clock_buf_* [$inst getName]]} continue
    set input ""
    set output ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      } elseif {[$pin isOutputSignal]} {
        set output $pin
      }
    }
    set arrival [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] arrival_max_rise]
    set step [expr {$arrival - [get_property [get_pins [$inst getName]/[[$input getMTerm] getName]] arrival_max_rise]}]
    set stages [expr {max(0, int(round(($mean - $lead - $arrival) / $step)))}]
    lappend plan [list $inst $input $stages]
    puts [format "sram clock: %s at %.1f ps against a mean of %.1f, %d delay buffers" [$inst getName] $arrival $mean $stages]
  }

  set added 0
  foreach entry $plan {
    lassign $entry inst input stages
    set name [string range [$inst getName] [string length sram_clock_buf_] end]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $stages} {incr index} {
      set delay [odb::dbInst_create $block [$inst getMaster] sram_clock_delay_${name}_$index]
      set net [odb::dbNet_create $block sram_clock_delayed_${name}_$index]
      $net setSigType CLOCK
      foreach pin [$delay getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect [$input getNet]
        } elseif {[$pin isOutputSignal]} {
          $pin connect $net
        }
      }
      $input disconnect
      $input connect $net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      incr added
    }
  }
  puts "sram clock: $added delay buffers"
}

# input net of the cell that drives a clock net, "" at the root
proc clock_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inputs {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] > 1} {
    foreach iterm $inputs {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        return [$iterm getNet]
      }
    }
  }
  if {![llength $inputs]} {
    return ""
  }
  return [[lindex $inputs 0] getNet]
}

proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Each SRAM clock pin gets a buffer of its own beside it, a twin of the
# nearest leaf buffer of the ungated register tree and fed from the same net,
# so that it arrives with the flops at every corner and after routing.
proc sram_clock_hang {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set count 0
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst sram_clock_net]
    if {$property eq "NULL"} continue
    set root_name [$property getValue]

    # leaf buffers of the ungated tree below the root
    if {![dict exists $leaves $root_name]} {
      set found {}
      foreach net [clock_tree_nets [$block findNet $root_name]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![llength [register_loads $net]]} continue
        set parent [clock_parent $net]
        if {$parent eq ""} continue
        lappend found [list [$driver getInst] $parent]
      }
      if {![llength $found]} {
        error "sram clock: no leaf buffer of the ungated tree below $root_name"
      }
      dict set leaves $root_name $found
      puts "sram clock: [llength $found] ungated leaf buffers below $root_name"
    }

    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" || ![is_register_clock $iterm]} continue
      lassign [$iterm getAvgXY] found_xy x y
      set best ""
      set best_distance 0
      foreach leaf [dict get $leaves $root_name] {
        lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      lassign $best twin parent
      set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
      set buffer [odb::dbInst_create $block [$twin getMaster] sram_clock_buf_$name]
      set net [odb::dbNet_create $block sram_clock_$name]
      $net setSigType CLOCK
      foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect $parent
        } elseif {[$pin isOutputSignal]} {
          $pin connect $net
        }
      }
      $iterm connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts [format "sram clock: %s beside %s on %s, %.1f um apart" [$inst getName] [$twin getName] \
        [$parent getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
      incr count
    }
    odb::dbProperty_destroy $property
  }
  puts "sram clock: $count macro clock pins on twins of leaf buffers"
}

proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# register clock pins below a net through buffers and inverters
proc branch_sinks {net pins_on_net} {
  set pins {}
  foreach tree_net [clock_tree_nets $net] {
    if {[dict exists $pins_on_net [$tree_net getName]]} {
      lappend pins {*}[dict get $pins_on_net [$tree_net getName]]
    }
  }
  return $pins
}

# clock input of the cell that drives a net
proc clock_input {net} {
  set parent [clock_parent $net]
  foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $parent} {
      return $iterm
    }
  }
  error "clock balance: no clock input drives [$net getName]"
}

# a buffer in front of one input pin, beside the driver of its net, so that
# the driver's own net stays short and the new buffer drives the long wire
proc clock_delay_stage {pin master name} {
  set block [ord::get_db_block]
  set net [$pin getNet]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set buffer [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  $pin disconnect
  $pin connect $delayed
  foreach buffer_pin [$buffer getITerms] {
    if {[$buffer_pin isInputSignal]} {
      $buffer_pin connect $net
    } elseif {[$buffer_pin isOutputSignal]} {
      $buffer_pin connect $delayed
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $pin $buffer $delayed $net]
}

proc clock_delay_undo {stage} {
  lassign $stage pin buffer delayed net
  $pin disconnect
  $pin connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delayed
}

# The tree builder balances the gated branches against the ungated flops only
# coarsely, and the SRAMs hang on the ungated tree with wires of their own
# lengths. Each group of sinks (the flops of one clock gate, the ungated
# flops, each SRAM) whose mean arrival at the slow corner on placement
# parasitics lies more than tolerance ps before its target gets small buffers
# in front of its first cells, one at a time. The target is the latest
# flop group, and lead ps before it for the SRAMs.
proc clock_sink_balance {root_name master_name lead tolerance} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  set master [[ord::get_db] findMaster $master_name]

  set pins_on_net [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] || [$iterm getNet] eq "NULL"} continue
    dict lappend pins_on_net [[$iterm getNet] getName] $pin
  }

  # groups: name, clock inputs of their first cells, sinks, offset from the target
  set groups {}
  set ungated_inputs {}
  set ungated_sinks {}
  foreach net [clock_tree_nets $root] {
    if {![dict exists $pins_on_net [$net getName]]} continue
    set sinks [dict get $pins_on_net [$net getName]]
    if {[[[[sta::sta_to_db_pin [lindex $sinks 0]] getInst] getMaster] isBlock]} {
      lappend groups [list [$net getName] [list [clock_input $net]] $sinks [expr {-$lead}]]
    } else {
      lappend ungated_inputs [clock_input $net]
      lappend ungated_sinks {*}$sinks
    }
  }
  if {[llength $ungated_inputs]} {
    lappend groups [list ungated $ungated_inputs $ungated_sinks 0.0]
  }
  foreach net [clock_tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend groups [list [[$iterm getInst] getName] [list $iterm] \
            [branch_sinks [$output getNet] $pins_on_net] 0.0]
        }
      }
    }
  }

  estimate_parasitics -placement
  set target ""
  set means {}
  foreach group $groups {
    lassign $group name inputs sinks offset
    set mean [mean_arrival $sinks]
    lappend means $mean
    if {$target eq "" || $mean - $offset > $target} {
      set target [expr {$mean - $offset}]
    }
  }

  set added 0
  foreach group $groups start $means {
    lassign $group name inputs sinks offset
    set goal [expr {$target + $offset}]
    set label [string map {\\ "" [ _ ] _ . _ / _} $name]

    # stages of earlier groups on a shared net may have moved this one
    set mean [mean_arrival $sinks]
    set stages 0
    while {$goal - $mean > $tolerance && $stages < 10} {
      set stage {}
      set index 0
      foreach input $inputs {
        lappend stage [clock_delay_stage $input $master clock_balance_${label}_${stages}_$index]
        incr index
      }
      estimate_parasitics -placement
      set delayed [mean_arrival $sinks]

      # a stage that overshoots by more than it gains is taken out again
      if {$delayed - $goal > $goal - $mean} {
        foreach entry $stage {
          clock_delay_undo $entry
        }
        estimate_parasitics -placement
        break
      }
      set mean $delayed
      incr stages
      incr added [llength $inputs]
    }
    puts [format "clock balance: %s (%d sinks) from %.1f to %.1f ps against %.1f, %d stages" $name \
      [llength $sinks] $start $mean $goal $stages]
  }
  puts "clock balance: $added buffers"
}

# The tree builder's delay buffers hold the ungated flops back to the gated
# ones, 20 ps a stage. They are taken out, so that clock_sink_balance
# matches the groups with small buffers at the lowest common insertion.
proc clock_delay_buffers_remove {root_name} {
  set block [ord::get_db_block]
  set removed 0
  foreach net [clock_tree_nets [$block findNet $root_name]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} continue
    set inst [$driver getInst]
    set input [clock_parent $net]
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} continue
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  puts "clock balance: $removed delay buffers of the tree builder taken out"
}

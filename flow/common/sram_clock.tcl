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

# The tree builder puts SRAM clock pins on a macro tree of their own, which
# runs well ahead of the register tree and costs hold buffers. Their clock
# pins are taken off before the tree is built. Each then gets a buffer of its
# own beside its clock pin, a copy of the nearest register leaf buffer on the
# same input net, so that it sees the leaf latency without loading the leaf.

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

proc sram_clock_attach {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst sram_clock_net]
    if {$property eq "NULL"} continue
    set root [$block findNet [$property getValue]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" || ![is_register_clock $iterm]} continue
      lassign [$iterm getAvgXY] found x y

      set best ""
      set best_distance 0
      foreach net [clock_tree_nets $root] {
        set leaf 0
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] && [is_register_clock $load]} {
            set leaf 1
            break
          }
        }
        if {!$leaf} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          lassign [[$driver getInst] getLocation] driver_x driver_y
          set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} {
        error "sram clock: no register leaf under [$root getName] for [$inst getName]"
      }

      set leaf_driver ""
      foreach driver [$best getITerms] {
        if {[$driver isOutputSignal]} {
          set leaf_driver [$driver getInst]
        }
      }
      set input ""
      foreach candidate [$leaf_driver getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
        }
      }
      set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
      set buffer [odb::dbInst_create $block [$leaf_driver getMaster] sram_clock_buf_$name]
      set net [odb::dbNet_create $block sram_clock_$name]
      $net setSigType CLOCK
      [$buffer findITerm [[$input getMTerm] getName]] connect [$input getNet]
      foreach output [$buffer getITerms] {
        if {[$output isOutputSignal]} {
          $output connect $net
        }
      }
      $iterm connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
    odb::dbProperty_destroy $property
  }
  puts "sram clock: $count macro clock pins on buffers of their own at the register leaf level"
}

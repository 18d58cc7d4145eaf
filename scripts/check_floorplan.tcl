# Holds a placed block and its flow settings to the floorplan and scan targets.
# It runs in the flow's environment (make run RUN_SCRIPT=...) on the database
# named by CHECK_ODB, and exits 1 if any check fails.

# targets by block: utilization band in percent of the core, pin sides by
# port pattern (first match wins), pin and supply layers, top routing layer,
# and scan chains by clock port (count, fewest and most flops a chain)
set targets {
  l1d_way {
    utilization {54 60}
    sides {* north}
    pin_layers {M3 M5}
    supply_layer M5
    top_layer M5
    chains {clk {4 154 155}}
  }
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

set design $::env(DESIGN_NAME)
if {![dict exists $targets $design]} {
  error "check_floorplan: no targets for $design"
}
set target [dict get $targets $design]
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# utilization: cells, taps and macros over the core
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
lassign [dict get $target utilization] low high
puts [format "utilization %.1f%% of a %.2f x %.2f um core" $utilization [um [$core dx]] [um [$core dy]]]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %s to %s%%" $utilization $low $high]
}

# macros: inside the core, apart, placed for good, pins on M4 tracks and
# facing the middle of the core
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }

  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    lappend pin_x $x
    if {[lsearch -exact -integer -sorted $m4_tracks $y] < 0} {
      fail "$name pin [[$iterm getMTerm] getName] at y [um $y] is off the M4 tracks"
      break
    }
  }
  set pin_edge [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {($center < $middle) != ($pin_edge > $center)} {
    fail "$name ([$inst getOrient]) has its pins away from the middle of the core"
  }
}

# keep-outs: no cell within the row halo of a macro, and a soft blockage in
# front of each pin edge with room for five hold buffers per input
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set buffer_area [expr {[um [$buffer getWidth]] * [um [$buffer getHeight]]}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $x1 && $x0 < [$cbox xMax] && [$cbox yMin] < $y1 && $y0 < [$cbox yMax]} {
      fail "[$cell getName] lies within the halo of [$inst getName]"
      break
    }
  }

  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set need [expr {5 * $inputs * $buffer_area}]
  set room 0.0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set bbox [$blockage getBBox]
    set touches [expr {[$bbox xMin] == [$box xMax] || [$bbox xMax] == [$box xMin]}]
    if {$touches && [$bbox yMin] < [$box yMax] && [$box yMin] < [$bbox yMax]} {
      set room [expr {$room + [um [$bbox getDX]] * [um [$bbox getDY]]}]
    }
  }
  if {$room < $need} {
    fail [format "%s has %.1f um2 kept in front of its pins, less than %.1f" [$inst getName] $room $need]
  }
}

# pins: side and layer by port
set pin_layers [dict get $target pin_layers]
set supply_layer [dict get $target supply_layer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "pin $name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_layer} {
          fail "supply pin $name on $layer, not $supply_layer"
        }
        continue
      }
      if {$layer ni $pin_layers} {
        fail "pin $name on $layer, not on [join $pin_layers { or }]"
      }
      foreach {pattern want} [dict get $target sides] {
        if {[string match $pattern $name]} break
      }
      set side [expr {[$box yMax] == [$die yMax] ? "north" :
        [$box yMin] == [$die yMin] ? "south" :
        [$box xMin] == [$die xMin] ? "west" :
        [$box xMax] == [$die xMax] ? "east" : "inside"}]
      if {$side ne $want} {
        fail "pin $name on the $side side, not $want"
      }
    }
  }
}

# routing layers: the flow's setting, and no supply wire above it
set top_layer [dict get $target top_layer]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "[$net getName] has a supply wire on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# supplies: every macro and cell reaches the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net: $message"
  }
}

# scan: each chain traced back from scan_out[k] to scan_in[k] through scan
# flops (QN or Q to SI), buffers, inverters and lockup latches
proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return ""
}

# port that drives a pin through clock gates, buffers and inverters
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [driver $net] kind object
    if {$kind eq "port"} {
      return [$object getName]
    }
    if {$kind eq ""} {
      return "no port"
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "$master [$inst getName]"
    }
  }
  return "no port"
}

set chain_targets [dict get $target chains]
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    incr chain_count
  }
}
set chains_by_port [dict create]
set chain_of [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$out_term eq "NULL"} {
    fail "no port scan_out\[$chain\] among $chain_count scan outputs"
    continue
  }
  set net [$out_term getNet]
  set from "scan_out\[$chain\]"
  set length 0
  set clocks {}
  set end ""
  set seen [dict create]
  while {$end eq ""} {
    lassign [driver $net] kind object
    if {$kind eq ""} {
      set end "an open net at $from"
      break
    }
    if {$kind eq "port"} {
      set end "port [$object getName]"
      break
    }
    set inst [$object getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$object getMTerm] getName]
    if {[dict exists $seen $name]} {
      set end "a loop at $name"
      break
    }
    dict set seen $name 1
    if {[string match SDF* $master] && $pin in {Q QN}} {
      if {[dict exists $chain_of $name]} {
        set end "$name of chain [dict get $chain_of $name]"
        break
      }
      dict set chain_of $name $chain
      incr length
      set clock [source_port [$inst findITerm CLK]]
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set from $name/SI
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set from $name/A
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(DHL|DLL)} $master]} {
      set from $name/D
      set net [[$inst findITerm D] getNet]
    } else {
      set end "$master $name pin $pin at $from"
    }
  }

  puts "scan chain $chain: $length flops on [join $clocks {, }], from $end"
  if {$end ne "port scan_in\[$chain\]"} {
    fail "scan chain $chain reaches $end after $length flops, not scan_in\[$chain\]"
  }
  if {[llength $clocks] != 1} {
    fail "scan chain $chain holds flops of [llength $clocks] clock domains ([join $clocks {, }])"
    continue
  }
  set clock [lindex $clocks 0]
  if {![dict exists $chain_targets $clock]} {
    fail "scan chain $chain is on $clock, which has no chains"
    continue
  }
  lassign [lrange [dict get $chain_targets $clock] 1 2] fewest most
  if {$length < $fewest || $length > $most} {
    fail "scan chain $chain has $length flops, not $fewest to $most"
  }
  dict lappend chains_by_port $clock $chain
}

dict for {clock want} $chain_targets {
  set count [lindex $want 0]
  set found [expr {[dict exists $chains_by_port $clock] ? [llength [dict get $chains_by_port $clock]] : 0}]
  if {$found != $count} {
    fail "$found scan chains on $clock, not $count"
  }
}

# Every flop but a synchronizer must be on a chain and enabled from scan_en.
# The synchronizers are the flops with an asynchronous reset, for which the kit
# has no scan flop.
set synchronizers 0
set off_chain {}
set not_enabled {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && [source_port [$inst findITerm SE]] ne "scan_en"} {
    lappend not_enabled $name
  }
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master] || [dict exists $chain_of $name]} continue
  if {[string match DFFASR* $master]} {
    incr synchronizers
  } else {
    lappend off_chain "$name ($master)"
  }
}
puts "scan: [dict size $chain_of] flops on $chain_count chains, $synchronizers synchronizer flops off them"
if {[llength $off_chain]} {
  fail "flops on no scan chain ([llength $off_chain]): [join [lrange $off_chain 0 4] {, }]"
}
if {[llength $not_enabled]} {
  fail "scan flops not enabled from scan_en ([llength $not_enabled]): [join [lrange $not_enabled 0 4] {, }]"
}

if {$failures} {
  puts "check_floorplan: $design failed $failures checks"
  exit 1
}
puts "check_floorplan: $design passed"

# usage: TOP_ODB=placed.odb TOP_CONFIG=flow/l1d_cache/config.mk openroad -exit -no_init scripts/check_top_floorplan.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

foreach name {TOP_ODB TOP_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name names no file"
    exit 1
  }
}
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {[$die dx] / double([$die dy])}]
set message [format "outline %.1f x %.1f um, %.2f:1" [um [$die dx]] [um [$die dy]] $aspect]
if {$aspect < 1.8 || $aspect > 2.2} { fail $message } else { pass $message }

# way array: four columns, lower row R0 and upper row MX
set ways {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ways $inst
  } else {
    lappend cells $inst
  }
}
if {[llength $ways] != 8} {
  fail "[llength $ways] ways placed, 8 expected"
}
set rows {}
foreach way $ways {
  if {![$way isFixed]} {
    fail "[$way getName] is not fixed"
  }
  dict lappend rows [[$way getBBox] yMin] $way
}
set row_bottoms [lsort -integer [dict keys $rows]]
if {[llength $row_bottoms] != 2} {
  fail "ways stand in [llength $row_bottoms] rows, 2 expected"
} else {
  foreach bottom $row_bottoms orient {R0 MX} label {lower upper} {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $bottom]]
    set wrong {}
    foreach way $row {
      if {[$way getOrient] ne $orient} { lappend wrong "[$way getName] [$way getOrient]" }
    }
    if {[llength $row] != 4} {
      fail "$label row holds [llength $row] ways, 4 expected"
    }
    if {[llength $wrong]} { fail "$label row not $orient: $wrong" } else { pass "$label row of [llength $row] ways, $orient" }

    # plain channels between neighbours carry no logic and are at most 12 um wide
    for {set i 1} {$i < [llength $row]} {incr i} {
      set west [[lindex $row [expr {$i - 1}]] getBBox]
      set east [[lindex $row $i] getBBox]
      set gap [um [expr {[$east xMin] - [$west xMax]}]]
      set message [format "%s plain channel %d: %.3f um" $label $i $gap]
      if {$gap < 0 || $gap > 12.0} { fail $message } else { pass $message }
      dict set plain "$label $i" [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    }
  }

  # the pin edges face each other across the channel
  set lower_top [[[lindex [dict get $rows [lindex $row_bottoms 0]] 0] getBBox] yMax]
  set upper_bottom [lindex $row_bottoms 1]
  set channel [um [expr {$upper_bottom - $lower_top}]]
  set message [format "channel between the rows %.2f um" $channel]
  if {$channel <= 0} { fail $message } else { pass $message }
}

# keep-outs: no cell over a way or in a plain channel
set over 0
set in_plain 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach way $ways {
    set way_box [$way getBBox]
    if {[$box xMax] > [$way_box xMin] && [$box xMin] < [$way_box xMax] && [$box yMax] > [$way_box yMin] && [$box yMin] < [$way_box yMax]} {
      incr over
    }
  }
  if {[info exists plain]} {
    dict for {label area} $plain {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        incr in_plain
      }
    }
  }
}
if {$over} { fail "$over cells overlap a way" } else { pass "no cell over a way" }
if {$in_plain} { fail "$in_plain cells in plain channels" } else { pass "no cell in a plain channel" }

# pin sides by prefix, and the core clock at the middle of the north edge
set sides {west {^(ld0_|ld1_|ld_|pr_|sc_)} east {^l2_} north {^(ahb_|scan_|clk$|rst_n$|hclk$|hresetn$)}}
set misplaced {}
set unplaced 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set side ""
  dict for {candidate pattern} $sides {
    if {[regexp $pattern $name]} { set side $candidate }
  }
  set pins [$term getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set at [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  if {$side eq "" || $at ne $side} { lappend misplaced "$name ($at, wants [expr {$side eq "" ? "none" : $side}])" }
  if {[[lindex $pins 0] getBoxes] ne ""} {
    foreach shape [[lindex $pins 0] getBoxes] {
      set layer [[$shape getTechLayer] getRoutingLevel]
      if {$layer > 7} { lappend misplaced "$name on [[$shape getTechLayer] getName]" }
    }
  }
  if {$name eq "clk"} {
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
    set message [format "clk %.2f um from the middle of the north edge" $offset]
    if {$at ne "north" || $offset > 5.0} { fail $message } else { pass $message }
  }
}
if {$unplaced} { fail "$unplaced ports unplaced" }
if {[llength $misplaced]} {
  fail "[llength $misplaced] ports off their side: [lrange $misplaced 0 9]"
} else {
  pass "every port on its side"
}

# routing layers: signals up to M7, M8 and M9 carry only supply
set config [open $::env(TOP_CONFIG)]
set settings [read $config]
close $config
foreach {variable wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp "export $variable = (\\S+)" $settings -> value] || $value ne $wanted} {
    fail "$variable is not $wanted in the flow's settings"
  } else {
    pass "$variable $wanted"
  }
}
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} { incr high_signal }
  }
}
if {$high_signal} { fail "$high_signal signal shapes above M7" } else { pass "no signal above M7" }
set top_supply ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER"} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} { set top_supply M9 }
    }
  }
}
if {$top_supply ne "M9"} { fail "the supply mesh does not reach M9" } else { pass "supply mesh up to M9" }

# utilization of the core left to the logic, with cells placed
set cell_area 0.0
set placed 0
foreach inst $cells {
  if {[$inst isPlaced]} { incr placed }
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free [expr {[um [$core dx]] * [um [$core dy]]}]
foreach way $ways {
  set free [expr {$free - [um [[$way getBBox] getDX]] * [um [[$way getBBox] getDY]]}]
}
set utilization [expr {100.0 * $cell_area / $free}]
set message [format "logic utilization %.1f%% of %.0f um2 beside the ways (%d of %d cells placed)" $utilization $free $placed [llength $cells]]
if {$utilization > 70.0} { fail $message } else { pass $message }

if {$failures} {
  puts "check_top_floorplan: $failures failed"
  exit 1
}
puts "check_top_floorplan: all passed"

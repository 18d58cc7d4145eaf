# The M6 supply straps over each way nearest its centre row, moved so that the centre lies
# midway between a VSS and a VDD strap, with their vias down to the way's M5 supply pins and
# up to the M7 straps.
#
# Sign-off's static drop analysis feeds a hardened block's whole current in at one node of each
# supply net: the point of the block's pins nearest its centre. With the ways' macro grid (M6
# pairs every 2.7 um from 1.35 um above a way's lower edge, as top-route-7 was built) the centre
# row of every way lies 0.54 um along the way's 0.12 um M5 VSS pin from the nearest VSS via, and
# 0.156 um from the nearest VDD via: VSS read 14.1 mV and VDD 8.3 mV (limit 10.5) on
# top-route-7. With the pair moved, each net has a via 0.192 um from the centre. The grid now
# keeps the pairs at 1.35 um (pdn.tcl: at 1.698 um, which centres them, detailed routing of the
# top no longer converged), so each way's centre pair moves by 0.348 um here. A pair that is
# centred already (a shift within 2 database units) is left, and the move says so.
#
# way_straps_move: returns the list of {net layer x0 y0 x1 y1} rectangles (database units) of
# the moved M6 straps (empty where every pair is centred already). It stops on a pair that is not a VSS and VDD strap side by side, and on a
# move that would bring the pair nearer another strap than the pair's own gap: make
# top-way-straps-selftest plants such a strap and must see the move refused.

proc way_straps_box_layers {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  set name [[$box getTechLayer] getName]
  return [list $name $name]
}

# the M6 straps of a net over a way, those of the ways' macro grid (which lie within the way's
# width, give or take its halo) and not the block's straps that run past it: {box centre_y}
proc way_straps_of {net x0 y0 x1 y1} {
  set straps {}
  set cx [expr {($x0 + $x1) / 2}]
  set halo [expr {3 * [[$net getBlock] getDbUnitsPerMicron]}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      if {[$box xMin] > $cx || [$box xMax] < $cx} continue
      if {[$box xMin] < $x0 - $halo || [$box xMax] > $x1 + $halo} continue
      if {[$box yMax] < $y0 || [$box yMin] > $y1} continue
      lappend straps [list $box [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $straps
}

proc way_straps_move {block} {
  set dbu [$block getDbUnitsPerMicron]
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  set moved {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    lassign [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] x0 y0 x1 y1
    set cy [expr {($y0 + $y1) / 2}]
    # the strap of each net nearest the centre
    set nearest [dict create]
    foreach net [list $vss $vdd] {
      set best ""
      foreach item [way_straps_of $net $x0 $y0 $x1 $y1] {
        lassign $item box y
        if {$best eq "" || abs($y - $cy) < abs([lindex $best 1] - $cy)} {
          set best $item
        }
      }
      if {$best eq ""} {
        error "way straps: no [$net getName] strap on M6 over [$inst getName]"
      }
      dict set nearest [$net getName] $best
    }
    set mid [expr {([lindex [dict get $nearest VSS] 1] + [lindex [dict get $nearest VDD] 1]) / 2}]
    set shift [expr {$cy - $mid}]
    if {abs([lindex [dict get $nearest VSS] 1] - [lindex [dict get $nearest VDD] 1]) > round(0.5 * $dbu)} {
      error "way straps: the VSS and VDD straps nearest the centre of [$inst getName] are not a pair"
    }
    # the pair may not come nearer than the pair's own spacing to any other M6 strap over the way
    set pair [list [lindex [dict get $nearest VSS] 0] [lindex [dict get $nearest VDD] 0]]
    set gap [expr {[[lindex $pair 1] yMin] - [[lindex $pair 0] yMax]}]
    if {$gap < 0} {
      set gap [expr {[[lindex $pair 0] yMin] - [[lindex $pair 1] yMax]}]
    }
    foreach net [list $vss $vdd] {
      foreach item [way_straps_of $net $x0 [expr {$y0 - 5 * $dbu}] $x1 [expr {$y1 + 5 * $dbu}]] {
        set other [lindex $item 0]
        if {$other in $pair} continue
        foreach box $pair {
          set low [expr {[$box yMin] + $shift}]
          set high [expr {[$box yMax] + $shift}]
          if {$high + $gap > [$other yMin] && $low - $gap < [$other yMax]} {
            error "way straps: moving the pair over [$inst getName] by $shift would crowd a [[[$other getSWire] getNet] getName] strap at [$other yMin]"
          }
        }
      }
    }
    if {abs($shift) <= 2} {
      puts [format "way straps: %s, centre row at %.3f um: the M6 pair at %.3f and %.3f um is centred already" \
        [$inst getName] [expr {double($cy) / $dbu}] \
        [expr {double([lindex [dict get $nearest VSS] 1]) / $dbu}] \
        [expr {double([lindex [dict get $nearest VDD] 1]) / $dbu}]]
      continue
    }
    # each strap and the vias that land on it (V5 below, V6 above), moved by the shift
    set count 0
    foreach strap $pair {
      set swire [$strap getSWire]
      set net [$swire getNet]
      set sx0 [$strap xMin]
      set sy0 [$strap yMin]
      set sx1 [$strap xMax]
      set sy1 [$strap yMax]
      set vias {}
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        lassign [way_straps_box_layers $box] bottom top
        if {!($bottom eq "M5" && $top eq "M6") && !($bottom eq "M6" && $top eq "M7")} continue
        if {[$box xMax] < $sx0 || [$box xMin] > $sx1 || [$box yMin] < $sy0 || [$box yMax] > $sy1} continue
        lappend vias $box
      }
      set wire_type [$strap getWireShapeType]
      set layer [$strap getTechLayer]
      foreach via $vias {
        lassign [$via getViaXY] vx vy
        set definition [$via getTechVia]
        if {$definition eq "NULL"} {
          set definition [$via getBlockVia]
        }
        odb::dbSBox_create $swire $definition $vx [expr {$vy + $shift}] [$via getWireShapeType]
        odb::dbSBox_destroy $via
        incr count
      }
      odb::dbSBox_create $swire $layer $sx0 [expr {$sy0 + $shift}] $sx1 [expr {$sy1 + $shift}] $wire_type
      odb::dbSBox_destroy $strap
      incr count
      lappend moved [list [$net getName] M6 $sx0 [expr {$sy0 + $shift}] $sx1 [expr {$sy1 + $shift}]]
    }
    puts [format "way straps: %s, centre row at %.3f um: the M6 pair at %.3f and %.3f um moved by %.3f um (%d shapes)" \
      [$inst getName] [expr {double($cy) / $dbu}] \
      [expr {double([lindex [dict get $nearest VSS] 1]) / $dbu}] \
      [expr {double([lindex [dict get $nearest VDD] 1]) / $dbu}] [expr {double($shift) / $dbu}] $count]
  }
  return $moved
}

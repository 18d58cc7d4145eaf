# The register tree's last branch buffers, each of which drives a group of leaf buffers over an
# unbuffered net, are moved to the centre of their leaves where the tree builder left one far
# from them.
#
# Why: in top-route-14 the builder placed clkbuf_4_3__f_clk_regs at (77.2, 94.5) um, at the south
# edge of the channel, while its 15 leaves lay 20 to 60 um to the north-east (x 79 to 132 um,
# y 115 to 129 um). Its leaves' inputs arrived 74 to 148 ps after its own (estimated wires, SS),
# against 55 to 68 ps for the leaves of its sibling beside it, whose leaves lie around it, and the
# 13 latest of the tree's 209 leaves were all among them. The hold repair after the tree then took
# 9,441 buffers, against 2,053 in top-route-13 (whose tree was not read), and detailed routing ran
# more than twice as long as top-route-13's; that the tree caused both is not proven. On
# top-route-14's tree database this step, at 20 um, moved seven such buffers by 24 to 59 um; the
# leaves' arrivals went from a standard deviation of 40.1 ps (latest 1,296 ps, 13 leaves over 75 ps
# after the mean) to 26.0 ps (latest 1,244 ps, 4 such leaves), read
# with estimated wires at SS (a script outside the repository).
#
# Only a buffer whose loads include a leaf buffer (clkbuf_leaf_*) is moved, and only when the
# centre of its leaves lies more than the given offset (um, Manhattan) from its own centre. The
# tree builder's dummy loads on its net (clkload*) go with it. The buffers above these, and the
# repeaters along the tree's trunk (one load each), stay where the builder put them. Legalised at
# the end; the ECO stages and the flow's later steps see the tree as it is then.

proc cts_branches_centre {offset} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_*_clk_regs $name] || [string match clkbuf_leaf_* $name]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} { continue }
    set leaves {}
    set dummies {}
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![$iterm isInputSignal]} { continue }
      if {[string match clkbuf_leaf_* [$load getName]]} {
        lappend leaves $iterm
      } elseif {[string match clkload* [$load getName]]} {
        lappend dummies $load
      }
    }
    if {[llength $leaves] == 0} { continue }
    set sx 0.0
    set sy 0.0
    foreach iterm $leaves {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {round($sx / [llength $leaves])}]
    set cy [expr {round($sy / [llength $leaves])}]
    set box [$inst getBBox]
    set bx [expr {([$box xMin] + [$box xMax]) / 2}]
    set by [expr {([$box yMin] + [$box yMax]) / 2}]
    set dbu [$block getDbUnitsPerMicron]
    set distance [expr {double(abs($cx - $bx) + abs($cy - $by)) / $dbu}]
    if {$distance <= $offset} { continue }
    foreach cell [concat [list $inst] $dummies] {
      set cbox [$cell getBBox]
      set w [expr {[$cbox xMax] - [$cbox xMin]}]
      set h [expr {[$cbox yMax] - [$cbox yMin]}]
      $cell setLocation [expr {$cx - $w / 2}] [expr {$cy - $h / 2}]
      $cell setPlacementStatus PLACED
    }
    lappend moved $name
    puts [format "cts branches: %s (%d leaves, %d dummy loads) from (%.1f, %.1f) to (%.1f, %.1f) um, %.1f um" \
      $name [llength $leaves] [llength $dummies] [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $distance]
  }
  puts "cts branches: [llength $moved] branch buffers moved to their leaves"
  if {[llength $moved] > 0} {
    detailed_placement
  }
  return $moved
}

# The way chains pass the top by wire, so the top stitches only the scan
# inputs that drive nothing yet: the last of them is the fabric domain's.
#
# The core chains take a vertical strip each, so that every chain starts and
# ends at the north end of its strip, and their ports then move to the north
# edge above those ends. With serpentine bands over the whole die, eleven of the
# twelve chains ended deep in the channel and their scan outputs missed the
# functional mode's output budget by up to 142 ps (run top-route-3).
source $::env(L1D_COMMON)/scan_stitch.tcl

set block [ord::get_db_block]
set free {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend free $index
  }
}
set free [lsort -integer $free]
set core_chains [lrange $free 0 end-1]
scan_stitch [list [list clk $core_chains strips] [list hclk [lrange $free end end]]]

# the flop at the far end of a port's net, through the scan output buffer
proc chains_end_flop {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      foreach input [[[$inst findITerm A] getNet] getITerms] {
        if {[$input isOutputSignal]} {
          return [$input getInst]
        }
      }
    }
    return $inst
  }
  error "scan: no flop on [$bterm getName]"
}

# free M5 tracks on the north edge: at least four tracks from every other pin
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top [expr {[$die yMax] / double($dbu)}]
set taken {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind index] && $index in $core_chains} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] == [$die yMax]} {
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
proc chains_free_track {x taken} {
  set track [expr {round(($x - 0.012) / 0.048)}]
  for {set step 0} {$step < 4000} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      set position [expr {$candidate * 0.048 + 0.012}]
      set clear 1
      foreach other $taken {
        if {abs($other - $position) < 0.19} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $position
      }
    }
  }
  error "scan: no free track near $x"
}

foreach chain $core_chains {
  foreach kind {in out} {
    set name "scan_${kind}\[$chain\]"
    set flop [chains_end_flop [$block findBTerm $name]]
    set x [expr {[lindex [$flop getLocation] 0] / double($dbu)}]
    set position [chains_free_track $x $taken]
    lappend taken $position
    place_pin -pin_name $name -layer M5 -location [list $position $top] -pin_size {0.024 0.5} \
      -force_to_die_boundary
    puts [format "scan: %s at x %.3f um, its flop %s at (%.1f, %.1f) um" $name $position [$flop getName] \
      $x [expr {[lindex [$flop getLocation] 1] / double($dbu)}]]
  }
}

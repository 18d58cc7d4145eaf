source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site 0.054

# columns flush with the west and east core edges, pins toward the middle,
# and place_macro puts each macro's pins on M4 tracks
dict for {side stack} $columns {
  set y $core_y0
  foreach inst $stack {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    if {$side eq "west"} {
      set x $core_x0
      set orient MY
    } else {
      set x [expr {$core_x0 + floor(($core_x1 - $core_x0 - $width) / $site) * $site}]
      set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set top [expr {double([[$inst getBBox] yMax]) / $dbu}]
    if {$top > $core_y1} {
      error "[$inst getName] ends at $top um, above the core at $core_y1 um"
    }
    set y [expr {$top + $macro_gap}]
  }
}

# Fakeram inputs need about 50 ps of hold buffering at every corner. Keep a
# strip in front of each pin edge free of global placement, deep enough for
# five buffers per input at half density, for the repair buffers to land in.
set buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
dict for {side stack} $columns {
  foreach inst $stack {
    set master [$inst getMaster]
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    set depth [expr {2.0 * 5 * $inputs * $buffer_area / ($y1 - $y0)}]
    if {$side eq "west"} {
      create_blockage -region [list $x1 $y0 [expr {$x1 + $depth}] $y1] -soft
    } else {
      create_blockage -region [list [expr {$x0 - $depth}] $y0 $x0 $y1] -soft
    }
  }
}

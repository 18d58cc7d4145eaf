source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# cell area once scan flops are in
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive library]} {
    set scan [$db findMaster SDFHx${drive}_$library]
    set cell_area [expr {$cell_area + [master_area $scan] - [master_area $master]}]
  }
}

# the core holds cells and macros at 54% utilization
set core_area [expr {($cell_area + $macro_area) / 0.54}]

# height: the taller column, each macro snapped to the M4 pitch, rounded up to rows
set height 0.0
dict for {side stack} $columns {
  set column 0.0
  foreach inst $stack {
    set column [expr {$column + double([[$inst getMaster] getHeight]) / $dbu + $macro_gap + 0.048}]
  }
  set height [expr {max($height, $column)}]
}
set row 0.27
set height [expr {ceil($height / $row) * $row}]

# width from the area, on a multiple of the site and M1 pitches
set step 0.108
set width [expr {ceil($core_area / $height / $step) * $step}]

set margin 1.08
set core_x1 [expr {$margin + $width}]
set core_y1 [expr {$margin + $height}]
set ::env(CORE_AREA) [list $margin $margin $core_x1 $core_y1]
set ::env(DIE_AREA) [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]]
puts [format "way core %.3f x %.3f um: cells %.1f um2 and macros %.1f um2 at 54%%" \
  $width $height $cell_area $macro_area]

# scan flops, stitched after placement
source $::env(L1D_COMMON)/scan.tcl
scan_swap_flops scan_en

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# ways in index order: 0 to 3 in the lower row from west to east, 4 to 7 above them
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend ways [list $index [$inst getName]]
  }
}
set ways [lsort -integer -index 0 $ways]
if {[llength $ways] != 8} {
  utl::error FLW 903 "expected eight ways, found [llength $ways]"
}

# the lower row keeps R0 and the upper row is mirrored (MX), so all pin edges face the channel
set lower_y $core_y
set upper_y [expr {$core_y + ceil(($::top_way_height + $::top_channel) / 0.27 - 1e-9) * 0.27}]
foreach entry $ways {
  lassign $entry index name
  set column [expr {$index % 4}]
  set x [expr {ceil(($core_x + $::top_west + $column * ($::top_way_width + $::top_plain_channel)) / 0.432) * 0.432}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $lower_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $upper_y] -orientation MX
  }
}


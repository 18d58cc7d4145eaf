# Outline of the top, derived from the way's abstract and the synthesized netlist and handed
# to initialize_floorplan as DIE_AREA and CORE_AREA.
#
# The eight ways stand in a 4 x 2 array, so the core is
#   height = 2 * way height + channel + north strip
#   width  = west column + 4 * way width + 3 * plain channel + east column
# The plain channels between ways carry no logic and are 5.4 um wide (limit 12 um).
# The channel between the rows holds the OR-reduction, the lookup drivers and the clock
# trunk beside the pin edges of both rows, and the placer draws most of the top's logic
# into it, since nearly every unit talks to the ways. At 43.2 um a trial global route
# overflowed by 112,000, and fencing the units into the columns as the plan draws them
# cost 630 ps of slack, so the channel is 86.4 um (320 rows). At 24.3 um global routing
# did not converge.
# The north strip holds the AHB-Lite bridge beneath its pins: 10.8 um (40 rows).
# The logic needs its cell area times 1.3 (scan, clock tree, repair) at 50% utilization.
# What the channel and the north strip cannot hold goes to the two columns, 40% west (port
# registers, arbitration, correction, responses) and 60% east (MSHR file, L2 interface,
# refill and writeback buffers, encoders). The columns are then widened until the width is
# twice the height, as the outline's 2:1 asks. Sizes snap to 0.432 um in x (sites and M5
# tracks) and 2.16 um in y (rows and M4 tracks), with one row more for the upper row, which
# is moved up onto the row grid.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::top_way_master ""
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set ::top_way_master $master
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {$::top_way_master eq ""} {
  utl::error FLW 901 "no way instance found in the netlist"
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set ::top_way_width [expr {[$::top_way_master getWidth] / double($dbu)}]
set ::top_way_height [expr {[$::top_way_master getHeight] / double($dbu)}]
set ::top_plain_channel 5.4
set ::top_channel 86.4
set ::top_north 10.8
set ::top_margin 2.16

set row_width [expr {4 * $::top_way_width + 3 * $::top_plain_channel}]
set core_height [snap [expr {2 * $::top_way_height + $::top_channel + $::top_north + 0.27}] 2.16]

set needed [expr {$cell_area * 1.3 / 0.5}]
set column_area [expr {$needed - $row_width * ($::top_channel + $::top_north)}]
set columns [expr {max($column_area / $core_height, 2 * $core_height - $row_width, 20.0)}]
set ::top_west [snap [expr {0.4 * $columns}] 0.432]
set ::top_east [snap [expr {0.6 * $columns}] 0.432]
set core_width [snap [expr {$::top_west + $row_width + $::top_east}] 0.432]

set die_width [expr {$core_width + 2 * $::top_margin}]
set die_height [expr {$core_height + 2 * $::top_margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $::top_margin $::top_margin [expr {$::top_margin + $core_width}] [expr {$::top_margin + $core_height}]]

utl::info FLW 902 [format "way %.3f x %.3f um, cells %.0f um2, west %.3f um, east %.3f um, die %.3f x %.3f um (%.2f:1)" \
  $::top_way_width $::top_way_height $cell_area $::top_west $::top_east $die_width $die_height \
  [expr {$die_width / $die_height}]]

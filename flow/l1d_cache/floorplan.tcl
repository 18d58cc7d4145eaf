# Outline of the top, derived from the way's abstract and handed to initialize_floorplan as
# DIE_AREA and CORE_AREA (the derivation is in the plan, under Floorplan).
#
# The eight ways stand in a 4 x 2 array between two logic columns:
#   height = 2 * way height + channel + north strip
#   width  = west column + 4 * way width + 3 * plain channel + east column
# The plain channels between ways carry no logic and are 5.4 um wide (limit 12 um). The channel
# between the rows holds the reduction stations and the bus drivers beside the pin edges of both
# rows. The north strip keeps rows beyond the ways' halo, under the north pins, for the clock's
# entry buffer and the port buffers. The specification bounds the die at 102,000 um2. The die is
# as tall as a channel of 41.04 um and the north strip need, and as wide as the bound then
# allows, 1.91:1; at 2:1 the channel would be 34.56 um. Channels of 38.88 and 45.36 um were
# placed and routed globally in probes top-fp-1 and top-fp-2. The columns take
# what the ways leave of the width, half each, as the two columns' cells are about equal (run
# top-route-4). Sizes snap to 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows and M4
# tracks), with one row more for the upper row, which is moved up onto the row grid.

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
set ::top_channel 41.04
set ::top_north 4.32
if {[info exists ::env(L1D_TOP_CHANNEL)]} {
  set ::top_channel $::env(L1D_TOP_CHANNEL)
}
set ::top_margin 2.16
set die_limit 102000.0

set row_width [expr {4 * $::top_way_width + 3 * $::top_plain_channel}]
set core_height [snap [expr {2 * $::top_way_height + $::top_channel + $::top_north + 0.27}] 2.16]
set core_width [expr {2 * ($core_height + 2 * $::top_margin) - 2 * $::top_margin}]
set widest [expr {$die_limit / ($core_height + 2 * $::top_margin) - 2 * $::top_margin}]
if {$core_width > $widest} {
  set core_width [expr {floor($widest / 0.432) * 0.432}]
}
set columns [expr {$core_width - $row_width}]
set ::top_west [expr {floor($columns / 2 / 0.432) * 0.432}]
set ::top_east [expr {$core_width - $row_width - $::top_west}]

set die_width [expr {$core_width + 2 * $::top_margin}]
set die_height [expr {$core_height + 2 * $::top_margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $::top_margin $::top_margin [expr {$::top_margin + $core_width}] [expr {$::top_margin + $core_height}]]

if {$die_width * $die_height > $die_limit} {
  utl::error FLW 905 [format "die %.3f x %.3f um is over %.0f um2" $die_width $die_height $die_limit]
}
utl::info FLW 902 [format "way %.3f x %.3f um, cells %.0f um2, west %.3f um, east %.3f um, die %.3f x %.3f um (%.2f:1)" \
  $::top_way_width $::top_way_height $cell_area $::top_west $::top_east $die_width $die_height \
  [expr {$die_width / $die_height}]]

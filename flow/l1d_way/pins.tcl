# Every pin goes on the north edge, which faces the channel between the rows
# of ways. Lookup and store buses sit toward the west, where the top's port
# logic is, and tag write, refill and victim buses toward the east, beside
# its miss and L2 logic. Clock, reset and scan go between them.
set groups {
  {lk0_*} {lk1_*} {sr_*} {sw_*} {pc_*}
  {clk rst_n scan_en scan_in* scan_out*}
  {tw_*} {rw_*} {vr_*}
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set ordered {}
set left [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
foreach group $groups {
  set members {}
  foreach pattern $group {
    foreach name [lsort -dictionary [lsearch -all -inline -glob $left $pattern]] {
      lappend members $name
      set left [lsearch -all -inline -not -exact $left $name]
    }
  }
  lappend ordered {*}$members
}
if {[llength $left]} {
  error "way pins in no group: $left"
}

# pins on M3 and M5 between the check macros at the north ends of the columns
proc inner_edges {block die master} {
  set x0 [$die xMin]
  set x1 [$die xMax]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    if {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax]} {
      set x0 [expr {max($x0, [$box xMax] + $dbu)}]
    } else {
      set x1 [expr {min($x1, [$box xMin] - $dbu)}]
    }
  }
  return [list $x0 $x1]
}
lassign [inner_edges $block $die fakeram7_64x21] pins_x0 pins_x1

# M5 straps, kept clear of signal tracks on M5 and of their via stacks on M3
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend straps [list [expr {[$box xMin] - 84}] [expr {[$box xMax] + 84}]]
    }
  }
}

proc track_slots {block tech layer stride x0 x1 straps} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set slots {}
  set count 0
  foreach x [$grid getGridX] {
    if {$x < $x0 || $x > $x1} continue
    set blocked 0
    foreach strap $straps {
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
        set blocked 1
        break
      }
    }
    if {$blocked} continue
    if {[incr count] % $stride == 0} {
      lappend slots [list $x $layer]
    }
  }
  return $slots
}

# every second track on both layers, or every M5 track or every track where
# the pins need it
set pins [llength $ordered]
foreach strides {{2 2} {1 2} {1 1}} {
  lassign $strides stride_m5 stride_m3
  set slots [lsort -integer -index 0 [concat \
    [track_slots $block $tech M5 $stride_m5 $pins_x0 $pins_x1 $straps] \
    [track_slots $block $tech M3 $stride_m3 $pins_x0 $pins_x1 $straps]]]
  if {[llength $slots] >= $pins} break
}
if {[llength $slots] < $pins} {
  error "way pins: [llength $slots] slots on the north edge for $pins pins"
}
puts "way pins: $pins pins on [llength $slots] slots, every $stride_m5 M5 and $stride_m3 M3 tracks"

# spread in order along the edge, the clock on the nearest M5 slot
set chosen {}
for {set i 0} {$i < $pins} {incr i} {
  lappend chosen [expr {int(($i + 0.5) * [llength $slots] / $pins)}]
}
set clock [lsearch -exact $ordered clk]
set index [lindex $chosen $clock]
set nearest ""
for {set step 0} {$step < 8} {incr step} {
  foreach other [list [expr {$index - $step}] [expr {$index + $step}]] {
    if {$nearest eq "" && [lindex $slots $other 1] eq "M5"} {
      set nearest $other
    }
  }
}
if {$nearest eq ""} {
  error "way pins: no M5 slot for the clock"
}
set holder [lsearch -exact $chosen $nearest]
if {$holder >= 0} {
  lset chosen $holder $index
}
lset chosen $clock $nearest

set top [expr {double([$die yMax]) / $dbu}]
foreach name $ordered index $chosen {
  lassign [lindex $slots $index] x layer
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  set length [expr {$layer eq "M5" ? 0.192 : 0.144}]
  place_pin -pin_name $name -layer $layer -pin_size [list $width $length] \
    -location [list [expr {double($x) / $dbu}] [expr {$top - $length / 2}]]
}

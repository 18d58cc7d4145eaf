# usage: WAY_ODB=way.odb TOP_ODB=top.odb openroad -no_init -exit scripts/utilization_channels.tcl
# Utilization counts standard cells, taps and macros over the core; fill and decap
# cells (LEF class CORE SPACER) are left out.

# The way's core is sized at 54% of its synthesized cells with scan and its
# macros. The clock tree, hold and repair buffers then add up to six points,
# the same band that the placed way is held to.
set low 54.0
set high 60.0
set channel_limit 12.0
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach name {WAY_ODB TOP_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "utilization_channels: FAIL, $name names no database"
    exit 1
  }
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# way utilization
set way [open_block $::env(WAY_ODB)]
set dbu [$way getDbUnitsPerMicron]
set area 0.0
set macros 0
foreach inst [$way getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[$master isBlock]} {
    incr macros
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$way getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  fail "[$way getName] has no core area"
} else {
  set utilization [expr {100.0 * $area / $core_area}]
  set message [format "%s utilization %.1f%% (%.0f of %.0f um2, %d macros), band %.0f to %.0f%%" \
    [$way getName] $utilization $area $core_area $macros $low $high]
  if {$utilization < $low || $utilization > $high} { fail $message } else { puts "ok   $message" }
}

# ways at the top, grouped in rows by their lower edge
set top [open_block $::env(TOP_ODB)]
set dbu [$top getDbUnitsPerMicron]
set rows {}
set count 0
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] ne [$way getName]} continue
  incr count
  dict lappend rows [[$inst getBBox] yMin] $inst
}
if {$count < 2} {
  fail "[$top getName] holds $count instances of [$way getName]"
}

# plain channels between neighbours in a row
proc left_edge {a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}
set row_tops {}
foreach bottom [lsort -integer [dict keys $rows]] {
  set row [lsort -command left_edge [dict get $rows $bottom]]
  set previous ""
  foreach inst $row {
    if {$previous ne ""} {
      set width [expr {double([[$inst getBBox] xMin] - [[$previous getBBox] xMax]) / $dbu}]
      set names [string map {\\ ""} [list [$previous getName] [$inst getName]]]
      set message [format "plain channel %s to %s: %.2f um" {*}$names $width]
      if {$width < 0 || $width > $channel_limit} { fail "$message, limit 0 to $channel_limit" } else { puts "ok   $message" }
    }
    set previous $inst
  }
  lappend row_tops [list $bottom [[lindex $row 0] getBBox]]
}

# the channels between rows hold logic, so their width is only reported
for {set i 1} {$i < [llength $row_tops]} {incr i} {
  set lower [lindex $row_tops [expr {$i - 1}] 1]
  set upper_bottom [lindex $row_tops $i 0]
  puts [format "note channel between rows %d and %d: %.2f um, holds logic" $i [expr {$i + 1}] \
    [expr {double($upper_bottom - [$lower yMax]) / $dbu}]]
}

if {$failures} {
  puts "utilization_channels: FAIL"
  exit 1
}
puts "utilization_channels: PASS"

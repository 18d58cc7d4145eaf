foreach name {BUS_ODB BUS_LEVEL BUS_FIGURES BUS_LAYOUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach name {BUS_ODB BUS_FIGURES} {
  if {![file readable $::env($name)]} {
    puts "FAIL: $::env($name) is missing"
    exit 1
  }
}
read_db $::env(BUS_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set level $::env(BUS_LEVEL)

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# names in the database escape the brackets of generate blocks
proc find_instance {block name} {
  set instance [$block findInst $name]
  if {$instance eq "NULL"} { set instance [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $instance
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}

# routed length of a net by layer, in database units
proc add_layers {name net} {
  upvar 1 $name lengths
  set wire [$net getWire]
  if {$wire eq "NULL"} return
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
}

# Each buffer's spacing is the distance, along x and y, from the pin that drives its input
# to that input.
set failures 0
set measured 0
set figures [open $::env(BUS_FIGURES)]
set out [open $::env(BUS_LAYOUT) w]
while {[gets $figures line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "net" && $level eq "top"} {
    lassign $fields kind bus segment name
    set net [find_net $block $name]
    if {$net eq "NULL"} {
      puts "FAIL: net $name is not in $::env(BUS_ODB)"
      incr failures
      continue
    }
    dict set segment_nets($bus,$segment) [$net getName] $net
    continue
  }
  if {[lindex $fields 0] ne "buffer" || [lindex $fields 3] ne $level} continue
  lassign $fields kind bus segment buffer_level name cell class
  set instance [find_instance $block $name]
  if {$instance eq "NULL"} {
    puts "FAIL: $name is not in $::env(BUS_ODB)"
    incr failures
    continue
  }
  if {[[$instance getMaster] getName] ne $cell} {
    puts "FAIL: $name is [[$instance getMaster] getName] in the database, $cell in the netlist"
    incr failures
    continue
  }
  set input [$instance findITerm A]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  if {$net eq "NULL"} {
    puts "FAIL: $name has no input net"
    incr failures
    continue
  }
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [centre [$term getBBox]] }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "INPUT"} { set driver [centre [$term getBBox]] }
  }
  if {$driver eq ""} {
    puts "FAIL: the input net of $name has no driver"
    incr failures
    continue
  }
  lassign [centre [$input getBBox]] x y
  lassign $driver driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($micron)}]
  puts $out "spacing\t$level\t$name\t$cell\t[format %.2f $distance]"
  incr measured
  if {$level eq "top"} {
    foreach pin {A Y} {
      set term [$instance findITerm $pin]
      if {[$term getNet] ne "NULL"} { dict set segment_nets($bus,$segment) [[$term getNet] getName] [$term getNet] }
    }
  }
}

# layers of the top's segments, over the nets at the way pins, ports or column edge and those
# of the segment's buffers
foreach key [lsort [array names segment_nets]] {
  lassign [split $key ,] bus segment
  set lengths [dict create]
  dict for {name net} $segment_nets($key) { add_layers lengths $net }
  if {![dict size $lengths]} {
    puts "FAIL: $bus $segment has no routed wire"
    incr failures
    continue
  }
  set layers [lmap {layer length} $lengths { format %s=%.1f $layer [expr {$length / double($micron)}] }]
  puts $out "layers\t$bus\t$segment\t[join [lsort $layers] ,]"
}
close $figures
close $out
puts "FIGURE bus_layout_${level}_buffers $measured"
if {$failures} {
  puts "BUS LAYOUT $level FAIL"
  exit 1
}
puts "BUS LAYOUT $level PASS"

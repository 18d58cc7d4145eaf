# A buffer under the core clock's pin, in the north strip, drives the clock's root net.
#
# The port's driving cell (BUFx2) drove the whole wire from the north edge to the tree's root
# in the middle of the channel, and the tree builder's repair put three buffers on it: 188 ps
# at SS before the root (probe top-fp-2). Those buffers go, and the entry buffer drives the
# root and the ways' trunk.

proc clock_entry {port_name master_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]

  # the buffers that repair put on the root net, up to the tree's first buffer
  set repairs {}
  set net $port_net
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(wire|load_slew)\d+$} [$inst getName]]} {
        lappend repairs [$inst getName]
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  foreach name $repairs {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }

  # the entry buffer, under the pin
  set entry [odb::dbInst_create $block [$db findMaster $master_name] ${port_name}_entry]
  set entry_net [odb::dbNet_create $block ${port_name}_entry_net]
  $entry_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $entry_net
    }
  }
  [$entry findITerm A] connect $port_net
  [$entry findITerm Y] connect $entry_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$entry getMaster] getWidth] / 2}]
  set y [expr {[$core yMax] - [[$entry getMaster] getHeight]}]
  $entry setLocation $x $y
  $entry setPlacementStatus PLACED

  # the ways' clock pins follow the root net to the buffer's output
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst sram_clock_net]
    if {$property ne "NULL" && [$property getValue] eq [$port_net getName]} {
      $property setValue [$entry_net getName]
    }
  }
  puts [format "clock entry: %s at (%.1f, %.1f) um drives %s; removed %s" [$entry getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$entry_net getName] \
    [expr {[llength $repairs] ? [join $repairs ", "] : "nothing"}]]
}

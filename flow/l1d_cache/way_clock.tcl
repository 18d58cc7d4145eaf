# The ways' clock trunk.
#
# With the ways' clock pins on the register tree, the tree builder either
# delayed every register to the ways' own insertion from their views (236 ps,
# run top-cts-1), or, told to leave insertion out, also left out the gated
# branches' latency, so that the flops behind the 45 clock gates ran up to
# 250 ps after the free-running ones (top-route-3 and top-route-4 before this
# trunk). The ways' clock pins are therefore taken off before the tree is
# built (sram_clock_detach), the tree balances the gated branches, and the
# ways then hang on a trunk of their own: a buffer in the middle of the
# channel, fed from the net that carries the register tree, drives one buffer
# a column, which stands in the channel between the column's two clock pins
# and drives both. Delay buffers ahead of each column buffer (sram_clock_delay)
# put the ways' pins lead ps ahead of the top flops' mean arrival, so that the
# ways' own flops, which the way clocks about 200 ps after its pin, run level
# with the top's.

source $::env(L1D_COMMON)/sram_clock.tcl

proc way_clock_attach {lead} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
  set column_master [$db findMaster BUFx16f_ASAP7_75t_L]

  # the detached way clock pins, by column
  set columns [dict create]
  set root_name ""
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst sram_clock_net]
    if {$property eq "NULL"} continue
    if {$root_name ne "" && $root_name ne [$property getValue]} {
      error "way clock: ways on two clock nets, $root_name and [$property getValue]"
    }
    set root_name [$property getValue]
    odb::dbProperty_destroy $property
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" || ![is_register_clock $iterm]} continue
      lassign [$iterm getAvgXY] found x y
      dict lappend columns [expr {int(round($x / (10.0 * $dbu)))}] [list $iterm $x $y]
    }
  }
  if {$root_name eq "" || [dict size $columns] == 0} {
    error "way clock: no detached way clock pins"
  }
  set root [$block findNet $root_name]

  # the trunk buffer in the middle of the pins
  set xs {}
  set ys {}
  dict for {column pins} $columns {
    foreach pin $pins {
      lappend xs [lindex $pin 1]
      lappend ys [lindex $pin 2]
    }
  }
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  # the net's name differs from the buffer's: netlists and SPEF that carry both
  # under one name cannot be read back (run top-route-4)
  set trunk [odb::dbInst_create $block $trunk_master way_clock_trunk]
  set trunk_net [odb::dbNet_create $block way_clock_trunk_net]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $root
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation [expr {int($middle_x)}] [expr {int($middle_y)}]
  $trunk setPlacementStatus PLACED
  puts [format "way clock: trunk buffer at (%.1f, %.1f) um, fed from %s" \
    [expr {$middle_x / $dbu}] [expr {$middle_y / $dbu}] $root_name]

  # a buffer a column, between its two pins; its name lets sram_clock_delay find it
  set count 0
  foreach column [lsort -integer [dict keys $columns]] {
    set pins [dict get $columns $column]
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / [llength $pins]}]
    set buffer [odb::dbInst_create $block $column_master sram_clock_buf_way_column_$count]
    set net [odb::dbNet_create $block way_clock_column_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      [lindex $pin 0] connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "way clock: column %d buffer at (%.1f, %.1f) um for %s" $count [expr {$x / $dbu}] \
      [expr {$y / $dbu}] [join [lmap pin $pins {[[lindex $pin 0] getInst] getName}] ", "]]
    incr count
  }
  sram_clock_delay $lead
}

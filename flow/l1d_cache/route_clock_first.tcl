# The clock nets keep the routes of a global route of their own.
#
# The global router negotiates every net alike, and in the channel, whose layers the buses
# fill, it gave way with a few clock nets: at a probe's global route of top-route-9's tree
# database (the same tree as top-route-8's), the register tree's root net, whose two loads lie 36 and 34 um from
# its driver at the channel's north edge, went up on M7 over way 5 to the north strip and back
# down through the plain channels, 344 um of wire (55.8 fF), and clknet_1_1_1_clk_regs took
# 183 um for a load 27 um away. The tree builder had balanced the tree on the straight
# wires; on top-route-8's global routes that root wire reached its loads with 248.5 ps of slew
# at FF, a scan hop's capture clock ran 153 ps after its launch clock through a gated branch,
# and the hold repair stopped at -85.3 ps.
#
# The clock nets are therefore routed alone first, and those routes are kept: the flow's first
# full global route is preceded by a route of the clock nets only (every signal net held out as
# special for it), and the tree's trunk nets (those with no register or macro among their
# loads) keep those routes: the full route runs around a thin obstruction on each trunk route's
# layer and track (route_clock_obstructions), so that the other nets leave it its track, and
# the trunk nets' routes of the full route are then replaced by their clock routes. Leaf nets
# and signal nets keep the full route's routes. (In top-route-9 every clock net took its clock
# route, with no obstruction: those routes crowded the full route's M4 in the channel and
# detailed routing converged too slowly to finish.) The flow's later incremental routes allow
# congestion as its full route does.

# length of a net's global route, from its guides: each guide is one gcell wide
proc route_guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    incr length [expr {max($w, $h) - min($w, $h)}]
  }
  return $length
}

# clock nets whose route is over twice the half perimeter of their pins and 40 um more
proc route_clock_detours {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set detours {}
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} continue
    set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set routed [expr {double([route_guide_length $net]) / $dbu}]
    set total [expr {$total + $routed}]
    if {$routed > 2.0 * $hpwl + 40.0} {
      lappend detours [list [$net getName] $routed $hpwl]
    }
  }
  return [list $total [lsort -real -decreasing -index 1 $detours]]
}

# the routes of one segment file, by net, as written by the router: a net's name, then its
# segments between a line "(" and a line ")"
proc route_segments_read {file_name} {
  set routes [dict create]
  set channel [open $file_name r]
  set name ""
  set body {}
  while {[gets $channel line] >= 0} {
    if {$line eq "("} {
      set body [list $line]
    } elseif {$line eq ")"} {
      lappend body $line
      dict set routes $name $body
      set name ""
    } elseif {$name eq "" && [llength $body] == 0} {
      set name $line
    } else {
      lappend body $line
    }
    if {$line eq ")"} {
      set body {}
    }
  }
  close $channel
  return $routes
}

# the full route's segments with each trunk net's taken from the clock route; returns the count
proc route_segments_merge {full_file clock_file merged_file trunks} {
  set clocks [dict filter [route_segments_read $clock_file] script {name body} {dict exists $trunks $name}]
  set in [open $full_file r]
  set out [open $merged_file w]
  set replaced 0
  set skipping 0
  set expect_name 1
  while {[gets $in line] >= 0} {
    if {$expect_name} {
      set expect_name 0
      if {[dict exists $clocks $line]} {
        puts $out $line
        puts $out [join [dict get $clocks $line] "\n"]
        set skipping 1
        incr replaced
      } else {
        puts $out $line
      }
      continue
    }
    if {!$skipping} {
      puts $out $line
    }
    if {$line eq ")"} {
      set skipping 0
      set expect_name 1
    }
  }
  close $in
  close $out
  if {$replaced != [dict size $clocks]} {
    error "clock first: [dict size $clocks] trunk nets routed alone, $replaced found in the full route"
  }
  return $replaced
}

# The clock tree's trunk nets: clock nets none of whose loads is a register, a latch, a clock
# gate or a macro (a way or an SRAM). The clock route keeps these nets' routes; the leaf nets,
# about four fifths of the clock wire (top-route-9: 711 leaf nets with 20,298 um of the clock
# route's 25,974), keep the full route's, which lay about their Steiner length there.
proc route_clock_trunk_nets {} {
  set trunks [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
        set trunk 0
        break
      }
    }
    if {$trunk} {
      dict set trunks [$net getName] 1
    }
  }
  return $trunks
}

# Each trunk net's clock route, from the clock route's segments, as a thin routing obstruction on its layer
# (M3 and above; M2 carries the cells' pin access), one track high, so that the full route
# leaves each clock wire its track: without them the clock routes read back over the full
# route's took M4 tracks in the channel that the full route had filled (top-route-9: about
# 1,300 track crossings over the full route's busiest M4 edges, between x = 160 and 270 um and
# y = 100 and 120 um, measured on its segment files), and detailed routing began with 73,243
# violations and had 24,041 after its fourth iteration. Returns the obstructions.
proc route_clock_obstructions {clock_file trunks} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set obstructions {}
  set lengths [dict create]
  dict for {name body} [route_segments_read $clock_file] {
    if {![dict exists $trunks $name]} continue
    foreach line $body {
      if {[llength $line] != 6} continue
      lassign $line x0 y0 l0 x1 y1 l1
      if {$l0 ne $l1 || $l0 in {M1 M2} || ($x0 == $x1 && $y0 == $y1)} continue
      set layer [$tech findLayer $l0]
      set half [expr {[$layer getPitch] / 2 - 1}]
      if {$y0 == $y1} {
        set box [list [expr {min($x0, $x1)}] [expr {$y0 - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $half}]]
      } elseif {$x0 == $x1} {
        set box [list [expr {$x0 - $half}] [expr {min($y0, $y1)}] [expr {$x0 + $half}] [expr {max($y0, $y1)}]]
      } else {
        error "clock first: a segment of $name is neither horizontal nor vertical: $line"
      }
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
      dict incr lengths $l0 [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set summary [lmap {layer length} $lengths {format "%s %.0f um" $layer [expr {double($length) / $dbu}]}]
  puts "clock first: [llength $obstructions] clock route obstructions for the full route ([join $summary {, }])"
  return $obstructions
}

proc route_clock_report {title} {
  lassign [route_clock_detours] total detours
  puts [format "clock first: %s: clock routes %.0f um, %d clock nets over twice their half perimeter and 40 um" \
    $title $total [llength $detours]]
  foreach entry [lrange $detours 0 9] {
    puts [format "  %-40s routed %7.1f um, half perimeter %6.1f um" {*}$entry]
  }
}

if {[info commands route_clock_first_full_route] eq ""} {
  rename global_route route_clock_first_full_route
  set ::route_clock_first_done 0

  proc global_route {args} {
    if {"-start_incremental" in $args} {
      return [route_clock_first_full_route {*}$args]
    }
    if {"-end_incremental" in $args || $::route_clock_first_done} {
      if {"-allow_congestion" ni $args} {
        lappend args -allow_congestion
      }
      return [route_clock_first_full_route {*}$args]
    }
    set ::route_clock_first_done 1
    set block [ord::get_db_block]
    # the clock nets alone
    set held {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
      $net setSpecial
      lappend held $net
    }
    puts "clock first: [llength $held] signal nets held out of the clock route"
    route_clock_first_full_route -congestion_iterations 30 -allow_congestion
    set segments [file join $::env(RESULTS_DIR) clock_first.segments]
    grt::write_segments $segments
    route_clock_report "clock nets alone"
    foreach net $held {
      $net clearSpecial
    }
    # every net, around the trunk nets' clock routes as obstructions, then the trunk nets' clock
    # routes put in: the router reads back a whole set of routes, so the full route's are
    # written out and each trunk net's replaced. Trunk nets without a route of their own (all
    # pins in one gcell) keep the full route's.
    set routed [route_segments_read $segments]
    set trunks [dict filter [route_clock_trunk_nets] script {name flag} {dict exists $routed $name}]
    puts "clock first: [dict size $trunks] trunk nets with a clock route"
    set obstructions [route_clock_obstructions $segments $trunks]
    set result [route_clock_first_full_route {*}$args]
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    route_clock_report "full route"
    set full [file join $::env(RESULTS_DIR) full_route.segments]
    grt::write_segments $full
    set merged [file join $::env(RESULTS_DIR) clock_first_merged.segments]
    set replaced [route_segments_merge $full $segments $merged $trunks]
    grt::read_segments $merged
    puts "clock first: $replaced trunk nets take their routes from the clock route"
    estimate_parasitics -global_routing
    foreach name {clknet_0_clk_regs clknet_1_1_1_clk_regs} {
      if {[get_nets -quiet $name] ne ""} {
        report_net -digits 1 $name
      }
    }
    report_worst_slack -min -digits 1
    report_worst_slack -max -digits 1
    return $result
  }
}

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
# special for it), whose segments are read back over the clock nets' routes of the full route.
# The signal nets keep the full route's routes; where a clock route now crosses a full band, the
# detailed router makes the room. The flow's later incremental routes allow congestion as its
# full route does.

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

# the full route's segments with each clock net's taken from the clock route; returns the count
proc route_segments_merge {full_file clock_file merged_file} {
  set clocks [route_segments_read $clock_file]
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
    error "clock first: [dict size $clocks] clock nets routed alone, $replaced found in the full route"
  }
  return $replaced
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
    # every net, then the clock nets' own routes put in: the router reads back a whole set of
    # routes, so the full route's are written out and each clock net's replaced
    set result [route_clock_first_full_route {*}$args]
    route_clock_report "full route"
    set full [file join $::env(RESULTS_DIR) full_route.segments]
    grt::write_segments $full
    set merged [file join $::env(RESULTS_DIR) clock_first_merged.segments]
    set replaced [route_segments_merge $full $segments $merged]
    grt::read_segments $merged
    puts "clock first: $replaced clock nets take their routes from the clock route"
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

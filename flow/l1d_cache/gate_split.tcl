# Clock gates with hundreds of loads split into gates of at most gate_split_loads loads.
#
# The tree builder puts a gate ahead of its branch by the branch's depth, and the refill
# slots' gates (266 loads each) ran about 230 ps ahead of their flops, so an enable from an
# input port missed setup at the gate by 37 ps (run top-route-4). Each copy keeps the gate's
# clock, enable and test enable, and takes the loads nearest to it, so its branch is as
# shallow as those of the 42-load entry gates.
#
# A gate also gets a copy for loads that lie far from the rest of its loads. The tree builder
# clusters a gated branch by the buffers' load alone, so one of u_writeback.capture_clk's 42
# flops, 190 um west of the other 41, hung on a leaf buffer beside them: 187 ps of clock slew at
# TT on that leaf and the top's largest insertion, 597.0 ps at SS (run top-route-5).

# loads more than far_um from their group's median point, in clusters of at most near_um
proc gate_split_far {loads far_um near_um dbu} {
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set middle [expr {[llength $loads] / 2}]
  set mx [lindex $xs $middle]
  set my [lindex $ys $middle]
  set near {}
  set far {}
  foreach load $loads {
    set distance [expr {(abs([lindex $load 1] - $mx) + abs([lindex $load 2] - $my)) / double($dbu)}]
    if {$distance > $far_um} {
      lappend far $load
    } else {
      lappend near $load
    }
  }
  set groups [list $near]
  set clusters {}
  foreach load [lsort -real -index 1 $far] {
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      set first [lindex $clusters $index 0]
      set distance [expr {(abs([lindex $load 1] - [lindex $first 1]) \
        + abs([lindex $load 2] - [lindex $first 2])) / double($dbu)}]
      if {$distance <= $near_um} {
        lset clusters $index [concat [lindex $clusters $index] [list $load]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $load]
    }
  }
  return [concat $groups $clusters]
}

proc gate_split_groups {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($first_count) / $count))}]
  return [concat [gate_split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [gate_split_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc gate_split {max_loads far_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set added 0
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    set count [expr {int(ceil([llength $loads] / double($max_loads)))}]
    set groups {}
    foreach group [gate_split_groups $loads $count] {
      set groups [concat $groups [gate_split_far $group $far_um [expr {$far_um / 2.0}] $dbu]]
    }
    if {[llength $groups] <= 1} continue
    set master [$gate getMaster]
    set name [$gate getName]
    for {set index 1} {$index < [llength $groups]} {incr index} {
      set copy [odb::dbInst_create $block $master ${name}_split$index]
      set copy_net [odb::dbNet_create $block [$net getName]_split$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      set group [lindex $groups $index]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      $copy setLocation [expr {int($x)}] [expr {int($y)}]
      $copy setPlacementStatus PLACED
      incr added
    }
    # the original keeps the first group and moves to its middle
    set group [lindex $groups 0]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    puts "gate split: $name, [llength $loads] loads in [llength $groups] gates\
      ([join [lmap group $groups {llength $group}] {, }])"
  }
  puts "gate split: $added gates added"
  detailed_placement
}

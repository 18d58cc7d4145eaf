# ECO stage on the routed top that adds and resizes cells and routes again only what changed.
#
# It runs on the database of the first threshold-voltage ECO (eco_vt.tcl), whose wires are the
# base run's, and mends what a flavour swap cannot reach:
#   - the router's last violations: their signal nets lose their wires and are routed again,
#     and a supply via stack (M2 rail to M5 strap) that such a violation touches on M3 or M4 is
#     taken out, since its 90 nm M3 pad beside a cell pin left the router no legal access
#     (top-route-7: the reroute probe cleared the shorts but not these spacings);
#   - hold under its margin at the fast corner, with delay buffers (repair_timing -hold), in a
#     session with only the fast corner loaded, and then slew and capacitance over the limits
#     (repair_design) and setup under the margin (repair_timing), with new buffers and resized
#     cells, in a session with only the slow corner, each as sign-off times one corner at a
#     time. With both loaded, the fast corner's hold read -35.5 ps over 202 endpoints on
#     top-route-7's first ECO where a session of the fast corner alone read -5.1 ps over 5
#     (sign-off: -7.1 ps over 11); the way's two views share one library name (STA-1140), the
#     suspected cause, not proven. No flavour
#     swaps here (the resizer's swap left nets without wires on a routed database): those follow
#     in the second run of eco_vt.tcl on this stage's result.
#   - static drop: the M6 supply pair nearest each way's centre row is moved, where it is not
#     centred on the row, so that sign-off's drop analysis, which feeds a way's current in at its
#     centre, finds a via of each net 0.192 um away (way_straps.tcl); VSS read 14.1 mV there on
#     top-route-7. The top's grid (pdn.tcl) starts the pairs 1.35 um above a way's edge, so
#     the move shifts each way's centre pair by 0.348 um.
# New and resized cells are legalised with every other cell locked; the nets whose pins changed
# or whose cells moved lose their wires, and the router works on them and on what it must rip up
# around them, in passes one at a time. Violations that the passes leave are read from the
# router's report and treated as the base run's were (their nets routed again from new guides, a
# supply via stack that they touch on M3 or M4 removed), for at most L1D_ECO_ROUTE_ROUNDS rounds.
#
# Inputs, in this variant's results folder: 6_eco_in.odb, 6_eco_in.sdc and 6_eco_in.spef (the
# first ECO's final database, its SDC and extraction), and L1D_ECO_ROUTE_DRC (the base run's
# detailed-route violation report). Outputs: 6_1_fill.odb and 6_1_fill.sdc, and in the reports
# folder the router's last violation report (6_1_eco_route_drc.rpt) and each round's check.
# L1D_ECO_ROUTE_DRY_RUN=1 stops after the repairs and writes nothing.
#
# The repairs are judged in sign-off's functional mode, not in the flow's constraints: those
# take 25 ps off the minimum delay of the lookup, L2 and scan inputs and leave scan enable and
# scan mode free, and on top-route-7's first ECO they gave 1,815 hold endpoints (-42.7 ps) and
# 498 slew pins where sign-off gave 11 and 30. The shift mode differs from it only in the scan
# path's case analysis.

source $::env(SCRIPTS_DIR)/load.tcl

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc read_lines {file} {
  set stream [open $file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  return $lines
}

# 0. Hold, in a session of its own at the fast corner (this script again, with L1D_ECO_ROUTE_HOLD
# set): it writes 6_1_hold.odb, the nets whose pins it changed and the cells it added.
if {[env_var_exists_and_non_empty L1D_ECO_ROUTE_HOLD]} {
  load_design 6_eco_in.odb 6_eco_in.sdc
  set ::clock_tree_built 1
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  read_spef -corner fast $::env(RESULTS_DIR)/6_eco_in.spef
  # The SDC is read after the extraction: sign-off's port budgets (at_mean_arrival) pick their
  # reference register from the clock arrivals at the time the SDC is read, and read before the
  # extraction they picked one that the extracted tree clocks 77.5 ps after the mean (top-route-17's
  # flavour ECO database at FF: 410 output ports read a hold miss of up to 48.1 ps, against 128
  # endpoints and -29.5 ps with the SDC read after the extraction, as sign-off reads it).
  read_sdc $::env(TOP_FUNC_SDC)
  set_propagated_clock [all_clocks]
  # Nets that the session changes or adds are estimated from placement as the resizer edits
  # them; every other net keeps its extracted values. (An estimate of every net with the
  # extraction read over it stopped the resizer: EST-0104, inconsistent parasitics state.)
  est::set_parasitics_src placement
  set block [ord::get_db_block]
  set insts_before [dict create]
  foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [[$inst getMaster] getName]
  }
  # The writeback send clock's gates (ICGx1) each drive a BUFx24 leaf tree of the L2 writeback
  # output registers, which sign-off read 63.0 ps after the mean of the core clock's port
  # registers at FF (limit 58.8, top-route-7's first ECO), 36 ps of it in the gate. They take
  # the next drive strength of their flavour, ahead of the hold repair, which then sees their
  # earlier clock.
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $::env(L1D_ECO_ROUTE_GATES) [$inst getName]]} continue
    if {![regexp {^ICGx1_ASAP7_75t_(R|L|SL)$} $master -> flavour]} continue
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */ICGx2_ASAP7_75t_$flavour] 0]
    puts "eco route hold session: [$inst getName] $master to [[$inst getMaster] getName]"
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  puts [format "eco route hold session before: hold %.1f ps (tns %.1f ps, %d endpoints) at the fast corner" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
  # a cell change notifies the global router, which must be open (as in eco_vt.tcl)
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(L1D_ECO_ROUTE_HOLD_MARGIN) -skip_vt_swap -skip_crit_vt_swap -verbose
  puts [format "eco route hold session after: hold %.1f ps (tns %.1f ps, %d endpoints) at the fast corner" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
  # cells added or given another master: they are placed again in the main session
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne [[$inst getMaster] getName]} {
      lappend added $name
    }
  }
  set changed [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set changed $name 1
    }
  }
  foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  set changed [dict keys $changed]
  set stream [open $::env(RESULTS_DIR)/6_1_hold_cells.txt w]
  puts $stream [join $added "\n"]
  close $stream
  set stream [open $::env(RESULTS_DIR)/6_1_hold_nets.txt w]
  puts $stream [join $changed "\n"]
  close $stream
  puts "eco route hold session: [llength $added] cells added or resized, [llength $changed] nets changed"
  write_db $::env(RESULTS_DIR)/6_1_hold.odb
  exit
}
set hold_env [list env CORNERS=fast L1D_ECO_ROUTE_HOLD=1]
exec {*}$hold_env $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) [info script] \
  >$::env(LOG_DIR)/6_1_eco_route_hold.log 2>@1
foreach line [read_lines $::env(LOG_DIR)/6_1_eco_route_hold.log] {
  if {[string match "eco route hold*" $line]} {
    puts $line
  }
}
set hold_cells [lsearch -all -inline -not [read_lines $::env(RESULTS_DIR)/6_1_hold_cells.txt] {}]
set hold_nets [lsearch -all -inline -not [read_lines $::env(RESULTS_DIR)/6_1_hold_nets.txt] {}]

# the main session: the slow corner alone (the stage passes CORNERS=slow), on the hold
# session's database
if {$::env(CORNERS) ne "slow"} {
  error "eco route: the main session times the slow corner alone, not '$::env(CORNERS)'"
}
load_design 6_1_hold.odb 6_eco_in.sdc
set ::clock_tree_built 1
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# Every net that the extraction knows keeps its values; nets that the repairs change or add are
# timed without wire (EST-0027) until the stage's extraction, so the setup margin stands for
# their wires. With the resizer's parasitics source set to placement here, the setup repair
# stopped in the global router (GRT-0703, a pin without a routed segment) on a dry run. Nets
# that the hold session changed keep the extraction's values of the net they split.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}
# the SDC after the extraction, as in the hold session
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
# the hold session's buffers and gates stay: the setup repair may not take them out or resize
# them (cleared after the repairs)
set block [ord::get_db_block]
set hold_cell_set [dict create]
foreach name $hold_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco route: the hold session's cell $name is not in its database"
  }
  $inst setDoNotTouch 1
  dict set hold_cell_set $name 1
}

proc eco_report {label} {
  puts [format "eco route %s: setup %.1f ps (tns %.1f ps, %d endpoints), hold %.1f ps (tns %.1f ps, %d endpoints), slew violations %d, capacitance violations %d" \
    $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report before

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}
set master_before [dict create]
set location_before [dict create]
foreach inst [$block getInsts] {
  dict set master_before [$inst getName] [[$inst getMaster] getName]
  dict set location_before [$inst getName] [$inst getLocation]
}
set pins_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
  dict set wires_before [$net getName] [wire_data $net]
}

# 1. The router's violations: every signal net named in the report is routed again, and a
# supply via stack whose M3 or M4 shape a violation touches is removed. A stack is the vias from
# the M2 rail up to the M5 strap (V2 to V4) and the M3 and M4 pads between them, at one place.
# The same is done again with the violations that this stage's own detailed routing leaves
# (section 4).
set touched [dict create]
foreach name $hold_nets {
  dict set touched $name 1
}

# A violation report of the router (detailed_route -output_drc): the number of
# violations, the signal nets that they name, and the supply via stacks that they touch on M3
# or M4 (net, box in database units).
proc read_violations {file} {
  global block dbu
  set stream [open $file]
  set report [split [read $stream] "\n"]
  close $stream
  set violations 0
  set nets [dict create]
  set stacks {}
  for {set index 0} {$index < [llength $report]} {incr index} {
    set line [lindex $report $index]
    if {[string match "violation type:*" $line]} {
      incr violations
      continue
    }
    if {![regexp {srcs: (.*)$} $line -> srcs]} continue
    set box_line [lindex $report [expr {$index + 1}]]
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
            $box_line -> x0 y0 x1 y1 layer]} {
      error "eco route: violation box not understood: $box_line"
    }
    set supplies {}
    foreach src [regexp -all -inline {\S+} $srcs] {
      if {![regexp {^net:(.*)$} $src -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {"\\" ""} $name]]
      }
      if {$net eq "NULL"} {
        error "eco route: the report names a net that the database lacks: $name"
      }
      if {[$net isSpecial]} {
        lappend supplies $net
      } else {
        dict set nets [$net getName] 1
      }
    }
    if {$layer ni {M3 M4}} continue
    foreach net $supplies {
      lappend stacks [list $net [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
  }
  return [list $violations [dict keys $nets] $stacks]
}

lassign [read_violations $::env(L1D_ECO_ROUTE_DRC)] violations nets stacks
foreach name $nets {
  dict set touched $name 1
}
puts "eco route: $violations router violations in the base run, [llength $nets] signal nets, [llength $stacks] against a supply via stack"
if {$violations > 0 && [llength $nets] == 0} {
  error "eco route: the violation report names no signal net"
}

proc box_layers {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [[$box getBlockVia] getTechVia]
    }
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
      return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  set name [[$box getTechLayer] getName]
  return [list $name $name]
}
set removed_stacks 0
set removed_boxes 0
set removed_extents {}
set margin [expr {round(0.05 * $dbu)}]
proc remove_stacks {stacks {strict 1}} {
  global removed_stacks removed_boxes removed_extents margin dbu
  foreach stack $stacks {
    lassign $stack net x0 y0 x1 y1
    # the stack's shapes on M3 and M4 that the violation touches give its place
    set centre ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lassign [box_layers $box] bottom top
        if {!($bottom in {M2 M3 M4} && $top in {M3 M4 M5})} continue
        if {[$box xMax] < $x0 - $margin || [$box xMin] > $x1 + $margin
            || [$box yMax] < $y0 - $margin || [$box yMin] > $y1 + $margin} continue
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
      if {$centre ne ""} break
    }
    if {$centre eq ""} {
      # several violations can touch one stack: one that an earlier violation's removal already
      # took out is passed over (top-route-16: six violations along one M4 pad column)
      set gone ""
      foreach removed $removed_extents {
        lassign $removed rnet rx0 ry0 rx1 ry1
        if {$rnet ne [$net getName]} continue
        if {$rx1 < $x0 - $margin || $rx0 > $x1 + $margin || $ry1 < $y0 - $margin || $ry0 > $y1 + $margin} continue
        set gone $removed
        break
      }
      if {$gone eq "" && $strict} {
        error "eco route: no via stack of [$net getName] at the violation ($x0 $y0 $x1 $y1)"
      } elseif {$gone eq ""} {
        puts [format "eco route: %s violation at (%.3f, %.3f) um touches no via stack; its shapes stay" \
          [$net getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
        continue
      }
      puts [format "eco route: %s violation at (%.3f, %.3f) um touches a via stack already removed" \
        [$net getName] [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
      continue
    }
    lassign $centre cx cy
    set doomed {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lassign [box_layers $box] bottom top
        if {!($bottom in {M2 M3 M4} && $top in {M3 M4 M5})} continue
        if {$bottom eq "M2" && $top eq "M2"} continue
        set bx [expr {([$box xMin] + [$box xMax]) / 2}]
        set by [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($bx - $cx) > $margin || abs($by - $cy) > $margin} continue
        lappend doomed $box
      }
    }
    set names [lmap box $doomed {join [box_layers $box] -}]
    puts [format "eco route: %s via stack at (%.3f, %.3f) um removed: %s" [$net getName] \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $names]
    set ex0 ""
    foreach box $doomed {
      if {$ex0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ex0 ey0 ex1 ey1
      } else {
        set ex0 [expr {min($ex0, [$box xMin])}]
        set ey0 [expr {min($ey0, [$box yMin])}]
        set ex1 [expr {max($ex1, [$box xMax])}]
        set ey1 [expr {max($ey1, [$box yMax])}]
      }
    }
    lappend removed_extents [list [$net getName] $ex0 $ey0 $ex1 $ey1]
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed_boxes
    }
    incr removed_stacks
  }
}
remove_stacks $stacks

# 1b. The M6 supply pair over each way's centre row is moved so that a via of each net lies
# 0.192 um from the point where sign-off's drop analysis feeds the way's current in
# (way_straps.tcl). Signal wires that the moved straps now cross are violations for the router,
# whose first pass checks the whole block, and are routed again in its later passes.
source $::env(L1D_ECO_ROUTE_WAY_STRAPS)
set moved_straps [way_straps_move $block]
puts "eco route: [llength $moved_straps] M6 supply straps over the ways moved"

# 2. Repairs. The incremental route is opened ahead of them, so that it sees every net they
# change. Changed nets lose their SPEF values and are timed from the resizer's estimate until
# the extraction at the end.
remove_fillers
# The global router's layer derating is a setting of the session, not of the database: without
# these lines the incremental route saw every track of M2 and M3 free and gave the changed nets
# guides through the channel's pin rows that the flow's global route leaves to pin access. They
# are the flow's own (pre_global_route.tcl).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.1
global_route -start_incremental

set slew_margin $::env(L1D_ECO_ROUTE_SLEW_MARGIN)
set setup_margin $::env(L1D_ECO_ROUTE_SETUP_MARGIN)
repair_design -slew_margin $slew_margin -cap_margin 0 -verbose
eco_report "after repair_design"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap -verbose
eco_report "after setup repair"

set added 0
set resized 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $master_before $name]} {
    incr added
  } elseif {[dict get $master_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set gone 0
dict for {name master} $master_before {
  if {![dict exists $present $name] && $master ni $::env(FILL_CELLS)} {
    incr gone
  }
}
puts "eco route: repairs added $added cells, resized $resized and removed $gone (fill aside)"

if {[env_var_exists_and_non_empty L1D_ECO_ROUTE_DRY_RUN]} {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  puts "eco route: dry run, nothing written"
  exit
}

# the repairs are done: the hold session's cells may move and have their pins reconnected
foreach name $hold_cells {
  [$block findInst $name] setDoNotTouch 0
}

# 3. Legalise new and resized cells only.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master_before $name] && [dict get $master_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $hold_cell_set $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed, or whose cells moved or were resized
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master_before $name] && [dict get $master_before $name] eq [[$inst getMaster] getName]
      && [dict get $location_before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
proc destroy_wires {block names} {
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}
# A touched net without a wire (one that the hold session made, or one whose wire it left) is
# unknown to this session's incremental global route, which reroutes only nets changed while it
# is open: one pin of each is taken off the net and put back, which marks the net changed, so
# that it gets guides. (On the first run, 700 of 1,203 touched nets were rerouted without this.)
proc mark_unwired {block names} {
  set remarked 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
    incr remarked
  }
  return $remarked
}
set destroyed [destroy_wires $block [dict keys $touched]]
set remarked [mark_unwired $block [dict keys $touched]]
puts "eco route: [dict size $touched] nets touched, $destroyed wires destroyed, $remarked nets without a wire marked for the global route"

global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt

# 4. Detailed route, with the flow's options.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/6_1_eco_route_drc.rpt

# The stock schedule rips up every net in its first three passes, which on a routed block is a
# full route three times over. The passes are run one by one instead: the first in the
# router's incremental mode (3), the rest only around violations (0), with costs rising every
# five passes. The first pass still visits the whole block, in the time and memory of a full one.
proc eco_route {route_args} {
  detailed_route -single_step_dr {*}$route_args
  drt::step_dr 7 0 3 8 0 8 0.95 3 true
  puts "eco route: pass 0, [drt::detailed_route_num_drvs] violations"
  for {set pass 1} {$pass <= 30 && [drt::detailed_route_num_drvs] > 0} {incr pass} {
    set scale [expr {1 << (($pass - 1) / 5)}]
    drt::step_dr 7 [expr {-(($pass - 1) % 5)}] 8 [expr {8 * $scale}] [expr {32 * $scale}] \
      [expr {8 * $scale}] 0.95 0 true
    puts "eco route: pass $pass, [drt::detailed_route_num_drvs] violations"
  }
  set ::eco_violations [drt::detailed_route_num_drvs]
  drt::step_end
}

# A pin of an untouched net that the router rips up can lack an access point (DRT-1231), far
# from any changed cell. That net loses its wires too, and the route runs again in this
# session: the router keeps its state, redoes pin access and passes the pin.
proc route_detailed {route_args route_log} {
  global block touched
  set attempts 0
  while {[catch {tee -file $route_log [list eco_route $route_args]} error]} {
    incr attempts
    if {![string match *DRT-1231* $error] || $attempts > 6} {
      error $error
    }
    set stranded {}
    set log [open $route_log]
    foreach line [split [read $log] "\n"] {
      if {![string match *DRT-1231* $line]} continue
      foreach word [regexp -all -inline {[^\s(),]+} $line] {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend stranded [[$iterm getNet] getName]
        } elseif {[$block findNet $word] ne "NULL"} {
          lappend stranded $word
        }
      }
    }
    close $log
    set stranded [lsort -unique $stranded]
    if {$stranded eq {}} {
      error $error
    }
    foreach name $stranded {
      dict set touched $name 1
    }
    puts "eco route: DRT-1231 on [llength $stranded] nets, [destroy_wires $block $stranded] wires destroyed: $stranded"
  }
}
route_detailed $route_args $::env(LOG_DIR)/6_1_eco_route_drt.log
puts "eco route: $::eco_violations violations left after detailed route"

# Violations that the passes leave (on top-route-17's database, a short of a signal wire to a
# supply stack's M4 pad reads in the deck as an M4 bend, end-to-end spacings as M4.S.2 and
# M5.S.2) get what section 1 gave the base run's: from the router's report, the signal nets named
# lose their wires and get new guides, a supply via stack touched on M3 or M4 is removed, and
# detailed routing runs again, at most L1D_ECO_ROUTE_ROUNDS times.
set rounds $::env(L1D_ECO_ROUTE_ROUNDS)
for {set round 1} {$round <= $rounds && $::eco_violations > 0} {incr round} {
  # the router's report of the violations that it left (its -output_drc, written at step_end),
  # kept for the round; a check of the whole block (drt::check_drc) took 37 GB on the top
  set check $::env(REPORTS_DIR)/6_1_eco_route_round${round}_drc.rpt
  file copy -force $::env(REPORTS_DIR)/6_1_eco_route_drc.rpt $check
  # a report that cannot be read ends the rounds; the violations are then left as they are
  if {[catch {read_violations $check} result]} {
    puts "eco route: round $round not run: $result"
    break
  }
  lassign $result violations nets stacks
  if {[llength $nets] == 0 && [llength $stacks] == 0} {
    puts "eco route: round $round not run: the report names no signal net and no via stack"
    break
  }
  puts "eco route: round $round, the router's report holds $violations violations, [llength $nets] signal nets, [llength $stacks] against a supply via stack"
  remove_stacks $stacks 0
  global_route -start_incremental
  foreach name $nets {
    dict set touched $name 1
  }
  set destroyed [destroy_wires $block $nets]
  set remarked [mark_unwired $block $nets]
  puts "eco route: round $round, $destroyed wires destroyed, $remarked nets marked for the global route"
  global_route -end_incremental -verbose
  route_detailed $route_args $::env(LOG_DIR)/6_1_eco_route_drt_round$round.log
  puts "eco route: round $round, $::eco_violations violations left after detailed route"
}

if {![design_is_routed]} {
  error "eco route: nets left unrouted"
}

# untouched nets keep their wires
set kept 0
set rerouted {}
dict for {name data} $wires_before {
  if {[dict exists $touched $name]} continue
  set net [$block findNet $name]
  if {$net ne "NULL" && [wire_data $net] eq $data} {
    incr kept
  } else {
    lappend rerouted $name
  }
}
puts "eco route: [dict size $touched] nets touched; of the others $kept kept their wires and [llength $rerouted] were routed again"
if {[llength $rerouted] > 0} {
  puts "eco route: routed again: [lrange $rerouted 0 49]"
}
puts "eco route: $removed_stacks supply via stacks removed ($removed_boxes shapes)"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

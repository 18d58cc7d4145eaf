# ECO stage on the routed and filled top: threshold-voltage swaps only.
#
# ASAP7's R, L and SL flavours of a cell share one outline and one pin layout, so a swap
# between them changes no placement and no wire: the routed database keeps every shape, the
# extracted parasitics stay valid, and only the GDS is written again. The stage mends what a
# swap can reach:
#   - clock skew and insertion: a clock buffer or gate whose sinks are all late takes a faster
#     flavour, one whose sinks are all early a slower one;
#   - setup: a cell on a path that misses setup takes a faster flavour, on the parasitics of the
#     routed database;
#   - slew: the driver of a pin over its limit takes a faster flavour;
#   - hold: a cell on a path that misses hold takes a slower flavour, where its setup slack
#     allows.
# Any other change (a cell added, removed, moved or given another function) stops the stage.
#
# Inputs, in this variant's results folder: 6_eco_in.odb and 6_eco_in.sdc (the routed, filled
# database of the base run and its SDC) and 6_eco_in.spef (that run's extraction).
# Outputs: 6_1_fill.odb and 6_1_fill.sdc, from which the flow's final report and GDS follow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
set ::clock_tree_built 1
# A cell swap notifies the global router, which crashes (in addDirtyNet) unless its incremental
# mode is open. It is never closed: no wire changes, so nothing is routed again.
global_route -start_incremental
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_in.spef
}
# The SDC is read after the extraction: sign-off's port budgets (at_mean_arrival) pick their
# reference register from the clock arrivals at the time the SDC is read, and read before the
# extraction they picked one that the extracted tree clocks 77.5 ps after the mean (top-route-17's
# flavour ECO database at FF: 410 output ports read a hold miss of up to 48.1 ps, against 128
# endpoints and -29.5 ps with the SDC read after the extraction, as sign-off reads it).
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

proc eco_report {label} {
  puts [format "eco %s: setup %.1f ps (tns %.1f ps, %d endpoints), hold %.1f ps (tns %.1f ps, %d endpoints), slew violations %d, capacitance violations %d" \
    $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report before

set block [ord::get_db_block]
set unwired_before 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired_before
  }
}
# every instance's master, place and orientation before the stage
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# flavour names: NAME_ASAP7_75t_{R,L,SL}, from slow to fast
set ::eco_flavours {R L SL}
proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}
# the master one step faster (+1) or slower (-1), or "" if there is none
proc flavour_step {master step} {
  set parts [flavour_of $master]
  if {$parts eq {}} {
    return ""
  }
  lassign $parts stem flavour
  set index [expr {[lsearch $::eco_flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::eco_flavours]} {
    return ""
  }
  set name ${stem}_[lindex $::eco_flavours $index]
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}
# an STA instance to the given master
proc swap_to {sinst master} {
  replace_cell $sinst [lindex [get_lib_cells */$master] 0]
}
proc db_master {sinst} {
  return [[[sta::sta_to_db_inst $sinst] getMaster] getName]
}
# the worst setup slack through any pin of an instance, in ps
proc inst_setup_slack {sinst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $sinst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# a cell of the clock tree: one that drives a clock net (a register only receives one)
proc is_clock_inst {sinst} {
  foreach iterm [[sta::sta_to_db_inst $sinst] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
# the worst hold slack through any pin of an instance, in ps
proc inst_hold_slack {sinst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $sinst] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# nets with pins on two or more cells or ports but no wire
proc unwired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
# pins whose slew is over a limit in ps, from the tool's own report
proc slew_pins {limit} {
  set file $::env(OBJECTS_DIR)/eco_vt_slew.rpt
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit_of slew slack]} {
      if {$slew > $limit} {
        lappend pins $pin
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "eco_vt: slew report line not understood: $line"
    }
  }
  return $pins
}

# The stage's guards: every change other than a flavour swap, and every net that lost its wire.
proc eco_faults {} {
  global block before unwired_before
  set ::eco_swaps 0
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend faults "added $name"
      continue
    }
    lassign [dict get $before $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend faults "moved $name"
    }
    set now [[$inst getMaster] getName]
    if {$now ne $master} {
      if {[lindex [flavour_of $now] 0] ne [lindex [flavour_of $master] 0] || [flavour_of $now] eq {}} {
        lappend faults "$name: $master became $now"
      } else {
        incr ::eco_swaps
      }
    }
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    lappend faults "instance count [llength [$block getInsts]] against [dict size $before]"
  }
  set unwired [unwired_nets]
  if {$unwired != $unwired_before} {
    lappend faults "$unwired nets without wires, $unwired_before before the stage"
  }
  return $faults
}

# The guards' own test (make top-eco-selftest): a cell moved by one site, another given another
# function, and a net's wire destroyed must each be found, and nothing is written.
if {[env_var_exists_and_non_empty L1D_ECO_SELFTEST]} {
  set moved ""
  set changed ""
  set unwired_net ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$moved eq "" && [string match BUFx2_ASAP7_75t_* $master]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 54}] $y
      set moved [$inst getName]
    } elseif {$changed eq "" && [regexp {^NAND2x2_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      $inst swapMaster [[ord::get_db] findMaster NOR2x2_ASAP7_75t_$flavour]
      set changed [$inst getName]
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
      odb::dbWire_destroy [$net getWire]
      set unwired_net [$net getName]
      break
    }
  }
  set faults [eco_faults]
  puts "eco selftest: moved $moved, changed $changed, unwired $unwired_net; found: $faults"
  set found [expr {([lsearch -exact $faults "moved $moved"] >= 0)
    + ([lsearch -glob $faults "$changed: *"] >= 0) + ([lsearch -glob $faults "* nets without wires*"] >= 0)}]
  if {$moved eq "" || $changed eq "" || $unwired_net eq "" || $found != 3} {
    error "eco selftest: the guards found $found of the 3 planted faults"
  }
  puts "ECO SELFTEST PASS"
  exit
}

# 0. clock balance: a clock buffer or gate takes a faster flavour where every sink behind it is
# late, or a slower one where every sink behind it is early, one cell at a time, and a swap is
# kept only if the larger of the two corners' spreads does not grow. A sink is a register's clock
# pin at the top, or a way's clock pin, which stands for the way's SRAMs and flops: its window is
# the pin's arrival plus the way view's minimum and maximum clock tree paths. At the slow corner
# the arrivals are late ones, as insertion and skew across both levels are judged. At the fast
# corner the session gives the early arrival, and the late one is that times 1.05 / 0.95, the
# ratio of the SDC's late and early derates, which cover cell and net delays alike.
proc liberty_tree_path {file kind} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) .\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    error "eco_vt: no ${kind}_clock_tree_path in $file"
  }
  return $value
}
# The view's paths are taken with an ideal edge at the way's clock pin; in the block the pin sees
# about 50 ps of slew, and flat timing reads the way's paths longer by L1D_ECO_WAY_PIN_DELAY.
# At the fast corner that delay is scaled by the views' ratio.
set way_tree_min [expr {[liberty_tree_path $::env(WAY_LIB_SLOW) min] + $::env(L1D_ECO_WAY_PIN_DELAY)}]
set way_tree_max [expr {[liberty_tree_path $::env(WAY_LIB_SLOW) max] + $::env(L1D_ECO_WAY_PIN_DELAY)}]
set fast_scale [expr {[liberty_tree_path $::env(WAY_LIB_FAST) min] / [liberty_tree_path $::env(WAY_LIB_SLOW) min]}]
set way_tree_min_fast [expr {[liberty_tree_path $::env(WAY_LIB_FAST) min] + $::env(L1D_ECO_WAY_PIN_DELAY) * $fast_scale}]
set way_tree_max_fast [expr {[liberty_tree_path $::env(WAY_LIB_FAST) max] + $::env(L1D_ECO_WAY_PIN_DELAY) * $fast_scale}]
set late_early [expr {1.05 / 0.95}]
puts [format "eco clock: way clock tree paths %.1f to %.1f ps slow, %.1f to %.1f ps fast (views and pin slew)" \
  $way_tree_min $way_tree_max $way_tree_min_fast $way_tree_max_fast]

# sinks: {pin low_offset high_offset}; each clock cell's parent in the tree, and the sinks behind it
set clock_sinks {}
set clock_cells [dict create]
set parent [dict create]
proc clock_input {sinst} {
  set inputs [get_pins -quiet -of_objects $sinst -filter "direction==input"]
  foreach input $inputs {
    if {[get_property [$input port] name] eq "CLK"} {
      return $input
    }
  }
  if {[llength $inputs] == 1} {
    return $inputs
  }
  return ""
}
proc driver_cell {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {$driver eq ""} {
    return ""
  }
  return [$driver instance]
}
set behind [dict create]
foreach pin [get_pins [all_registers -clock_pins]] {
  set sinst [$pin instance]
  set cell [get_property $sinst ref_name]
  if {[string match ICG* $cell]} continue
  if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} continue
  if {$cell eq "l1d_way"} {
    lappend clock_sinks [list $pin $way_tree_min $way_tree_max $way_tree_min_fast $way_tree_max_fast]
  } else {
    lappend clock_sinks [list $pin 0 0 0 0]
  }
  set index [expr {[llength $clock_sinks] - 1}]
  set dinst [driver_cell $pin]
  while {$dinst ne ""} {
    set name [get_full_name $dinst]
    dict lappend behind $name $index
    if {[dict exists $clock_cells $name]} {
      # the rest of the way up is known
      set up [dict get $parent $name]
      while {$up ne ""} {
        dict lappend behind $up $index
        set up [dict get $parent $up]
      }
      break
    }
    dict set clock_cells $name $dinst
    set input [clock_input $dinst]
    set next [expr {$input eq "" ? "" : [driver_cell $input]}]
    dict set parent $name [expr {$next eq "" ? "" : [get_full_name $next]}]
    set dinst $next
  }
}
puts "eco clock: [llength $clock_sinks] core_clk sinks behind [dict size $clock_cells] clock cells"

# each sink's window at both corners: lows and highs, slow then fast (late arrivals)
proc sink_window {} {
  global clock_sinks late_early
  set lows {}
  set highs {}
  set fast_lows {}
  set fast_highs {}
  foreach sink $clock_sinks {
    lassign $sink pin low high fast_low fast_high
    set slow [get_property $pin arrival_max_rise]
    set fast [expr {[get_property $pin arrival_min_rise] * $late_early}]
    lappend lows [expr {$slow + $low}]
    lappend highs [expr {$slow + $high}]
    lappend fast_lows [expr {$fast + $fast_low}]
    lappend fast_highs [expr {$fast + $fast_high}]
  }
  return [list $lows $highs $fast_lows $fast_highs]
}
proc window_of {lows highs indices} {
  set low 1e9
  set high -1e9
  foreach index $indices {
    set low [expr {min($low, [lindex $lows $index])}]
    set high [expr {max($high, [lindex $highs $index])}]
  }
  return [list $low $high]
}
# {slow_low slow_high fast_low fast_high windows}
proc spread {} {
  set windows [sink_window]
  lassign $windows lows highs fast_lows fast_highs
  return [list [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
    [tcl::mathfunc::min {*}$fast_lows] [tcl::mathfunc::max {*}$fast_highs] $windows]
}
proc cost_of {state} {
  lassign $state low high fast_low fast_high
  return [expr {max($high - $low, $fast_high - $fast_low)}]
}

set skew_goal $::env(L1D_ECO_SKEW_GOAL)
set clock_slew_limit $::env(L1D_ECO_CLOCK_SLEW_LIMIT)
set state [spread]
puts [format "eco clock before: slow %.1f to %.1f ps, fast %.1f to %.1f ps" {*}[lrange $state 0 3]]
# A clock swap moves a register's clock against the ports' reference register and against its
# neighbours, so hold in the flow's view may not fall: the worst slack by more than 0.5 ps, and
# the total by more than L1D_ECO_CLOCK_HOLD_TNS ps over the whole step.
proc hold_figures {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
lassign [hold_figures] hold_wns_start hold_tns_start
set hold_tns_floor [expr {$hold_tns_start - $::env(L1D_ECO_CLOCK_HOLD_TNS)}]
set tried [dict create]
set clock_swaps 0
for {set round 1} {$round <= 300 && [cost_of $state] > $skew_goal} {incr round} {
  lassign $state low high fast_low fast_high windows
  # work on the corner with the larger spread: speed up what is late, or slow down what is early
  if {$high - $low >= $fast_high - $fast_low} {
    set corner slow
    lassign $windows lows highs
  } else {
    set corner fast
    lassign [lrange $windows 2 3] lows highs
    set low $fast_low
    set high $fast_high
  }
  set best ""
  set best_size 0
  foreach {side step} {late 1 early -1} {
    dict for {name indices} $behind {
      if {[dict exists $tried "$name $step"]} continue
      lassign [window_of $lows $highs $indices] sub_low sub_high
      if {$side eq "late" && ($high - $sub_high > 2.0 || $sub_low - $low < 10.0)} continue
      if {$side eq "early" && ($sub_low - $low > 2.0 || $high - $sub_high < 10.0)} continue
      if {[flavour_step [db_master [dict get $clock_cells $name]] $step] eq ""} continue
      if {[llength $indices] > $best_size} {
        set best [list $name $step]
        set best_size [llength $indices]
      }
    }
  }
  if {$best eq ""} break
  lassign $best name step
  dict set tried "$name $step" 1
  set sinst [dict get $clock_cells $name]
  set old [db_master $sinst]
  swap_to $sinst [flavour_step $old $step]
  set new_state [spread]
  # kept if the larger spread does not grow and the sinks behind the cell moved the right way at
  # the corner worked on, since the latest (or earliest) sinks can sit behind several cells that
  # must all be swapped
  set new_windows [lindex $new_state 4]
  set pair [expr {$corner eq "slow" ? {0 1} : {2 3}}]
  lassign [window_of {*}[lmap i $pair {lindex $windows $i}] [dict get $behind $name]] sub_low sub_high
  lassign [window_of {*}[lmap i $pair {lindex $new_windows $i}] [dict get $behind $name]] new_sub_low new_sub_high
  set moved [expr {$step > 0 ? $sub_high - $new_sub_high : $new_sub_low - $sub_low}]
  set keep [expr {[cost_of $new_state] <= [cost_of $state] + 0.1 && $moved >= 1.0}]
  if {$keep} {
    lassign [hold_figures] hold_wns hold_tns
    if {$hold_wns < $hold_wns_start - 0.5 || $hold_tns < $hold_tns_floor} {
      set keep 0
    }
  }
  if {$keep && $step < 0} {
    # a slower cell must keep its clock pins' slew in bounds
    foreach output [get_pins -of_objects $sinst -filter "direction==output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        if {[get_property $load slew_max] > $clock_slew_limit} {
          set keep 0
        }
      }
    }
  }
  if {$keep} {
    incr clock_swaps
    puts [format "eco clock %d (%s): %s %s to %s, slow %.1f to %.1f ps, fast %.1f to %.1f ps" $round $corner \
      $name $old [db_master $sinst] {*}[lrange $new_state 0 3]]
    set state $new_state
  } else {
    swap_to $sinst $old
  }
}
puts [format "eco clock after: %d swaps, slow %.1f to %.1f ps, fast %.1f to %.1f ps" $clock_swaps \
  {*}[lrange $state 0 3]]

# 0b. port registers (when L1D_ECO_PORT_SKEW_GOAL is set): the core clock's registers on the
# ports' nets, directly or through buffers and inverters, should be clocked near their mean, as
# sign-off's clock check asks (5% of the period, 58.8 ps; top-route-7's first ECO read 63.0 ps
# at FF, on the writeback data registers behind the send clock's gates). The register furthest
# from the mean at the fast corner (its late arrival, as in step 0) has the cells of its clock
# path tried one flavour faster (late) or slower (early), from the leaf up; a swap is kept if it
# moves that register towards the mean by 0.5 ps or more without widening the ports' spread
# (its neighbours on other leaves may still hold the spread, and come next), the spread of
# step 0 does not grow past its goal, and hold keeps step 0's bounds. Scan enable, scan mode and the resets are left out: sign-off holds the first two
# by case analysis, and the resets enter synchronisers.
if {[env_var_exists_and_non_empty L1D_ECO_PORT_SKEW_GOAL]} {
  set port_goal $::env(L1D_ECO_PORT_SKEW_GOAL)
  set registers [dict create]
  foreach sinst [all_registers -cells] {
    dict set registers [get_full_name $sinst] 1
  }
  set port_pins [dict create]
  set seen [dict create]
  set work {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_full_name $port] in {scan_en scan_mode rst_n hresetn}} continue
    set net [get_nets -quiet [get_full_name $port]]
    if {$net ne ""} {
      lappend work $net
    }
  }
  while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    set key [get_full_name $net]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    foreach pin [get_pins -quiet -of_objects $net] {
      set sinst [$pin instance]
      set name [get_full_name $sinst]
      if {[dict exists $registers $name]} {
        set clock_pin [clock_input $sinst]
        if {$clock_pin ne "" && "core_clk" in [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]} {
          dict set port_pins [get_full_name $clock_pin] $clock_pin
        }
        continue
      }
      set cell [get_property $sinst ref_name]
      if {![regexp {^(BUF|INV|HB)} $cell]} continue
      foreach other [get_pins -quiet -of_objects $sinst] {
        set other_net [get_nets -quiet -of_objects $other]
        if {$other_net ne ""} {
          lappend work $other_net
        }
      }
    }
  }
  proc port_spread {} {
    global port_pins late_early
    set arrivals {}
    dict for {name pin} $port_pins {
      lappend arrivals [list $pin [expr {[get_property $pin arrival_min_rise] * $late_early}]]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
    set worst ""
    set deviation -1
    foreach item $arrivals {
      set off [expr {[lindex $item 1] - $mean}]
      if {abs($off) > $deviation} {
        set deviation [expr {abs($off)}]
        set worst [list [lindex $item 0] $off]
      }
    }
    return [list $deviation $mean {*}$worst]
  }
  lassign [port_spread] deviation mean worst_pin offset
  puts [format "eco ports before: %d core clock port registers, mean %.1f ps at the fast corner, furthest %s at %+.1f ps" \
    [dict size $port_pins] $mean [get_full_name $worst_pin] $offset]
  set port_swaps 0
  set stuck [dict create]
  for {set round 1} {$round <= 80 && $deviation > $port_goal} {incr round} {
    set key [get_full_name $worst_pin]
    if {[dict exists $stuck $key]} break
    set step [expr {$offset > 0 ? 1 : -1}]
    set arrival [expr {[get_property $worst_pin arrival_min_rise] * $late_early}]
    set kept 0
    set dinst [driver_cell $worst_pin]
    while {$dinst ne "" && !$kept} {
      set name [get_full_name $dinst]
      set old [db_master $dinst]
      set new [flavour_step $old $step]
      if {$new ne "" && ![dict exists $tried "$name $step port"]} {
        dict set tried "$name $step port" 1
        swap_to $dinst $new
        set new_deviation [lindex [port_spread] 0]
        set moved [expr {$step * ($arrival - [get_property $worst_pin arrival_min_rise] * $late_early)}]
        set new_state [spread]
        lassign [hold_figures] hold_wns hold_tns
        set keep [expr {$new_deviation <= $deviation + 0.1 && $moved >= 0.5
          && [cost_of $new_state] <= max([cost_of $state], $skew_goal) + 0.1
          && $hold_wns >= $hold_wns_start - 0.5 && $hold_tns >= $hold_tns_floor}]
        if {$keep && $step < 0} {
          foreach output [get_pins -of_objects $dinst -filter "direction==output"] {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
              if {[get_property $load slew_max] > $clock_slew_limit} {
                set keep 0
              }
            }
          }
        }
        if {$keep} {
          set kept 1
          incr port_swaps
          set state $new_state
          puts [format "eco ports %d: %s %s to %s, port spread %.1f to %.1f ps" $round $name $old $new \
            $deviation $new_deviation]
        } else {
          swap_to $dinst $old
        }
      }
      set input [clock_input $dinst]
      set dinst [expr {$input eq "" ? "" : [driver_cell $input]}]
    }
    if {!$kept} {
      dict set stuck $key 1
    }
    lassign [port_spread] deviation mean worst_pin offset
  }
  puts [format "eco ports after: %d swaps, mean %.1f ps, furthest %s at %+.1f ps (goal %.1f)" $port_swaps $mean \
    [get_full_name $worst_pin] $offset $port_goal]
}
eco_report "after clock swaps"

# 1. slew: the driver of each pin over the limit, one flavour faster a round. This comes first,
# since a stronger driver loads the path ahead of it, and setup is mended after.
set slew_limit $::env(L1D_ECO_SLEW_LIMIT)
for {set round 1} {$round <= 2} {incr round} {
  set drivers [dict create]
  foreach name [slew_pins $slew_limit] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
      set sinst [$driver instance]
      if {$sinst ne "NULL"} {
        dict set drivers [get_full_name $sinst] $sinst
      }
    }
  }
  set swapped 0
  dict for {name sinst} $drivers {
    set new [flavour_step [db_master $sinst] 1]
    if {$new eq ""} continue
    swap_to $sinst $new
    incr swapped
  }
  puts "eco slew round $round: [dict size $drivers] drivers of pins over $slew_limit ps, $swapped one flavour faster"
  if {$swapped == 0} break
}
eco_report "after slew swaps"

# 2. setup: cells on the paths that miss the margin, one flavour faster, each kept only if its
# endpoint's slack rises and hold through the cell does not fall below zero (or below what it
# was). The resizer's own swap move (repair_timing -sequence vt_swap) is not used: on a routed
# database it left 246 nets without their wires (a probe on top-route-6).
set setup_margin $::env(L1D_ECO_SETUP_MARGIN)
for {set round 1} {$round <= 3} {incr round} {
  set work {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    set cells [dict create]
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      set sinst [$pin instance]
      if {$sinst eq "NULL" || [sta::sta_to_db_inst $sinst] eq "NULL"} continue
      dict set cells [get_full_name $sinst] $sinst
    }
    lappend work [list [$path_end pin] $cells]
  }
  set kept 0
  foreach item $work {
    lassign $item endpoint cells
    set slack [get_property $endpoint slack_max]
    dict for {name sinst} $cells {
      if {$slack >= $setup_margin} break
      if {[is_clock_inst $sinst]} continue
      set old [db_master $sinst]
      set new [flavour_step $old 1]
      if {$new eq ""} continue
      set hold_before [inst_hold_slack $sinst]
      swap_to $sinst $new
      set now [get_property $endpoint slack_max]
      if {$now < $slack + 0.1 || [inst_hold_slack $sinst] < min($hold_before, 0.0)} {
        swap_to $sinst $old
      } else {
        set slack $now
        incr kept
      }
    }
  }
  puts "eco setup round $round: [llength $work] endpoints under $setup_margin ps, $kept cells one flavour faster"
  if {$kept == 0} break
}
eco_report "after setup swaps"

# 3. hold: cells on the paths that miss hold (not the capturing register, not the clock tree),
# one flavour slower, kept only where the worst setup slack through the cell stays at the margin.
# The paths are read first, since a swap invalidates them.
for {set round 1} {$round <= 3} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
  set candidates [dict create]
  foreach path_end $paths {
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      set sinst [$pin instance]
      if {$sinst eq "NULL" || [sta::sta_to_db_inst $sinst] eq "NULL"} continue
      dict set candidates [get_full_name $sinst] $sinst
    }
  }
  set path_count [llength $paths]
  unset paths
  set kept 0
  dict for {name sinst} $candidates {
    if {[is_clock_inst $sinst]} continue
    set old [db_master $sinst]
    set new [flavour_step $old -1]
    if {$new eq ""} continue
    swap_to $sinst $new
    if {[inst_setup_slack $sinst] < $::env(L1D_ECO_SETUP_MARGIN)} {
      swap_to $sinst $old
    } else {
      incr kept
    }
  }
  puts "eco hold round $round: $path_count paths, [dict size $candidates] cells on them, $kept one flavour slower"
  if {$kept == 0} break
}
eco_report "after hold swaps"

# nothing but flavours may have changed, and every net keeps its wires
set faults [eco_faults]
if {$faults ne {}} {
  error "eco_vt: changes other than flavour swaps: [lrange $faults 0 19]"
}
puts "eco: $::eco_swaps cells changed flavour, no cell added, removed or moved, and every net keeps its wires"

set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set parts [flavour_of [[$inst getMaster] getName]]
  if {$parts eq {}} continue
  incr cells
  if {[lindex $parts 1] eq "SL"} {
    incr slvt
  }
}
puts [format "eco: %d of %d logic cells (no fill, tap or decap) in SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

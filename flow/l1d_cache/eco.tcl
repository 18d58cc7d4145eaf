source $::env(SCRIPTS_DIR)/load.tcl

# Extraction rewrites every wire of the database it runs on in an order of its own, and a
# detailed route after it in the same session treats nearly every net as changed. The routed
# database is therefore extracted in a session of its own, and this one only reads the SPEF.
set spef $::env(RESULTS_DIR)/5_route.spef
set extract_script $::env(OBJECTS_DIR)/eco_extract.tcl
set script [open $extract_script w]
puts $script "read_db $::env(RESULTS_DIR)/5_route.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $spef"
close $script
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $extract_script \
  >$::env(LOG_DIR)/6_1_eco_extract.log 2>@1

load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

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

# state before the repair
set block [ord::get_db_block]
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

# The incremental route is opened ahead of the repair, so that it sees every net that the
# repair changes. Those nets lose their SPEF values and are timed without wires until the
# extraction at the end (EST-0027): setting a parasitics source instead makes the resizer build
# them from the routed database's guides, which don't reach every pin (RSZ-0074).
remove_fillers
global_route -start_incremental

# Only real misses are mended, so that few nets change: slew and capacitance at the limit,
# setup to zero, hold to a small margin.
repair_design -slew_margin 0 -cap_margin 0 -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

# legalize new and resized cells only
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master_before $name] && [dict get $master_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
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
set touched [dict create]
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
set destroyed [destroy_wires $block [dict keys $touched]]
puts "eco: [dict size $touched] nets touched, $destroyed wires destroyed"

global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route, with the flow's options
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt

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
# session: the router keeps its state, redoes pin access and passes the pin. Each such stop
# costs a pin access and a pass over the block, and one pass on the top met three of them.
set route_log $::env(LOG_DIR)/6_1_eco_route.log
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
  puts "eco: DRT-1231 on [llength $stranded] nets, [destroy_wires $block $stranded] wires destroyed: $stranded"
}
puts "eco: $::eco_violations violations left after detailed route"
if {![design_is_routed]} {
  error "eco: nets left unrouted"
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
puts "eco: [dict size $touched] nets touched; of the others $kept kept their wires and [llength $rerouted] were routed again"
if {[llength $rerouted] > 0} {
  puts "eco: routed again: [lrange $rerouted 0 49]"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# The database is written, so the extraction's reordering of the wires is harmless here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_eco.spef
}
eco_report after

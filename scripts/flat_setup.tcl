set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

proc finish {label} {
  global failures
  if {[llength $failures]} {
    puts "$label FAIL: [llength $failures] check(s) failed"
    exit 1
  }
  puts "$label PASS"
  exit 0
}

proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} { error $result }
  return $text
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    puts "FAIL: $what is missing ($path)"
    puts "FLAT FAIL: missing input"
    exit 1
  }
}

foreach name {FLAT_CORNER FLAT_LIB_DIR FLAT_TOP_NETLIST FLAT_WAY_NETLIST FLAT_SDC FLAT_WAYS FLAT_CLOCKS FLAT_PARASITICS FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set way_spef [expr {[info exists ::env(FLAT_WAY_SPEF)] ? $::env(FLAT_WAY_SPEF) : ""}]
set parasitics [expr {$top_spef eq "" && $way_spef eq "" ? "none" : $::env(FLAT_PARASITICS)}]
sta::set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]
file mkdir [file dirname $report]
set report_file [open $report w]

# libraries
switch $corner {
  slow { set tag SS }
  fast { set tag FF }
  default { puts "FAIL: unknown corner $corner"; exit 1 }
}
set libraries {}
foreach vt {L R SL} {
  lappend libraries asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
}
# the SRAM views exist at the typical corner only
lappend libraries fakeram7_128x64.lib fakeram7_64x28.lib fakeram7_64x21.lib
foreach library $libraries {
  need_file $::env(FLAT_LIB_DIR)/$library "Liberty view"
  read_liberty $::env(FLAT_LIB_DIR)/$library
}

# netlists
need_file $::env(FLAT_WAY_NETLIST) "way netlist"
need_file $::env(FLAT_TOP_NETLIST) "top netlist"
read_verilog $::env(FLAT_WAY_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design l1d_cache]} {
  puts "FAIL: l1d_cache does not link"
  exit 1
}

set unlinked 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    incr unlinked
    if {$unlinked <= 10} { fail "[get_full_name $instance] ([get_property $instance ref_name]) has no Liberty view" }
  }
}
puts "FIGURE flat_${corner}_unlinked_instances $unlinked"
if {$unlinked > 10} { fail "$unlinked instances have no Liberty view" }

set ways [lsort -dictionary [lmap way [get_cells -filter "ref_name == l1d_way" *] { get_full_name $way }]]
puts "FIGURE flat_${corner}_way_copies [llength $ways]"
if {[llength $ways] != $::env(FLAT_WAYS)} { fail "found [llength $ways] way copies ($ways), expected $::env(FLAT_WAYS)" }
puts "FIGURE flat_${corner}_leaf_instances [llength [sta::network_leaf_instances]]"

# parasitics
if {$parasitics eq "none"} {
  puts "NOTE: no parasitics, so wire delays are zero and this run cannot pass"
  fail "no parasitics"
} else {
  need_file $top_spef "top SPEF"
  need_file $way_spef "way SPEF"
  read_spef $top_spef
  foreach way $ways { read_spef -path $way $way_spef }

  # drivers without a load carry no wire, so only loaded ones count
  set text [capture { report_parasitic_annotation -report_unannotated }]
  set missing 0
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} continue
    if {[string trim $line] eq ""} continue
    if {$section eq ""} { fail "unparsed annotation line: $line"; continue }
    set name [string map {\\ ""} [string trim $line]]
    if {[llength [get_pins -quiet $name]]} {
      set nets [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set nets [get_nets -quiet $name]
    } else {
      fail "annotation names $name, which is neither a pin nor a port"
      continue
    }
    set loads 0
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_full_name $pin] ne $name} { incr loads }
      }
    }
    if {$loads} {
      incr missing
      if {$missing <= 10} { puts $report_file "unannotated: $name ($section, $loads loads)" }
    }
  }
  set limit [expr {[info exists ::env(FLAT_UNANNOTATED_LIMIT)] ? $::env(FLAT_UNANNOTATED_LIMIT) : 10}]
  puts "FIGURE flat_${corner}_unannotated_loaded_drivers $missing"
  if {$missing > $limit} { fail "$missing loaded drivers have no parasitics (limit $limit)" }
  if {$parasitics ne "extracted"} {
    puts "NOTE: parasitics are $parasitics, not extracted, so this run cannot pass"
    fail "parasitics are $parasitics"
  }
}

# constraints
# The top's constraints are read on the flat netlist, so they may name ports, clocks, library
# cells and leaf pins only. A module's pin or a cell inside a way would not match here.
need_file $::env(FLAT_SDC) "top constraints"
set sdc_file [open $::env(FLAT_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
foreach {match command} [regexp -all -inline {(?:^|[\[\s])((?:get|all)_[a-z_]+)} $sdc_text] {
  if {$command in {get_ports get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers}} continue
  if {$command eq "get_pins"} continue
  fail "the constraints use $command, which does not apply to a flat netlist"
}
if {$::env(FLAT_CLOCKS) eq "propagated"} { set ::clock_tree_built 1 }
read_sdc $::env(FLAT_SDC)
foreach {match pattern} [regexp -all -inline {get_pins\s+(\{[^\}]*\}|\S+)\]} $sdc_text] {
  foreach pin [get_pins -quiet [string trim $pattern "{}"]] {
    if {![$pin is_leaf]} { fail "the constraints name [get_full_name $pin], which is not a leaf pin" }
  }
}

# The SRAM views are typical only, so their cells take 10% each way, as in the way's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  puts "NOTE: ideal clocks, since the databases have no clock tree yet"
  fail "ideal clocks"
}
puts "NOTE: corner $corner, parasitics $parasitics, clocks $::env(FLAT_CLOCKS)"

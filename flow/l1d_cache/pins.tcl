set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# sides by port prefix
set west {}
set east {}
set north {}
set fabric {}
foreach term [$block getBTerms] {
  set name [$term getName]
  switch -regexp -- $name {
    {^(ld0_|ld1_|ld_|pr_|sc_)} { lappend west $name }
    {^l2_} { lappend east $name }
    {^(ahb_|hclk$|hresetn$|rst_n$)} { lappend fabric $name }
    {^scan_} { lappend north $name }
    {^clk$} {}
    default { utl::error FLW 904 "port $name has no side" }
  }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region top:*

# The fabric domain's pins and the core reset stand above the west column, where their logic
# can sit under them; above the ways the nearest rows are about 100 um away. The scan ports
# move above their chains' ends once the chains are stitched (chains.tcl).
set west_end [expr {[$die xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set west_end [expr {min($west_end, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
if {$west_end >= [$die xMax] / double($dbu)} {
  set_io_pin_constraint -pin_names $fabric -region top:*
} else {
  set_io_pin_constraint -pin_names $fabric -region top:0-[format %.3f [expr {$west_end - 2.0}]]
}

# the core clock enters at the middle of the north edge, where its trunk starts
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle [expr {round(($middle - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $middle [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.024 0.5} -force_to_die_boundary

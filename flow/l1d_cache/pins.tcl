set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# sides by port prefix
set west {}
set east {}
set north {}
foreach term [$block getBTerms] {
  set name [$term getName]
  switch -regexp -- $name {
    {^(ld0_|ld1_|ld_|pr_|sc_)} { lappend west $name }
    {^l2_} { lappend east $name }
    {^(ahb_|scan_)|^(rst_n|hclk|hresetn)$} { lappend north $name }
    {^clk$} {}
    default { utl::error FLW 904 "port $name has no side" }
  }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region top:*

# the core clock enters at the middle of the north edge, where its trunk starts
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle [expr {round(($middle - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $middle [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.024 0.5} -force_to_die_boundary

# Timing view and LEF of a block, one corner a session, because with several
# corners loaded every view gets the slow corner's clock to output. The SDC is
# read with L1D_ABSTRACT_VIEW set, so that it puts no driving cell on the
# clock, whose delay would otherwise be counted into every arc.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "abstract: name exactly one corner, not '$corner'"
}

source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

set stem $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stem.odb
set ::env(L1D_ABSTRACT_VIEW) 1
set built [expr {[string index $stem 0] >= 4}]
set ::clock_tree_built $built
read_sdc $::env(L1D_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if {$built} {
  set_propagated_clock [all_clocks]
}

set views $::env(L1D_VIEW_DIR)
file mkdir $views
write_timing_model $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef

# one clock domain, every scan port a chain
source $::env(L1D_COMMON)/scan_stitch.tcl

set chains {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
scan_stitch [list [list clk [lsort -integer $chains]]]

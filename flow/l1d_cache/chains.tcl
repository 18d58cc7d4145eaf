# The way chains pass the top by wire, so the top stitches only the scan
# inputs that drive nothing yet: the last of them is the fabric domain's.
source $::env(L1D_COMMON)/scan_stitch.tcl

set free {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend free $index
  }
}
set free [lsort -integer $free]
scan_stitch [list [list clk [lrange $free 0 end-1]] [list hclk [lrange $free end end]]]

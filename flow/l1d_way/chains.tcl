# one clock domain, every scan port a chain
source $::env(L1D_COMMON)/scan_stitch.tcl

set chains {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
scan_stitch [list [list clk [lsort -integer $chains]]]

# Each scan input gets a buffer of its own, as the flow gave every other
# input: the stitch ties the port straight to the first scan flop.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach index $chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set buffered [odb::dbNet_create $block scan_in_buffered_$index]
  set location ""
  foreach load [$net getITerms] {
    if {$location eq ""} {
      set location [[$load getInst] getLocation]
    }
    $load disconnect
    $load connect $buffered
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

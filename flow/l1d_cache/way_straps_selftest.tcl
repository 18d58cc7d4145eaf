# Self-test of way_straps.tcl (make top-way-straps-selftest): on the routed top, a VSS strap is
# planted on M6 over the first way just above the pair that the move would shift, and the move
# must stop with its 'would crowd' error. The database is not written.
read_db $::env(L1D_STRAPS_ODB)
source [file join [file dirname [info script]] way_straps.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set way ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set way $inst
    break
  }
}
set bbox [$way getBBox]
set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
set vss [$block findNet VSS]
set straps [way_straps_of $vss [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
# a 0.288 um strap from 0.4 um above the centre row, 0.064 um from where the moved VDD strap
# would end (nearer than the pair's own 0.096 um), and farther from the centre than the VSS strap
# of the pair, so that the pair is still the one chosen
set template [lindex [lindex $straps 0] 0]
set swire [$template getSWire]
odb::dbSBox_create $swire [$template getTechLayer] [$template xMin] [expr {$cy + round(0.4 * $dbu)}] \
  [$template xMax] [expr {$cy + round(0.688 * $dbu)}] STRIPE
puts "way straps selftest: planted a VSS strap over [$way getName] at [expr {double($cy) / $dbu + 0.4}] um"
if {[catch {way_straps_move $block} error]} {
  puts "way straps selftest: refused: $error"
  if {[string match "*would crowd*" $error]} {
    puts "WAY STRAPS SELFTEST PASS"
    exit
  }
}
puts "WAY STRAPS SELFTEST FAIL"

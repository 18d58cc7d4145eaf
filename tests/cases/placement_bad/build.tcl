# bad case for slvt_share.tcl and utilization_channels.tcl: a nearly empty way
# with half its cells SLVT, and a top whose first plain channel is 20 um
# usage: CASE_DIR=build/checks/placement_bad openroad -no_init -exit tests/cases/placement_bad/build.tcl

set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
read_lef $lefs/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lefs/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
file mkdir $::env(CASE_DIR)

# way
set chip [odb::dbChip_create $db [$db getTech]]
set way [odb::dbBlock_create $chip l1d_way]
$way setDieArea [odb::new_Rect 0 0 [expr {20 * $dbu}] [expr {20 * $dbu}]]
$way setCoreArea [odb::new_Rect $dbu $dbu [expr {19 * $dbu}] [expr {19 * $dbu}]]
set x 2
foreach cell {INVx1 INVx1 INVx1 BUFx2 BUFx2 NAND2x1} vt {R R R SL SL SL} {
  set inst [odb::dbInst_create $way [$db findMaster ${cell}_ASAP7_75t_$vt] u_${cell}_$x]
  $inst setLocation [expr {$x * $dbu}] [expr {2 * $dbu}]
  $inst setPlacementStatus PLACED
  incr x 2
}
write_db $::env(CASE_DIR)/way.odb
odb::dbChip_destroy $chip

# top: eight 30 x 20 um ways in two rows
set lib [odb::dbLib_create $db ways [$db getTech]]
set master [odb::dbMaster_create $lib l1d_way]
$master setWidth [expr {30 * $dbu}]
$master setHeight [expr {20 * $dbu}]
$master setType BLOCK
$master setFrozen
set chip [odb::dbChip_create $db [$db getTech]]
set top [odb::dbBlock_create $chip l1d_cache]
$top setDieArea [odb::new_Rect 0 0 [expr {200 * $dbu}] [expr {80 * $dbu}]]
foreach index {0 1 2 3 4 5 6 7} x {10 60 100 140 10 50 90 130} y {10 10 10 10 50 50 50 50} {
  set inst [odb::dbInst_create $top $master u_way$index]
  $inst setLocation [expr {$x * $dbu}] [expr {$y * $dbu}]
  $inst setPlacementStatus FIRM
}
set inst [odb::dbInst_create $top [$db findMaster INVx1_ASAP7_75t_SL] u_inv]
$inst setLocation [expr {5 * $dbu}] [expr {35 * $dbu}]
$inst setPlacementStatus PLACED
write_db $::env(CASE_DIR)/top.odb

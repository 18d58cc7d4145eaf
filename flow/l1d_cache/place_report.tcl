source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# time the placed top against the functional constraints, as sign-off reads them
read_sdc $::env(TOP_FUNC_SDC)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_func.rpt
file delete $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 3 >> $report
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3 >> $report
}
report_tns >> $report
check_setup -verbose >> $report
foreach group {core_clk fabric_clk} {
  report_checks -path_delay max -scenes slow -path_group $group -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pin} >> $report
}
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} >> $report

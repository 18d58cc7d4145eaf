# core clock
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: scan enable and scan mode are tied low by the system
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(L1D_ABSTRACT_VIEW)]} {
  # left off when timing views are written, since their arcs would count it
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# load ports and probe
set lookup_inputs [get_ports -filter "direction == input" {ld0_* ld1_* pr_*}]
set_input_delay {*}$core -max 470 $lookup_inputs
set_input_delay {*}$core -min 0 $lookup_inputs

# store commit
set store_inputs [get_ports -filter "direction == input" sc_*]
set_input_delay {*}$core -max 530 $store_inputs
set_input_delay {*}$core -min 0 $store_inputs

# responses to the load-store unit
set core_outputs [get_ports -filter "direction == output" {ld0_* ld1_* ld_* pr_* sc_*}]
set_output_delay {*}$core -max 590 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# L2 channels
set l2_inputs [get_ports -filter "direction == input" l2_*]
set_input_delay {*}$core -max 645 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$core -max 645 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# AHB-Lite slave
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chains: the last one is the fabric domain's, the others the core's
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_chain_inputs "scan_in\[$chain\]"
  lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 470 [get_ports $core_chain_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core -max 590 [get_ports $core_chain_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_chain_outputs]
set_input_delay {*}$fabric -max 470 [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_chain\]"]
set_output_delay {*}$fabric -max 590 [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_chain\]"]

# resets
set_input_delay {*}$core -max 470 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 470 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Both resets are asserted asynchronously and reach only their synchronizers' asynchronous
# pins, so each keeps a bound of its own clock's period and has no hold relation.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# clock domain crossings
# The clocks are asynchronous. Every crossing is a two-flop synchronizer or the data of a
# handshake that is held until the request has passed its synchronizer, so each path is
# bounded by the core period, the shorter one, and has no hold relation.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

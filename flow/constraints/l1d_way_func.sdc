current_design l1d_way

# core clock
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their cells take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# scan enable
if {![info exists ::env(L1D_SCAN_ENABLE_FREE)]} {
  # held low in functional mode, and left free by the place and route flow
  # so that scan enable and shift paths are repaired too
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
if {![info exists ::env(L1D_ABSTRACT_VIEW)]} {
  # left off when timing views are written, since their arcs would count it
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# port budgets
# Inputs leave top flops up to about 400 um away. The top keeps 0.55 T
# (650 ps) for clock to output and the buffered wire, which leaves the way
# 491 ps after uncertainty from its pin to its registers and SRAM pins.
# Outputs leave way flops and cross the channel to a top column register in
# the next cycle. The top keeps 0.6 T (705 ps), which leaves the way 436 ps
# for clock to output and the wire to its north edge.
# Every input leaves a top flop, so the earliest change comes a clock to
# output and a wire after the top's clock, which the top holds within 30 ps
# of the way's flops. That leaves 10 ps at FF.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 650 $inputs
set_input_delay {*}$outside -min 10 $inputs
set_output_delay {*}$outside -max 705 [all_outputs]

# the physical tags have only the channel to cross in the top, and feed the
# tag compare and hit gating here
set_input_delay {*}$outside -max 550 [get_ports {lk0_ptag* lk1_ptag* pc_ptag*}]
set_output_delay {*}$outside -min 0 [all_outputs]

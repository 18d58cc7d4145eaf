source $::env(L1D_COMMON)/sram_clock.tcl
sram_clock_hang
clock_delay_buffers_remove clk

# The SRAMs are set 10 ps ahead of the flops as a margin for their inputs'
# hold. After routing they ran 24 ps ahead at SS and 14 ps at FF.
clock_sink_balance clk BUFx4f_ASAP7_75t_L 10.0 5.0

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(L1D_SDC_FILE)
estimate_parasitics -placement

# Fakeram inputs need 50 ps of hold at every corner. The delay cells, which
# the platform bars with its *xp* pattern, do that with a fifth of the
# buffers, and the default cap of 20% more cells is still too low.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source $::env(TOP_FUNC_SDC)

# Hold on the lookup, L2 and scan inputs is repaired against 25 ps less than their minimum
# delay. With the flow's hold margin alone, the routed top still missed hold from ld0_idx into
# its port registers by 15 ps at FF (run top-route-4), and from scan_in[17] into its chain's
# first flop by 15.8 ps (run top-route-5), where the port's reference register is clocked
# 41 ps ahead of that flop. The store commit inputs keep their own minimum delay: their hold
# buffers for the margin sat on the store queue's setup paths, the worst after global routing
# (-74.5 ps at u_store.queue_set[3], run top-route-6).
set_input_delay {*}$core -min -25 [concat $lookup_inputs $l2_inputs [get_ports $core_chain_inputs]]
set_input_delay {*}$fabric -min -25 [get_ports "scan_in\[$fabric_chain\]"]

# The flow leaves scan enable and scan mode free, so that placement, repair and hold fixing
# also see the shift and reset bypass paths. Sign-off holds them in each mode's own constraints.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# Both change only between shift and capture, at the 10 ns shift clock, so they are bounded
# loosely here: held to the core period, their trees of several thousand loads would steer
# the timing-driven placement.
set_input_delay {*}$core -max 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
set_max_delay 4000 -from [get_ports {scan_en scan_mode}]

# With scan mode free, each reset also reaches its domain's registers, their clock gates' enables,
# the ways' pins and the output ports through its synchronizer's scan mode selection, a path of
# test mode only, where the shift clock is 10 ns, so every path from the reset ports is bounded
# as loosely. In functional mode the resets reach only the synchronizers' asynchronous pins, and
# those paths keep the bounds of the functional constraints above (1,176 ps and 2,500 ps): an
# exception -from -to outranks one -from the same port, so the two below replace the loose bound
# there and nowhere else.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn] -to [all_registers -async_pins]

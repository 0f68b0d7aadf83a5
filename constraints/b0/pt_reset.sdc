# ==============================================================================
# pt_reset.sdc
# B0 pass-through reset, functional mode and flow
# ==============================================================================

# pt_rst_n is asserted asynchronously and released through the two-flop
# synchronizer of the dclk domain, as rst_n is in the other two, so it takes
# the same bound of one dclk period and no hold check against any clock.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports pt_rst_n]
set_false_path -hold -from [get_ports pt_rst_n]

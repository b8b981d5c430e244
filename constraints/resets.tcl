# ==============================================================================
# resets.tcl                   Asynchronous reset inputs
# ==============================================================================

# rst_n is asserted asynchronously and released through a two-stage
# synchronizer, so it is bounded to one clk period and has no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous in the same way, bounded to one ring_clk period
set_max_delay -ignore_clock_latency $ring_clk_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# trst_n clears the TAP directly as IEEE 1149.1 allows, and is released
# with tms high, so one tck period bounds it and hold is not checked
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

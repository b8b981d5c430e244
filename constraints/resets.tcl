# ==============================================================================
# resets.tcl                   Reset inputs of the three domains
# ==============================================================================

# rst_n is sampled as data by two-stage synchronizers, so it is asserted
# and released at clock edges only. The pin is asynchronous to clk, so its
# paths to the first stages are bounded to one clk period without hold. In
# test mode the bypass takes it to the whole domain at the scan period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is synchronized in the same way, bounded to one ring_clk period
set_max_delay -ignore_clock_latency $ring_clk_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# trst_n clears the TAP controller and instruction register directly, as
# IEEE 1149.1 requires, and reaches the TAP data registers through a
# synchronizer. It is released with tms high, so one tck period bounds it
# and hold is not checked.
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

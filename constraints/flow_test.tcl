# ==============================================================================
# flow_test.tcl                Test controls and resets in the flow's constraints
# ==============================================================================

# scan_en and test_mode are left free so that both the functional and the
# shift paths are repaired. Each sign-off mode holds them constant, and they
# change only between scan loads, so they are bounded by half the 40 ns
# scan period rather than timed against clk
set_max_delay 20.0 -from [get_ports {scan_en test_mode}]

# The TAP's SCAN select joins test_mode in test_mode_active and is set before
# a scan load in the same way, so its paths take the same bound. Synthesis
# keeps the units as hierarchy and the layout is flat, so the register is
# found by its leaf name in both
set_max_delay 20.0 -from [get_cells -hierarchical {*select_scan*}]

# With test_mode free, each reset also reaches every register of its domain
# through the synchronizer bypass, which acts only at the 40 ns scan period.
# The resets are bounded by half that period here and have no hold check;
# the functional modes bound them to their own periods.
set_max_delay 20.0 -from [get_ports {rst_n ring_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]

# The scan inputs reach ring_clk and tck registers only in shift, where the
# tester drives the three clocks as one and the shift scenes time them. As
# crossings here they would take clk's whole insertion into a bound of one
# clk period, which the root delay of clk makes unmeetable
set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_clocks {ring_clk tck}]

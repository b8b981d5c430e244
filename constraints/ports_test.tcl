# ==============================================================================
# ports_test.tcl               Port budgets of the shift and capture modes
# ==============================================================================

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set tap  [at_mean_arrival tck]
set test_budget [expr {0.5 * $clk_period}]

# ------------------------------------------------------------------------------
# Core ports: streams, scan ends and test controls
# ------------------------------------------------------------------------------

set core_inputs  [get_ports {s_valid s_first s_data[*] scan_in[*] scan_en test_mode}]
set core_outputs [get_ports {s_ready p_valid p_first p_data[*] scan_out[*]}]
set_input_delay  {*}$core -max $test_budget $core_inputs
set_input_delay  {*}$core -min 0.0          $core_inputs
set_output_delay {*}$core -max $test_budget $core_outputs
set_output_delay {*}$core -min 0.0          $core_outputs

# scan_en reaches the registers of all three clocks, and the tester drives
# it on the timing of the scan clocks, so it takes the budget of each
foreach clock [list $ring $tap] {
    set_input_delay {*}$clock -max $test_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$clock -min 0.0          -add_delay [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Register ring
# ------------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max $test_budget $ring_inputs
set_input_delay  {*}$ring -min 0.0          $ring_inputs
set_output_delay {*}$ring -max $test_budget $ring_outputs
set_output_delay {*}$ring -min 0.0          $ring_outputs

# ------------------------------------------------------------------------------
# TAP
# ------------------------------------------------------------------------------

set_input_delay {*}$tap -max $test_budget [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0          [get_ports {tms tdi}]

# IEEE 1149.1 launches tdo on the falling edge of tck, and its budget counts from that edge
set_output_delay {*}$tap -clock_fall -max $test_budget [get_ports tdo]
set_output_delay {*}$tap -clock_fall -min 0.0          [get_ports tdo]

# ==============================================================================
# ports_func.tcl               Port budgets of the func and mbist modes
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Sample stream
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk]
set sample_inputs [get_ports {s_valid s_first s_data[*]}]
set_input_delay  {*}$core -max 3.5 $sample_inputs
set_input_delay  {*}$core -min 0.0 $sample_inputs
set_output_delay {*}$core -max 4.3 [get_ports s_ready]
set_output_delay {*}$core -min 0.0 [get_ports s_ready]

# ------------------------------------------------------------------------------
# Pixel stream
# ------------------------------------------------------------------------------

set pixel_outputs [get_ports {p_valid p_first p_data[*]}]
set_output_delay {*}$core -max 4.3 $pixel_outputs
set_output_delay {*}$core -min 0.0 $pixel_outputs

# ------------------------------------------------------------------------------
# Register ring
# ------------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]
set ring_budget [expr {0.45 * $ring_clk_period}]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max $ring_budget $ring_inputs
set_input_delay  {*}$ring -min 0.0          $ring_inputs
set_output_delay {*}$ring -max $ring_budget $ring_outputs
set_output_delay {*}$ring -min 0.0          $ring_outputs

# ------------------------------------------------------------------------------
# TAP
# ------------------------------------------------------------------------------

set tap [at_mean_arrival tck]
set tap_budget [expr {0.5 * $tck_period}]
set_input_delay {*}$tap -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0         [get_ports {tms tdi}]

# IEEE 1149.1 launches tdo on the falling edge of tck, and its budget counts from that edge
set_output_delay {*}$tap -clock_fall -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap -clock_fall -min 0.0         [get_ports tdo]

# ------------------------------------------------------------------------------
# Scan ends
# ------------------------------------------------------------------------------

# The chains start and end on core flops, so their ends count against clk
set scan_budget [expr {0.5 * $clk_period}]
set_input_delay  {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0.0          [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0          [get_ports {scan_out[*]}]

# ==============================================================================
# clocks_test.tcl              Scan clocks of the shift and capture modes
# ==============================================================================

set clk_period      40.0
set ring_clk_period 40.0
set tck_period      40.0

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
create_clock -name tck      -period $tck_period      [get_ports tck]

# Setup uncertainty at 3% of each period, rounded up to the picosecond
set_clock_uncertainty -setup [expr {ceil(30.0 * $clk_period) / 1000.0}] [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

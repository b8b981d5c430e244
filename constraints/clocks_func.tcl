# ==============================================================================
# clocks_func.tcl              Clocks of the func and mbist modes
# ==============================================================================

# The core clock's period is the grade's, set by the mode file that sources
# this one from constraints/grade_115.tcl or constraints/grade_135.tcl
if {![info exists clk_period]} { error "clocks_func.tcl: no grade has set clk_period" }
set ring_clk_period 25.0
set tck_period      50.0

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
create_clock -name tck      -period $tck_period      [get_ports tck]

# Setup uncertainty at 3% of each period, rounded up to the picosecond
set_clock_uncertainty -setup [expr {ceil(30.0 * $clk_period) / 1000.0}]      [get_clocks clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $ring_clk_period) / 1000.0}] [get_clocks ring_clk]
set_clock_uncertainty -setup [expr {ceil(30.0 * $tck_period) / 1000.0}]      [get_clocks tck]
set_clock_uncertainty -hold  0.05 [all_clocks]

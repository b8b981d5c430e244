# ==============================================================================
# crossings.tcl                Bounds on asynchronous clock crossings
# ==============================================================================

set core_ring_bound [expr {min($clk_period, $ring_clk_period)}]
set core_tap_bound  [expr {min($clk_period, $tck_period)}]

# ------------------------------------------------------------------------------
# clk and ring_clk
# ------------------------------------------------------------------------------

# The configuration handshake, the status counts and their zero flag cross
# through two-stage synchronizers, and the held set stays still while the
# core adopts it, so one period of the faster clock bounds every path
set_max_delay -ignore_clock_latency $core_ring_bound -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $core_ring_bound -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between the asynchronous core and ring clocks
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# clk and tck
# ------------------------------------------------------------------------------

# MBIST start and the qualified MBIST result cross through synchronizers,
# so the bound is one period of the faster clock
set_max_delay -ignore_clock_latency $core_tap_bound -from [get_clocks clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency $core_tap_bound -from [get_clocks tck] -to [get_clocks clk]
# Hold has no meaning between the asynchronous core and TAP clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

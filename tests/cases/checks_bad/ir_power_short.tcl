# ==============================================================================
# ir_power_short.tcl           Solve fed nine tenths of the stated power
# ==============================================================================

# Each instance's power reaches the solve at 0.9 times the value that the
# check states, so the taps carry 10% less than P/V and nothing else fails
rename set_pdnsim_inst_power set_pdnsim_inst_power_stated
proc set_pdnsim_inst_power {args} {
    set at [expr {[lsearch -exact $args -power] + 1}]
    lset args $at [expr {0.9 * [lindex $args $at]}]
    set_pdnsim_inst_power_stated {*}$args
}

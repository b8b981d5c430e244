# ==============================================================================
# core_modes.tcl               Constraints of the func and mbist modes
# ==============================================================================

# The mode file has sourced a grade file, which sets clk_period. MBIST runs
# in the functional configuration, started from the TAP, so both modes hold
# the same constraints
source constraints/clocks_func.tcl

# Scan and test configuration off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.tcl
source constraints/ports_func.tcl

source constraints/crossings.tcl
source constraints/resets.tcl

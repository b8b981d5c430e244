# ==============================================================================
# func.sdc                     Functional mode constraints
# ==============================================================================

source constraints/clocks_func.tcl

# Functional mode: scan and test configuration off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.tcl
source constraints/ports_func.tcl

source constraints/crossings.tcl
source constraints/resets.tcl

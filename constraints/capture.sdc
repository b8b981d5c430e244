# ==============================================================================
# capture.sdc                  Scan capture mode constraints
# ==============================================================================

source constraints/clocks_test.tcl

# Stuck-at capture: test configuration on, chains capturing
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.tcl
source constraints/ports_test.tcl

# The capture clocks pulse apart, so crossings stay asynchronous as in function
source constraints/crossings.tcl
source constraints/resets.tcl

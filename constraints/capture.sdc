# ==============================================================================
# capture.sdc                  Scan capture mode constraints
# ==============================================================================

source constraints/clocks_test.tcl

# Stuck-at capture: test configuration on. scan_en stays free, so that its
# tree, the macro enable hold-off and the shift paths are all timed here
# against the test port budget
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.tcl
source constraints/ports_test.tcl

# The capture clocks pulse apart, so crossings stay asynchronous as in function
source constraints/crossings.tcl
source constraints/resets.tcl

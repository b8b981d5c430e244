# ==============================================================================
# shift.sdc                    Scan shift mode constraints
# ==============================================================================

source constraints/clocks_test.tcl

# Scan shift: test configuration on, chains shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.tcl
source constraints/ports_test.tcl

# The three scan clocks share one waveform in shift, so paths between them
# (lockup latches included) stay timed as synchronous paths, with no bounds
source constraints/resets.tcl

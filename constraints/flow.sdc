# ==============================================================================
# flow.sdc                     Place-and-route constraints, test controls free
# ==============================================================================

# One layout serves both grades, so it is built at the 135 MHz grade's clock
source constraints/grade_135.tcl
source constraints/clocks_func.tcl
source constraints/environment.tcl
source constraints/ports_func.tcl
source constraints/crossings.tcl
source constraints/flow_test.tcl

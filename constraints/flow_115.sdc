# ==============================================================================
# flow_deep.sdc                Place-and-route constraints of level tfm_deep
# ==============================================================================

# The derivative has only the 115 MHz grade
source constraints/grade_115.tcl
source constraints/clocks_func.tcl
source constraints/environment.tcl
source constraints/ports_func.tcl
source constraints/crossings.tcl
source constraints/flow_test.tcl

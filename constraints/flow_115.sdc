# ==============================================================================
# flow_115.sdc                 Place-and-route constraints of the 115 MHz levels
# ==============================================================================

# The derivatives tfm_deep and tfm_square have only the 115 MHz grade
source constraints/grade_115.tcl
source constraints/clocks_func.tcl
source constraints/environment.tcl
source constraints/ports_func.tcl
source constraints/crossings.tcl
source constraints/flow_test.tcl

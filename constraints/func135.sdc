# ==============================================================================
# func135.sdc                  Functional mode constraints of the 135 MHz grade
# ==============================================================================

# Level tfm135
source constraints/grade_135.tcl
source constraints/core_modes.tcl

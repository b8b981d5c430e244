# ==============================================================================
# mbist.sdc                    MBIST mode constraints of the 115 MHz grade
# ==============================================================================

# Level tfm
source constraints/grade_115.tcl
source constraints/core_modes.tcl

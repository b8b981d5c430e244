# ==============================================================================
# final_vias.tcl               LEF via resistance for the final extraction
# ==============================================================================

# The stage has just sourced the platform's setRC.tcl, which leaves every cut
# layer at a tenth of the LEF's resistance. The LEF's values go back before
# the database is written and extracted, as in the ECO and the hand-off.
source [file join [file dirname [info script]] parasitics.tcl]
restore_via_resistance $::env(TECH_LEF)

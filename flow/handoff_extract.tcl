# ==============================================================================
# handoff_extract.tcl          Corner parasitics and netlist of the final layout
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results  $::env(RESULTS_DIR)
set out      $::env(HANDOFF_DIR)
set work     $::env(WORK_DIR)
set top      $::env(HANDOFF_TOP)
source [file join [file dirname [info script]] parasitics.tcl]

# OpenROAD reads the layout from its DEF and extracts it with the extractor
# that sign-off uses, so that the hand-off SPEFs are those that sign-off times
foreach lef [list sg13g2_tech.lef sg13g2_stdcell.lef $::env(MACRO_NAME).lef] {
    read_lef $platform/lef/$lef
}
read_def $results/6_final.def

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Only cells without signal pins are left out. The antenna diodes on the
# input ports stay, because the SPEF names their pins.
set bare {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            $term getName
        }]
        if {![llength $signals]} {
            lappend bare [$master getName]
        }
    }
}
write_verilog -remove_cells $bare $out/$top.v

# ------------------------------------------------------------------------------
# Extraction and corners
# ------------------------------------------------------------------------------

restore_via_resistance $platform/lef/sg13g2_tech.lef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/${top}_nominal.spef
corner_spefs $work/${top}_nominal.spef $out/$top

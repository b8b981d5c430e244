# ==============================================================================
# corner_parasitics.tcl        Slow and fast parasitics of a final layout
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set layout   $::env(REPORT_LAYOUT)
set work     $::env(REPORT_WORK)
set top      $::env(REPORT_TOP)
source [file join [file dirname [info script]] .. flow parasitics.tcl]

if {![file isfile $layout/6_final.def]} {
    puts "Error: $layout/6_final.def is missing"
    exit 1
}
file mkdir $work

foreach lef [list sg13g2_tech.lef sg13g2_stdcell.lef $::env(MACRO_NAME).lef] {
    read_lef $platform/lef/$lef
}
read_def $layout/6_final.def

# Extracted as for the hand-off views, so that both reports time the layout
# on the parasitics that sign-off reads
restore_via_resistance $platform/lef/sg13g2_tech.lef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/${top}_nominal.spef
corner_spefs $work/${top}_nominal.spef $work/$top
file delete $work/${top}_nominal.spef
puts "Parasitics written to $work"

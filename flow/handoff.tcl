# ==============================================================================
# handoff.tcl                  Abstract and timing view of one corner
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results  $::env(RESULTS_DIR)
set out      $::env(HANDOFF_DIR)
set corner   $::env(CORNER)
set macro    $::env(MACRO_NAME)
set top      $::env(HANDOFF_TOP)

# One corner a session, because a view written with several corners loaded
# takes the slow clock-to-output at the fast corner too
set libs [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C.lib ${macro}_slow_1p08V_125C.lib] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C.lib ${macro}_fast_1p32V_m55C.lib]]
foreach file [dict get $libs $corner] {
    read_liberty $platform/lib/$file
}
read_db $results/6_final.odb
read_spef $out/${top}_$corner.spef

# Clocks of the grade and the functional case, without the driving cells,
# which the view would otherwise count into every arc
source constraints/grade_$::env(GRADE).tcl
source constraints/clocks_func.tcl
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

write_timing_model $out/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
}

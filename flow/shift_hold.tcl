# ==============================================================================
# shift_hold.tcl               Hold repair with the shift mode beside
# ==============================================================================

# The flow's constraints keep the crossings between clk, ring_clk and tck
# free of hold checks, as they are in function. In shift mode the three
# clocks run on one waveform, so paths from the early tck and ring_clk
# trees into clk registers and ports need hold there. This session times
# both modes at once and repairs hold in all four scenes.
source [file join [file dirname [info script]] timing_report.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results  $::env(RESULTS_DIR)
set stage    $::env(STAGE)
set macro    $::env(MACRO_NAME)
set slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/${macro}_slow_1p08V_125C.lib]
set fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/${macro}_fast_1p32V_m55C.lib]

foreach file [concat $slow $fast] {
    read_liberty $file
}
read_db $results/$stage.odb

# ------------------------------------------------------------------------------
# Modes and scenes
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc -mode flow $results/$stage.sdc
read_sdc -mode shift $::env(TFM_SHIFT_SDC)
define_scene slow       -mode flow  -liberty $slow
define_scene fast       -mode flow  -liberty $fast
define_scene shift_slow -mode shift -liberty $slow
define_scene shift_fast -mode shift -liberty $fast
foreach mode {flow shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode flow
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

proc hold_line {} {
    set line {}
    foreach scene {slow fast shift_slow shift_fast} {
        lassign [slack_summary $scene min] worst total count
        lappend line [format "%s %.3f (%d)" $scene $worst $count]
    }
    join $line ", "
}

puts "Hold before: [hold_line]"
repair_timing -hold -hold_margin $::env(TFM_SHIFT_HOLD_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Hold after: [hold_line]"

write_db $results/$stage.odb

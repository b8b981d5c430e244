# ==============================================================================
# report_place.tcl             Placed DEF and slow-corner timing
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORT_DIR)
set macro    $::env(MACRO_NAME)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
read_db $results/3_place.odb
read_sdc $results/3_place.sdc
source $platform/setRC.tcl

write_def $reports/placed.def

# ------------------------------------------------------------------------------
# Slow corner, placement parasitics
# ------------------------------------------------------------------------------

estimate_parasitics -placement

report_worst_slack -max -digits 3 > $reports/worst_slack.rpt
report_worst_slack -min -digits 3 >> $reports/worst_slack.rpt
report_tns -max -digits 3 > $reports/tns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {capacitance slew fanout} -digits 3 > $reports/worst_paths.rpt

# Worst setup slack and failing endpoints of each clock
set summary [open $reports/clocks.rpt w]
foreach clock {clk ring_clk tck} {
    set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set failing [llength [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 -slack_max 0]]
    puts $summary [format "%-10s wns %8s ns  failing endpoints %d" $clock $slack $failing]
}
close $summary

report_design_area
puts "Slow-corner setup: [sta::format_time [sta::worst_slack_cmd max] 3] ns worst, TNS [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"

# ==============================================================================
# eco1_final.tcl               Database and timing of ECO 1
# ==============================================================================

# The spliced DEF becomes the fill stage of the eco1 variant. It is timed
# as the timing ECO of release 1.0 times its result, on sign-off's RC
# corners and the LEF's via resistance, and each changed path is reported.
source [file join [file dirname [info script]] timing_report.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set source   $::env(SOURCE_DIR)
set results  $::env(RESULTS_DIR)
set macro    RM_IHPSG13_1P_512x64_c2_bm_bist
set slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/${macro}_slow_1p08V_125C.lib]
set fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/${macro}_fast_1p32V_m55C.lib]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$macro.lef
foreach file [concat $slow $fast] {
    read_liberty $file
}
read_def $results/6_0_eco1_spliced.def
write_db $results/6_1_fill.odb

# ------------------------------------------------------------------------------
# Modes, scenes and parasitics
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc -mode flow $source/6_final.sdc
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

source [file join [file dirname [info script]] parasitics.tcl]
restore_via_resistance $platform/lef/sg13g2_tech.lef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_0_eco1.spef
set files [corner_spefs $results/6_0_eco1.spef $results/6_0_eco1]
foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene [dict get $files [lindex [split $scene _] end]]
}

# ------------------------------------------------------------------------------
# Changed paths
# ------------------------------------------------------------------------------

# Endpoints of every changed cone: valid_1 of each lane, the two low reply
# bits of the ring node and the two IDCODE bits
set endpoints {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend endpoints "g_lane\\\[$lane\\\].u_lane.valid_1\$_DFF_PN0_/D"
}
lappend endpoints {u_ring.ring_out_data\[0\]$_SDFF_PP0_/D} {u_ring.ring_out_data\[1\]$_SDFF_PP0_/D} \
    {u_tap_data.dr\[28\]$_DFF_PN0_/D} {u_tap_data.dr\[29\]$_DFF_PN0_/D}

set report [open $::env(REPORTS_DIR)/6_0_eco1_paths.rpt w]
puts $report [format "%-48s %9s %9s %9s %9s" "Endpoint" "setup/s" "setup/f" "hold/s" "hold/f"]
foreach name $endpoints {
    set pin [get_pins $name]
    set line [format "%-48s" [get_full_name $pin]]
    foreach {delay scene} {max slow max fast min slow min fast} {
        set path [find_timing_paths -to $pin -path_delay $delay -scenes $scene]
        set line "$line [format %9.3f [get_property $path slack]]"
    }
    puts $report $line
}
close $report

foreach scene {slow fast shift_slow shift_fast} {
    foreach {delay check} {max setup min hold} {
        lassign [slack_summary $scene $delay] worst tns count
        puts [format "ECO: %s %s worst %.3f ns, %d failing" $scene $check $worst $count]
    }
}

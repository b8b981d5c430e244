# ==============================================================================
# timing_report.tcl            Slack by corner for the stage reports
# ==============================================================================

# Worst slack, total negative slack and failing endpoints of one corner
proc slack_summary {scene delay} {
    set worst ""
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set total 0.0
    set failing [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max 0.0]
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    list $worst $total [llength $failing]
}

# Slack table, worst paths and limit violations into one report
proc report_timing_summary {file title} {
    set out [open $file w]
    puts $out $title
    puts $out ""
    puts $out [format "%-8s %-6s %10s %12s %9s" Corner Check "WNS (ns)" "TNS (ns)" Failing]
    set summary {}
    foreach scene {slow fast} {
        foreach {delay check} {max setup min hold} {
            lassign [slack_summary $scene $delay] worst total count
            puts $out [format "%-8s %-6s %10.3f %12.3f %9d" $scene $check $worst $total $count]
            lappend summary [format "%s %s %.3f/%.3f" $scene $check $worst $total]
        }
    }
    close $out
    foreach scene {slow fast} {
        foreach delay {max min} {
            with_output_to_variable text [list report_checks -scenes $scene -path_delay $delay \
                -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3]
            set out [open $file a]
            puts $out "\n$scene, [expr {$delay eq "max" ? "setup" : "hold"}]\n$text"
            close $out
        }
    }
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set out [open $file a]
    puts $out "\nLimits\n$text"
    close $out
    puts "Timing: [join $summary {, }]"
}

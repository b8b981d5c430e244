# ==============================================================================
# recover_buffers.tcl          Repair buffers that no bar or path needs
# ==============================================================================

# Design repair puts buffers on nets over the fanout, slew and capacitance
# limits of the placement that it saw, and setup repair on paths that
# missed at that time. Placement, the tree and later repair change both,
# so some of them are no longer needed (r70 took out 1,841 of 3,228 here,
# flow record r55). Each is taken
# out in a trial, one at a time in name order, and stays out only where
# its driver then keeps a fanout of 8 at most, no pin breaks a slew or
# capacitance limit that held before, and every path through the driver
# keeps the setup margin and the hold margin (or what it had, if less).
# Buffers of ports, clocks, ties, hold and the scan and reset trees are
# not candidates, nor any cell under dont_touch.

proc recovery_violators {} {
    set file [file join $::env(REPORTS_DIR) recover_buffers_limits.rpt]
    report_check_types -max_slew -max_capacitance -violators > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    return [llength [regexp -all -inline -line {VIOLATED} $text]]
}

proc recovery_slack {pin delay} {
    set paths [find_timing_paths -through $pin -path_delay $delay]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc recover_repair_buffers {setup_margin hold_margin} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(fanout|load_slew|max_cap|wire|rebuffer|split)\d+$} $name] && ![$inst isDoNotTouch]} {
            lappend names $name
        }
    }
    set names [lsort -dictionary $names]
    set base [recovery_violators]
    set removed [dict create]
    set kept 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        set driver ""
        if {$input ne "" && $input ne "NULL" && ![$input isDoNotTouch]} {
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        if {$driver eq ""} {
            incr kept
            continue
        }
        set hold_before [recovery_slack [get_pins $driver] min]
        begin_trial
        if {[catch {remove_buffers [list $name]}]} {
            end_trial -undo
            incr kept
            continue
        }
        estimate_parasitics -placement
        set pin [get_pins $driver]
        set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
        set setup [recovery_slack $pin max]
        set hold [recovery_slack $pin min]
        set hold_floor [expr {$hold_before eq "" ? $hold_margin : min($hold_margin, $hold_before)}]
        if {$loads <= 8 && ($setup eq "" || $setup >= $setup_margin) && ($hold eq "" || $hold >= $hold_floor)
                && [recovery_violators] <= $base} {
            end_trial -keep
            dict incr removed [regsub {\d+$} $name {}]
        } else {
            end_trial -undo
            incr kept
        }
    }
    estimate_parasitics -placement
    set total 0
    dict for {cause count} $removed {
        incr total $count
        puts "Recovery: $count $cause buffers removed"
    }
    puts "Recovery: $total of [llength $names] repair buffers removed, $kept kept"
}

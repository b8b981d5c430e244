# ==============================================================================
# path_groups.tcl              Worst paths of named groups in one session
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro    $::env(MACRO_NAME)
set corner   $::env(GROUP_CORNER)
set cells    [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set macros   [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/${macro}_$macros.lib
read_db $::env(GROUP_DB)
read_spef $::env(GROUP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
set_propagated_clock [all_clocks]

# Start and end points of a group: a cell pattern, or @ and a port
# pattern; an empty side leaves that side free
proc points {pattern} {
    if {$pattern eq ""} {
        return ""
    }
    if {[string match @* $pattern]} {
        return [get_ports -quiet [string range $pattern 1 end]]
    }
    return [get_cells -quiet -hierarchical $pattern]
}

# Each group as NAME|FROM|TO, one a line of the groups file
set file [open $::env(GROUP_LIST)]
set groups [split [string trim [read $file]] "\n"]
close $file

foreach line $groups {
    lassign [split $line |] name from to
    set arguments {}
    set starts [points $from]
    set ends   [points $to]
    if {$from ne "" && ![llength $starts]} {
        puts "PG NONE $name from"
        continue
    }
    if {$to ne "" && ![llength $ends]} {
        puts "PG NONE $name to"
        continue
    }
    if {$from ne ""} { lappend arguments -from $starts }
    if {$to ne ""}   { lappend arguments -to $ends }
    foreach delay {max min} {
        set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $paths]} {
            puts "PG EMPTY $name $delay"
            continue
        }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        puts [format "PG PATH %s %s %d %.4f %s %s" $name $delay [llength $paths] [get_property $worst slack] \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
}
puts "PG DONE"

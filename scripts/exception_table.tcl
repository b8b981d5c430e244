# ==============================================================================
# exception_table.tcl          Endpoints covered by each exception of a mode
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro    $::env(MACRO_NAME)
set mode     $::env(EXCEPTION_MODE)
set sdc      [file normalize $::env(EXCEPTION_SDC)]
set out      $::env(EXCEPTION_OUT)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
read_db $::env(EXCEPTION_DB)
read_spef $::env(EXCEPTION_SPEF)
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Constraints with the exceptions held back
# ------------------------------------------------------------------------------

# Each exception is kept with the file and line that gave it and applied
# only after it has been counted, so that it hides no path of a later one.
# Case analysis is applied as read, since it sets up the mode.
set held {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set calls {}
namespace eval real {}

proc site {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source"} {
            return [list [file normalize [dict get $frame file]] [dict get $frame line]]
        }
    }
    return {}
}

proc held {command args} {
    set where [site]
    if {![llength $where] || [string match /opt/* [lindex $where 0]]} {
        return [real::$command {*}$args]
    }
    lappend ::calls [list $command {*}$where $args]
    if {$command eq "set_case_analysis"} {
        real::$command {*}$args
    }
}

foreach command [concat $held set_case_analysis] {
    rename ::$command real::$command
    interp alias {} ::$command {} held $command
}
source $sdc
foreach command [concat $held set_case_analysis] {
    interp alias {} ::$command {}
    rename real::$command ::$command
}

# ------------------------------------------------------------------------------
# Path search
# ------------------------------------------------------------------------------

set report [open $out/$mode.tsv w]
set listing [open $out/${mode}_endpoints.tsv w]
puts $report [join [list mode $mode $sdc] \t]

proc clock_name {clock} {
    expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}
}

# Endpoints of the paths that a filter selects on either side, as sign-off
# counts them, with the clocks and the start of the worst path to each
proc endpoints {filter args} {
    set found {}
    foreach end [find_timing_paths -path_delay min_max {*}$filter {*}$args \
                     -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        set launch [clock_name [get_property $end startpoint_clock]]
        set capture [clock_name [get_property $end endpoint_clock]]
        set start [get_full_name [get_property $end startpoint]]
        dict set found [list $pin [$end min_max]] [list $launch $capture $start]
    }
    return $found
}

proc emit {index found {tag path}} {
    set pins {}
    set pairs {}
    dict for {key path} $found {
        lassign $key pin side
        lassign $path launch capture start
        dict set pins $pin 1
        dict incr pairs [list $side $launch $capture]
        puts $::listing [join [list $index $tag $side $launch $capture $pin $start] \t]
    }
    puts $::report [join [list covers $index $tag [dict size $pins]] \t]
    dict for {pair count} $pairs {
        puts $::report [join [list pair $index $tag {*}$pair $count] \t]
    }
}

# ------------------------------------------------------------------------------
# Path exceptions
# ------------------------------------------------------------------------------

# The delay limits cut no path and give the unclocked reset pins their
# paths, so they are all in place before any exception is counted
foreach call $calls {
    lassign $call command file line arguments
    if {$command in {set_max_delay set_min_delay}} {
        $command {*}$arguments
    }
}

set index 0
foreach call $calls {
    lassign $call command file line arguments
    incr index
    puts $report [join [list exception $index $command $file $line] \t]
    if {$command eq "set_case_analysis"} {
        continue
    }
    set filter {}
    set groups {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend filter $word [lindex $arguments [incr at]]
        } elseif {$word eq "-group"} {
            lappend groups [get_clocks [lindex $arguments [incr at]]]
        } elseif {$word in {-name -comment}} {
            incr at
        }
    }

    # Clock groups are counted between every two of their groups, and a
    # single group against every other clock
    if {$command eq "set_clock_groups"} {
        if {[llength $groups] == 1} {
            lappend groups [lmap clock [all_clocks] {
                if {$clock in [lindex $groups 0]} continue
                set clock
            }]
        }
        set found {}
        foreach one $groups {
            foreach other $groups {
                if {$one ne $other} {
                    set found [dict merge $found [endpoints [list -from $one -to $other]]]
                }
            }
        }
    } else {
        set found [endpoints $filter]
    }
    emit $index $found
}

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

# A constant removes the paths through the pins it fixes and through the
# arcs it disables, such as the other input of a mux. Those pins are found
# as the arcs that the constant disables, and the paths through them are
# searched with the constant lifted, unconstrained ones included. A scan
# flop lists one of its conditional clock-to-output arcs as disabled while
# the other still launches, so only combinational and wire arcs count.
# The paths that start at the held port are counted apart from those that
# the constant blocks for other starts, with the port's arcs disabled.
set check_roles {setup hold recovery removal width period skew nochange {latch setup} {latch hold}
                 {gating setup} {gating hold}}

proc constant_arcs {} {
    set arcs {}
    foreach edge [sta::disabled_edges] {
        if {[$edge is_disabled_constant]} {
            set from [$edge from_pin]
            set to [$edge to_pin]
            dict set arcs [list [get_full_name $from] [get_full_name $to] [$edge role]] [list $from $to]
        }
    }
    return $arcs
}

set fixed [constant_arcs]
set index 0
foreach call $calls {
    lassign $call command file line arguments
    incr index
    if {$command ne "set_case_analysis"} {
        continue
    }
    lassign $arguments value objects
    puts $report [join [list held $index {*}[lmap port [get_ports $objects] {get_full_name $port}]] \t]
    unset_case_analysis $objects
    set free [constant_arcs]
    set through {}
    set checks {}
    dict for {arc pins} $fixed {
        if {[dict exists $free $arc]} continue
        set role [lindex $arc 2]
        lassign $pins from to
        if {$role in $check_roles} {
            dict set checks [lindex $arc 1] $to
        } elseif {$role in {combinational wire}} {
            dict set through [lindex $arc 0] $from
        }
    }
    set filters {}
    if {[dict size $through]} {
        lappend filters [list -through [dict values $through]]
    }
    if {[dict size $checks]} {
        lappend filters [list -to [dict values $checks]]
    }

    # The held port's own paths apart from those of every other start
    foreach tag {own blocked} {
        if {$tag eq "blocked"} {
            set_disable_timing $objects
        }
        set found {}
        foreach filter $filters {
            if {$tag eq "own"} {
                lappend filter -from $objects
            }
            set found [dict merge $found [endpoints $filter -unconstrained]]
        }
        emit $index $found $tag
    }
    unset_disable_timing $objects
    set_case_analysis $value $objects
}

# ------------------------------------------------------------------------------
# The mode as written
# ------------------------------------------------------------------------------

foreach call $calls {
    lassign $call command file line arguments
    if {$command in {set_false_path set_multicycle_path set_clock_groups}} {
        $command {*}$arguments
    }
}
set timed {}
foreach end [find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1] {
    dict set timed [get_full_name [get_property $end endpoint]] 1
}
set file [open $out/${mode}_timed.txt w]
puts $file [join [lsort [dict keys $timed]] \n]
close $file

# Endpoints that each input times, for the covers of a held port's own paths
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set sources [get_full_name $source] 1
    }
}
set file [open $out/${mode}_ports.tsv w]
foreach port [all_inputs] {
    if {[dict exists $sources [get_full_name $port]]} continue
    foreach end [find_timing_paths -path_delay min_max -from $port -group_path_count 100000000 -endpoint_path_count 1] {
        puts $file [join [list [get_full_name $port] [get_full_name [get_property $end endpoint]]] \t]
    }
}
close $file
puts $report [join [list timed [dict size $timed]] \t]
puts $report done
close $report
close $listing
puts "Exceptions: $mode, [llength $calls] counted, [dict size $timed] endpoints timed"

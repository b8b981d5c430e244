# ==============================================================================
# hold_buffers.tcl             Hold cell chains and their paths in one session
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro    $::env(MACRO_NAME)
set corner   $::env(HOLD_CORNER)
set cells    [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set macros   [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/${macro}_$macros.lib
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

proc is_hold {cell} {
    regexp {^hold\d+$} [get_full_name $cell]
}

proc output_of {cell} {
    get_pins -of_objects $cell -filter "direction == output"
}

proc input_of {cell} {
    set pins [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pins] != 1} {
        error "hold cell [get_full_name $cell] has [llength $pins] inputs"
    }
    return $pins
}

# Driver of a net: a cell's output pin or an input port
proc driver_of {net} {
    set pins [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $pins]} {
        return [list pin [lindex $pins 0]]
    }
    set ports [get_ports -of_objects $net -filter "direction == input"]
    if {[llength $ports]} {
        return [list port [lindex $ports 0]]
    }
    return {}
}

set holds [lmap cell [get_cells hold*] { if {![is_hold $cell]} continue; set cell }]
if {![llength $holds]} {
    error "the layout has no hold cells"
}

set heads {}
foreach cell $holds {
    lassign [driver_of [get_nets -of_objects [input_of $cell]]] type driver
    if {$type eq "port" || ($type eq "pin" && ![is_hold [get_cells -of_objects $driver]])} {
        lappend heads [list [get_full_name $cell] $cell $type $driver]
    } elseif {$type eq ""} {
        error "hold cell [get_full_name $cell] has an undriven input"
    }
}
set heads [lsort -index 0 $heads]

# ------------------------------------------------------------------------------
# Worst hold path through each end of a chain
# ------------------------------------------------------------------------------

proc clock_name {clock} {
    expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}
}

# Clock arrival of the launching register or macro: the early arrival of the
# clock pin that the flow names (CLK on cells, A_CLK on the macros)
proc launch_latency {cell} {
    set pins [get_pins -of_objects $cell -filter "direction == input"]
    set clocks [lmap pin $pins { if {![get_property $pin is_clock]} continue; set pin }]
    if {![llength $clocks]} {
        return -
    }
    foreach pin $clocks {
        if {[get_property $pin name] in {CLK A_CLK}} {
            set clocks [list $pin]
            break
        }
    }
    set pin [lindex $clocks 0]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    format %.4f $early
}

proc object_of {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        return [list port $port]
    }
    list pin [get_pins $name]
}

proc report_path {chain end through head_input} {
    set paths [find_timing_paths -path_delay min -through $through -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        puts "HB PATH $chain $end none"
        return
    }

    # Chain delay on this path, from the head's input to the chain's end
    set head_arrival ""
    set end_arrival ""
    set through_name [get_full_name $through]
    foreach point [get_property $worst points] {
        set name [get_full_name [get_property $point pin]]
        if {$name eq $head_input} {
            set head_arrival [get_property $point arrival]
        } elseif {$name eq $through_name} {
            set end_arrival [get_property $point arrival]
        }
    }
    if {$head_arrival eq "" || $end_arrival eq ""} {
        error "the worst path through $through_name does not pass $head_input"
    }

    set start [get_full_name [get_property $worst startpoint]]
    lassign [object_of $start] start_type start_object
    if {$start_type eq "port"} {
        set start_master port
        set launch -
    } else {
        set start_cell [get_cells -of_objects $start_object]
        set start_master [get_property $start_cell ref_name]
        set launch [launch_latency $start_cell]
    }
    set endpoint [get_full_name [get_property $worst endpoint]]
    lassign [object_of $endpoint] end_type end_object
    set end_master [expr {$end_type eq "port" ? "port" : [get_property [get_cells -of_objects $end_object] ref_name]}]
    puts [format "HB PATH %d %d %.4f %.4f %s %s %s %s %s %s %s %.4f" $chain $end [get_property $worst slack] \
        [expr {$end_arrival - $head_arrival}] $start $start_master [clock_name [get_property $worst startpoint_clock]] \
        $launch $endpoint $end_master [clock_name [get_property $worst endpoint_clock]] \
        [expr {[$worst target_clk_delay] * 1e9}]]
}

set chain 0
foreach head $heads {
    lassign $head name cell type driver
    set head_input [get_full_name [input_of $cell]]
    set driver_master [expr {$type eq "port" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]

    # Breadth first through the hold cells, keeping the route to each end
    set front [list [list $cell [list $name]]]
    set ends {}
    set count 0
    while {[llength $front]} {
        set front [lassign $front item]
        lassign $item current route
        incr count
        set net [get_nets -of_objects [output_of $current]]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set load [get_cells -of_objects $pin]
            if {[is_hold $load]} {
                lappend front [list $load [concat $route [list [get_full_name $load]]]]
            } else {
                lappend ends [list pin $pin [get_property $load ref_name] $route]
            }
        }
        foreach port [get_ports -of_objects $net -filter "direction == output"] {
            lappend ends [list port $port port $route]
        }
    }
    if {![llength $ends]} {
        error "hold chain at $name drives no load"
    }

    puts "HB CHAIN $chain $name $count [get_full_name $driver] $driver_master"
    set index 0
    foreach item $ends {
        lassign $item end_type load master route
        puts "HB END $chain $index [get_full_name $load] $master [join $route ,]"
        report_path $chain $index $load $head_input
        incr index
    }
    incr chain
}
puts "HB DONE"

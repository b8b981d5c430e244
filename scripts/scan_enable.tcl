# ==============================================================================
# scan_enable.tcl              Tree and timing of scan_en in one session
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro    $::env(MACRO_NAME)
set corner   $::env(SCAN_CORNER)
set mode     $::env(SCAN_MODE)
set cells    [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set macros   [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# Only the corner's own libraries, as sign-off times it
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/${macro}_$macros.lib
read_db $::env(SCAN_DB)
read_spef $::env(SCAN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]

set port [get_ports scan_en]
if {![llength $port]} {
    error "the layout has no port scan_en"
}

# ------------------------------------------------------------------------------
# Worst paths from the port in the mode as constrained
# ------------------------------------------------------------------------------

proc clock_name {clock} {
    expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}
}

set held [sta::pin_sim_logic_value [sta::find_pin scan_en]]
puts "SE CASE [expr {$held in {0 1} ? $held : "-"}]"
foreach {delay check} {max setup min hold} {
    set worst ""
    set failing 0
    foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack < 0} {
            incr failing
        }
        if {$worst eq "" || $slack < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        puts "SE SLACK $check none"
    } else {
        puts [format "SE SLACK %s %.4f %d %s %s %s" $check [get_property $worst slack] $failing \
            [clock_name [get_property $worst startpoint_clock]] [clock_name [get_property $worst endpoint_clock]] \
            [get_full_name [get_property $worst endpoint]]]
    }
}

# A mode that holds scan_en constant times nothing from it. Its tree is
# then timed with the case released, on the mode's clocks and port budget.
if {$held in {0 1}} {
    unset_case_analysis $port
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

proc arrivals {pin} {
    lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        get_property $pin $property
    }
}

proc slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

puts "SE PORT [join [arrivals $port] { }] [format %.4f [slew $port]]"

# Buffers, inverters and delay cells are the tree; every other input pin
# on it is a load. Antenna diodes are counted apart.
set front [list [list [get_nets -of_objects $port] 0]]
while {[llength $front]} {
    set front [lassign $front item]
    lassign $item net level
    set pins [get_pins -of_objects $net -filter "direction == input"]
    puts "SE NET $level [llength $pins] [get_full_name $net]"
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set library_cell [get_lib_cells -of_objects $cell]
        if {[string match sg13g2_antenna* $master]} {
            puts "SE ANTENNA $level [get_full_name $pin]"
        } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            puts [format "SE BUFFER %d %s %s %.4f %.4f" [expr {$level + 1}] [get_full_name $cell] $master \
                [slew $pin] [slew $output]]
            lappend front [list [get_nets -of_objects $output] [expr {$level + 1}]]
        } else {
            puts [format "SE LOAD %d %s %s %s %.4f" $level [get_full_name $pin] $master [join [arrivals $pin] { }] \
                [slew $pin]]
        }
    }
}
puts "SE DONE"

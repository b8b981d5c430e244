# ==============================================================================
# clock_skew.tcl               Clock arrivals at one corner
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro    $::env(MACRO_NAME)
set corner   $::env(SKEW_CORNER)
set cells    [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set macros   [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# The constraints name the slow library for their drivers, so it is read
# at either corner, and the corner's own library after it takes the cells
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$corner ne "slow"} {
    read_liberty $platform/lib/$cells.lib
}
read_liberty $platform/lib/${macro}_$macros.lib
read_db $::env(SKEW_DB)
read_sdc $::env(SKEW_SDC)
if {$::env(SKEW_SPEF) ne ""} {
    read_spef $::env(SKEW_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
if {[info exists ::env(SKEW_EDIT)] && $::env(SKEW_EDIT) ne ""} {
    source $::env(SKEW_EDIT)
}

# Arrivals with the constraints' derates, as the flow measures its lead
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# A register behind an inverted clock (the falling-edge tdo register) sees
# its rising edge half a period late, so each pin takes the earlier of its
# two late arrivals, which is the delay of the tree to it
proc arrival {pin} {
    expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# One line a sink: clock, kind, arrival in ns, pin
foreach clock {clk ring_clk tck} {
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
        set cell [get_cells -of_objects $pin]
        set kind [expr {[get_property $cell ref_name] eq $macro ? "macro" : "register"}]
        puts [format "ARRIVAL %s %s %.4f %s" $clock $kind [arrival $pin] [get_full_name $pin]]
    }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro" *] -filter "name == A_BIST_CLK"] {
    puts [format "ARRIVAL clk macro %.4f %s" [arrival $pin] [get_full_name $pin]]
}

# Cells of each clock's tree, walked from its port through buffers, delay
# cells, inverters and clock gates: the tree builder's buffers by their
# names, the flow's own chain and branch cells, and the gates. Every other
# cell on a tree net is a sink and ends the walk. Each sink belongs to the
# nearest gate above it, or to the root, and a gate is a sink of the group
# above it, so the leaves that the tree needs at the least are those of
# eight sinks of one group each.
set block [ord::get_db_block]
foreach clock {clk ring_clk tck} {
    set counts [dict create builder 0 own 0 gate 0]
    set groups [dict create root 0]
    set seen [dict create]
    set queue [list [list [[$block findBTerm $clock] getNet] root]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net group
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $seen $name]} continue
            set below $group
            if {[regexp {^sg13g2_(s?lgcp)_} $master]} {
                set kind gate
                dict incr groups $group
                set below $name
                dict set groups $name 0
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set kind [expr {[string match clkbuf_* $name] ? "builder" : "own"}]
            } else {
                dict incr groups $group
                continue
            }
            dict set seen $name 1
            dict incr counts $kind
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] $below]
                }
            }
        }
    }
    set leaves 0
    dict for {group sinks} $groups {
        incr leaves [expr {($sinks + 7) / 8}]
    }
    puts [format "TREE %s builder %d own %d gate %d leaves %d" $clock \
              [dict get $counts builder] [dict get $counts own] [dict get $counts gate] $leaves]
}

# Registers that launch into each pair's macros, which the lead counts from
source [file join [file dirname [info script]] .. flow clock_report.tcl]
dict for {pair halves} [macro_pairs] {
    foreach inst [launch_registers [list [dict get $halves even] [dict get $halves odd]]] {
        puts [format "LAUNCH %d %s" $pair [plain_name $inst]]
    }
    foreach half {even odd} {
        set name [plain_name [dict get $halves $half]]
        puts [format "MACRO %d %s" $pair $name]

        # Worst input setup and hold, and worst read, of the macro
        set inst [get_cells [[dict get $halves $half] getName]]
        set inputs [get_pins -of_objects $inst -filter "direction == input"]
        set outputs [get_pins -of_objects $inst -filter "direction == output"]
        set slacks {}
        foreach {label delay pins way} [list input_setup max $inputs -to input_hold min $inputs -to read_setup max $outputs -through] {
            # One path a path group comes back, in no order of slack, so the
            # worst is the least of them
            set worst ""
            foreach path [find_timing_paths $way $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            lappend slacks $label [expr {$worst ne "" ? [format %.4f $worst] : "none"}]
        }
        puts "MACRO_SLACK $name $slacks"
    }
}
puts "ARRIVALS DONE"

# ==============================================================================
# handoff_timing.tcl           Endpoint slacks of the hand-off netlist
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set handoff  $::env(HANDOFF_DIR)
set corners  $::env(CORNERS)
set macro    $::env(MACRO_NAME)
set top      $::env(HANDOFF_TOP)

set libs [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C.lib ${macro}_slow_1p08V_125C.lib] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C.lib ${macro}_fast_1p32V_m55C.lib]]
define_corners {*}$corners
foreach corner $corners {
    foreach file [dict get $libs $corner] {
        read_liberty -corner $corner $platform/lib/$file
    }
}
read_verilog $handoff/$top.v
link_design $top
foreach corner $corners {
    read_spef -corner $corner $handoff/${top}_$corner.spef
}

# The project's constraints find the built clock trees through this flag.
# A hand-off SDC reads nothing but its own lines.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ------------------------------------------------------------------------------
# Slack of every endpoint
# ------------------------------------------------------------------------------

# One line for the worst path of each endpoint and path group, in seconds to
# the last digit, so that two constraint files can be compared exactly
set out [open $::env(SLACKS) w]
puts $out [join {corner delay check clock endpoint slack} \t]
set count 0
foreach corner $corners {
    foreach delay {max min} {
        foreach path [find_timing_paths -scenes $corner -path_delay $delay \
                          -group_path_count 10000000 -endpoint_path_count 1] {
            set clock [get_property $path endpoint_clock]
            if {$clock eq ""} {
                set clock -
            } elseif {[string match _*_p_Clock $clock]} {
                set clock [get_name $clock]
            }
            puts $out [join [list $corner $delay [$path check_role] $clock \
                [get_full_name [get_property $path endpoint]] [format %.17g [$path slack]]] \t]
            incr count
        }
    }
}
close $out
puts "Slacks: $count endpoints at [join $corners { and }], [file tail $::env(SDC)]"

# ==============================================================================
# eco.tcl                      Timing ECO on the routed database
# ==============================================================================

# A round on the routed and extracted block: every sign-off mode that the
# flow does not time as such (shift) joins the flow's own, the misses of
# setup and hold are repaired, and only the nets that the edits touched are
# routed again. The result is the fill stage of the eco variant.
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] names.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set source   $::env(SOURCE_DIR)
set results  $::env(RESULTS_DIR)
set macro    $::env(MACRO_NAME)
set slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/${macro}_slow_1p08V_125C.lib]
set fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/${macro}_fast_1p32V_m55C.lib]

read_lef $platform/lef/sg13g2_tech.lef
foreach file [concat $slow $fast] {
    read_liberty $file
}
read_db $source/6_final.odb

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
set_dont_use $::env(DONT_USE_CELLS)

# With several modes loaded, the scenes read the extracted parasitics right
# only from a SPEF file; timed straight after extraction, hold read 0.3 ns
# worse than sign-off. Sign-off times the slow corner with maximum and the
# fast corner with minimum RC, and the LEF's via resistance. On r20 the
# flow's nominal parasitics read a wire-bound path 0.67 ns better than it,
# so each scene now reads its own corner's SPEF.
source [file join [file dirname [info script]] parasitics.tcl]
restore_via_resistance $platform/lef/sg13g2_tech.lef
define_process_corner -ext_model_index 0 X
proc extract {stem} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $stem.spef
    set files [corner_spefs $stem.spef $stem]
    foreach scene {slow fast shift_slow shift_fast} {
        read_spef -corner $scene [dict get $files [lindex [split $scene _] end]]
    }
}
extract $results/6_0_eco_before

proc misses {} {
    set total 0
    set line {}
    foreach scene {slow fast shift_slow shift_fast} {
        foreach {delay check} {max setup min hold} {
            lassign [slack_summary $scene $delay] worst tns count
            incr total $count
            lappend line [format "%s %s %.3f (%d)" $scene $check $worst $count]
        }
    }
    puts "ECO: [join $line {, }]"
    return $total
}

# ------------------------------------------------------------------------------
# Macro clock branches
# ------------------------------------------------------------------------------

# The tree set each branch's lead on placement estimates, and routing moves a
# branch by up to 0.15 ns. A branch whose leads over its launching
# registers stand more than 0.1 ns off on the extracted design gets the leaf
# size that comes nearest whose macro clock pins keep a slew of 0.15 ns or
# less at the slow corner. The excess of a branch is the smaller of its
# leads' margins at the two corners, and a short lead counts four times
set block [ord::get_db_block]
set ::lead      $::env(TFM_MACRO_LEAD)
set ::lead_fast $::env(TFM_MACRO_LEAD_FAST)
set ::groups    [pair_registers]

proc branch_excess {pair} {
    set pin [get_pins "[core_prefix]g_pair\\\[$pair\\\].u_pair.u_even.u_macro/A_CLK"]
    set registers [dict get $::groups $pair launch]
    set slow [expr {[registers_mean $registers slow] - [rise_arrival $pin slow]}]
    set fast [expr {[registers_mean $registers fast] - [rise_arrival $pin fast]}]
    expr {min($slow - $::lead, $fast - $::lead_fast)}
}

proc branch_miss {pair} {
    set excess [branch_excess $pair]
    expr {$excess >= 0 ? $excess : -4.0 * $excess}
}

proc branch_slew {pair} {
    set worst 0.0
    foreach half {even odd} {
        foreach name {A_CLK A_BIST_CLK} {
            set pin [get_pins "[core_prefix]g_pair\\\[$pair\\\].u_pair.u_$half.u_macro/$name"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

set trims {}
for {set pair 0} {$pair < 8} {incr pair} {
    set before [branch_excess $pair]
    if {abs($before) <= 0.1} continue
    set buffer [[[$block findNet clk_macro_$pair] getFirstOutput] getInst]
    set original [[$buffer getMaster] getName]
    $buffer setDoNotTouch 0
    set best [list $original [branch_miss $pair]]
    foreach size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        set miss [branch_miss $pair]
        if {[branch_slew $pair] <= 0.15 && $miss < [lindex $best 1]} {
            set best [list $size $miss]
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]

    # A branch that no leaf size brings within 0.1 ns gets a buffer or a
    # delay cell ahead of the leaf, each size of both tried. At a lead of
    # 1.0 ns a buffer was not enough: pair 2 stayed 0.22 ns early (r44)
    if {[lindex $best 1] > 0.1 && [branch_excess $pair] > 0} {
        set input [$buffer findITerm A]
        set tree_net [$input getNet]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "clk_macro_delay_$pair"]
        lassign [$buffer getLocation] x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set delay_net [odb::dbNet_create $block "clk_macro_delay_net_$pair"]
        $delay_net setSigType CLOCK
        set held [$tree_net isDoNotTouch]
        $tree_net setDoNotTouch 0
        $input disconnect
        [$delay findITerm A] connect $tree_net
        [$delay findITerm X] connect $delay_net
        $input connect $delay_net
        $tree_net setDoNotTouch $held
        set best [list [lindex $best 0] sg13g2_buf_1 [branch_miss $pair]]
        foreach delay_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
            $delay swapMaster [[ord::get_db] findMaster $delay_size]
            foreach size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
                $buffer swapMaster [[ord::get_db] findMaster $size]
                set miss [branch_miss $pair]
                if {[branch_slew $pair] <= 0.15 && $miss < [lindex $best 2]} {
                    set best [list $size $delay_size $miss]
                }
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        $delay swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        $delay setDoNotTouch 1
        lappend trims $delay
        puts [format "ECO: pair %d macro clock branch takes a %s ahead of the leaf" $pair [lindex $best 1]]
    }
    $buffer setDoNotTouch 1
    puts [format "ECO: pair %d macro clock lead excess %.3f ns, leaf %s to %s, %.3f ns" $pair $before \
        $original [lindex $best 0] [branch_excess $pair]]
    if {[lindex $best 0] ne $original} {
        lappend trims $buffer
    }
}

# ------------------------------------------------------------------------------
# Hold endpoints left short
# ------------------------------------------------------------------------------

# Hold repair can leave a few endpoints short, and routing can move a few
# more: in r44 the first link of scan chain 0, from scan_in[0] at the south
# edge to a ring register at the north, stood at -0.030 ns in the shift mode
# on the routed design, while repair had put 589 cells elsewhere. Each such
# load pin gets a cell of its own ahead of it, a delay cell where its setup
# slack in every scene leaves 0.6 ns, else a small buffer where it leaves
# 0.2 ns. The same link is timed against the scan input's budget in func,
# where a delay cell broke setup by 0.145 ns (r45). Returns the count
proc hold_delays {margin} {
    set block [ord::get_db_block]
    set short_pins {}
    foreach path [find_timing_paths -scenes {fast shift_fast slow shift_slow} -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        lappend short_pins [get_full_name [get_property $path endpoint]]
    }
    set count 0
    foreach name [lsort -unique $short_pins] {
        # An output port ends a path too. Its delay cell goes ahead of the
        # port's output buffer, since the port net itself is the chip's:
        # beside the clk root the pixel registers are clocked up to 0.44 ns
        # ahead of the mean that their budget counts from (first layout of
        # the square part)
        set pin [get_pins -quiet $name]
        set ends $pin
        if {![llength $pin]} {
            set ends [get_ports $name]
            set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == output"] 0]
            set cell_name [expr {[llength $driver] ? [get_full_name [get_cells -of_objects $driver]] : ""}]
            set inst [expr {$cell_name ne "" ? [$block findInst $cell_name] : "NULL"}]
            if {$inst eq "NULL" || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                puts "ECO: hold at port $name left short, no output buffer drives it"
                continue
            }
            set pin [get_pins "$cell_name/A"]
            set name [get_full_name $pin]
        }
        set setup [find_timing_paths -to $ends -scenes {slow shift_slow} -path_delay max]
        set room [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] : "none"}]
        if {$room eq "none" || $room < 0.2} {
            puts "ECO: hold at $name left short, setup slack $room"
            continue
        }
        set cell [expr {$room >= 0.6 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
        puts "ECO: hold at $name takes a $cell, setup slack $room"
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_delay -net_name eco_hold_delay_net
        incr count
    }
    return $count
}

# ------------------------------------------------------------------------------
# Hold cells no longer needed
# ------------------------------------------------------------------------------

# Hold repair after the tree works on placement estimates, and on r57 290 of
# its 751 cells left slack above the repair margin without them on the
# extracted design, most of them between the ring's registers and the
# adopted configuration. A hold cell goes where the worst early path
# through it, in every scene, keeps 0.02 ns over the ECO's hold margin
# without its delay. One cell goes at a time, so a chain loses only what
# its own end can spare
proc recover_hold_cells {margin} {
    set removed 0
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name] || [$inst isDoNotTouch]} continue
        set cell [get_cells -quiet $name]
        if {![llength $cell]} continue
        set input [get_pins $name/A]
        set output [get_pins $name/X]
        set worst ""
        foreach path [find_timing_paths -through $output -scenes {fast shift_fast slow shift_slow} -path_delay min \
                          -group_path_count 4 -endpoint_path_count 1] {
            set input_arrival ""
            set output_arrival ""
            foreach point [get_property $path points] {
                set pin [get_full_name [get_property $point pin]]
                if {$pin eq "$name/A"} {
                    set input_arrival [get_property $point arrival]
                } elseif {$pin eq "$name/X"} {
                    set output_arrival [get_property $point arrival]
                }
            }
            if {$input_arrival eq "" || $output_arrival eq ""} {
                set worst -1e9
                break
            }
            set spare [expr {[get_property $path slack] - ($output_arrival - $input_arrival)}]
            if {$worst eq "" || $spare < $worst} {
                set worst $spare
            }
        }
        if {$worst eq "" || $worst < $margin} {
            incr kept
            continue
        }
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets [$net getName]
            }
        }
        remove_buffers $name
        foreach net_name $nets {
            set net [[ord::get_db_block] findNet $net_name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        incr removed
    }
    puts "ECO: $removed hold cells removed, $kept kept"
    return $removed
}

# ------------------------------------------------------------------------------
# Repair and incremental routing
# ------------------------------------------------------------------------------

# Setup is repaired up to a margin, which covers the difference between the
# flow's extractor and sign-off's on one path and leaves room for a change
# with the spare cells
set setup_margin $::env(TFM_ECO_SETUP_MARGIN)
set short [llength [find_timing_paths -scenes {slow shift_slow} -path_delay max -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $setup_margin]]
puts [format "ECO: %d endpoints under the setup margin of %.2f ns" $short $setup_margin]

# Slew and capacitance are repaired on the extracted wires too, with a
# margin: a two-pin net in a pair channel stretched in routing to a slew of
# 2.61 ns against the slow library's 2.507 ns (r28)
misses
remove_fillers
global_route -start_incremental
recover_hold_cells [expr {$::env(TFM_ECO_HOLD_MARGIN) + 0.02}]

# A register far from its leaf keeps a long leaf wire: in r36 one sat
# 230 um from its leaf buffer, and the router took the net 1.6 mm round on
# Metal5, so its clock pin reached 195 ps of slew against sign-off's 150 ps.
# Such a sink moves to the nearest leaf of the same tree that has room and
# whose driver's arrival is within 0.05 ns of its own leaf's, and both nets
# are routed again. Without that bound one read register of pair 5 of r38
# went to a leaf 0.67 ns early. The tree's leaves now span 100 um at most,
# so few registers are this far.
set moved_nets {}
set leaves {}
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> tree]} {
        dict lappend leaves $tree $net
    }
}
proc leaf_arrival {net} {
    set pin [get_pins "[[[$net getFirstOutput] getInst] getName]/X"]
    foreach clock {clk ring_clk tck} {
        if {![catch {rise_arrival $pin slow $clock} arrival]} {
            return $arrival
        }
    }
    error "no clock arrival at [get_full_name $pin]"
}
proc pin_distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    expr {(abs([$box_a xCenter] - [$box_b xCenter]) + abs([$box_a yCenter] - [$box_b yCenter]))
          / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
dict for {tree nets} $leaves {
    foreach net $nets {
        set driver [$net getFirstOutput]
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal] || ![regexp {^sg13g2_s?df} [[[$sink getInst] getMaster] getName]]} continue
            if {[pin_distance $driver $sink] <= 120} continue
            set best {}
            set latency [leaf_arrival $net]
            foreach other $nets {
                if {$other eq $net || [llength [$other getITerms]] > 8
                    || ![string match clkbuf_leaf_* [[[$other getFirstOutput] getInst] getName]]
                    || abs([leaf_arrival $other] - $latency) > 0.05} continue
                set distance [pin_distance [$other getFirstOutput] $sink]
                if {$best eq {} || $distance < [lindex $best 1]} {
                    set best [list $other $distance]
                }
            }
            if {$best eq {} || [lindex $best 1] > [pin_distance $driver $sink] / 2} continue
            set name [[$sink getInst] getName]
            puts [format "ECO: clock pin of %s from %s, %.0f um away, to %s, %.0f um away" $name [$net getName] \
                [pin_distance $driver $sink] [[lindex $best 0] getName] [lindex $best 1]]
            $sink disconnect
            $sink connect [lindex $best 0]
            lappend moved_nets $net [lindex $best 0]
        }
    }
}

# A leaf whose every pin moved away goes, with its buffer, and the net that
# fed the buffer is routed again
set routed_nets {}
foreach net [lsort -unique $moved_nets] {
    if {[llength [$net getITerms]] > 1} {
        lappend routed_nets $net
        continue
    }
    set buffer [[$net getFirstOutput] getInst]
    lappend routed_nets [[$buffer findITerm A] getNet]
    puts "ECO: [$buffer getName] drives nothing once its pins moved, and is removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}
foreach net [lsort -unique $routed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Every input port must meet a buffer, as sign-off's electrical check asks.
# Repair on the tree took r73's s_valid buffer away and left the port on a
# NAND gate alone. Such a port gets a buffer of its own again, which repair
# may not remove, and its net is routed again
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    set buffered 0
    foreach load $loads {
        incr buffered [regexp {^sg13g2_(buf|inv|dlygate)} [[[$load getInst] getMaster] getName]]
    }
    if {$buffered} continue
    if {[llength [get_clocks -quiet [$bterm getName]]]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
                    -buffer_name port_buffer -net_name port_buffer_net]
    set_dont_touch $buffer
    puts "ECO: input [$bterm getName] meets [llength $loads] pins without a buffer, and takes [get_full_name $buffer]"
}

repair_design -slew_margin 10 -cap_margin 10
# Hold waits for the extracted wires: the nets that lost a hold cell have
# none until then, and on them repair put back 440 cells where 30 ends
# were short (r62)
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -verbose

detailed_placement
foreach buffer $trims {
    foreach term [$buffer getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"
            && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
extract $results/6_0_eco_after
misses

# Delay cells where the extracted design keeps less than the ECO's hold
# margin, then routing and extraction again, up to five rounds. The route
# after a round can leave a new short end: the square part's third round
# left shift-mode hold at 0.021 ns
for {set round 1} {$round <= 5} {incr round} {
    remove_fillers
    global_route -start_incremental
    set count [hold_delays $::env(TFM_ECO_HOLD_MARGIN)]
    puts "ECO: hold round $round, $count load pins take a delay cell"
    if {!$count} {
        global_route -end_incremental
        filler_placement $::env(FILL_CELLS)
        break
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $results/eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    extract $results/6_0_eco_after
    misses
}

write_db $results/6_1_fill.odb

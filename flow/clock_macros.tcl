# ==============================================================================
# clock_macros.tcl             Macro clock branches and timing repair
# ==============================================================================

source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] pairs.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set leaf_master [$db findMaster sg13g2_buf_4]

# Port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(TFM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Ungated tree of clk
# ------------------------------------------------------------------------------

# Nets reached from the clk port through buffers and inverters, with their
# drivers and the count of inversions. Nets behind a clock gate are no place
# for a macro clock
proc buffer_tree {root} {
    set tree [dict create $root [list port 0]]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set inversions [lindex [dict get $tree $net] 1]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} continue
            set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
            set next [$output getNet]
            if {$next ne "NULL" && ![dict exists $tree $next]} {
                dict set tree $next [list $inst [expr {$inversions + ($kind eq "inv")}]]
                lappend queue $next
            }
        }
    }
    return $tree
}

proc load_count {net} {
    expr {[llength [$net getITerms]] - 1}
}

# ------------------------------------------------------------------------------
# Root delay chains
# ------------------------------------------------------------------------------

set ::delay_master [$db findMaster sg13g2_buf_2]

proc root_chain {clock count} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match "${clock}_root_delay_*" [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$block getNets] {
        if {[string match "${clock}_root_delay_*" [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
    set port_net [[$block findBTerm $clock] getNet]
    set root_net [$block findNet "${clock}_root"]
    if {$root_net eq "NULL"} {
        set root_net [odb::dbNet_create $block "${clock}_root"]
        $root_net setSigType CLOCK
        foreach pin [$port_net getITerms] {
            $pin disconnect
            $pin connect $root_net
        }
    }
    lassign [[[lindex [$root_net getITerms] 0] getInst] getLocation] x y
    set input_net $port_net
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $::delay_master "${clock}_root_delay_$index"]
        $buffer setLocation [expr {$x + $index * 2400}] $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input_net
        if {$index == $count - 1} {
            set output_net $root_net
        } else {
            set output_net [odb::dbNet_create $block "${clock}_root_delay_net_$index"]
            $output_net setSigType CLOCK
        }
        [$buffer findITerm X] connect $output_net
        set input_net $output_net
    }
    if {$count == 0} {
        foreach pin [$root_net getITerms] {
            $pin disconnect
            $pin connect $port_net
        }
        odb::dbNet_destroy $root_net
    }
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Branches, one per pair
# ------------------------------------------------------------------------------

# The lead of a pair is taken over the registers that launch into its
# macros, which sets the inputs' hold, at both corners. The slow lead covers
# the macro's hold of 1.05 ns, 0.05 ns of uncertainty and 0.1 ns of repair
# margin, and the fast lead its 0.41 ns with the same
set ::lead      $::env(TFM_MACRO_LEAD)
set ::lead_fast $::env(TFM_MACRO_LEAD_FAST)
set ::groups    [pair_registers]

# The leaf buffer sits amid the four clock pins of a pair, and the delay of
# its tap, branch wire and leaf is first taken as 0.4 ns and then as measured
set leaf_delay {}
set branches {}
dict for {pair halves} [macro_pairs] {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach half {even odd} {
        set inst [dict get $halves $half]
        foreach name {A_CLK A_BIST_CLK} {
            set pin [$inst findITerm $name]
            set box [$pin getBBox]
            lappend pins $pin
            incr sum_x [$box xCenter]
            incr sum_y [$box yCenter]
        }
    }
    set x [expr {$sum_x / 4}]
    set y [expr {$sum_y / 4}]
    set buffer [odb::dbInst_create $block $leaf_master "clk_macro_buffer_$pair"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clk_macro_$pair"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        $pin connect $net
    }

    # A tap buffer beside the tree net's driver drives the branch wire, so
    # that a branch hung far away loads its tree net with one pin only. The
    # leaf of pair 0 of r48 hung 1.7 mm from its tree net without one
    set tap [odb::dbInst_create $block $leaf_master "clk_macro_tap_$pair"]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block "clk_macro_tap_net_$pair"]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    [$buffer findITerm A] connect $tap_net
    dict set branches $pair [list $buffer $x $y $tap]
    dict set leaf_delay $pair 0.4
}

proc macro_arrival {pair scene} {
    set inst [dict get [macro_pairs] $pair even]
    rise_arrival [get_pins "[$inst getName]/A_CLK"] $scene
}

proc launch_mean {pair scene} {
    registers_mean [dict get $::groups $pair launch] $scene
}

# A branch wire longer than 500 um takes repeaters, evenly along its way
# from the tap, first across and then up. Left to the port's own drive,
# the far pairs' branches ran 2.2 mm of wire and came 0.34 ns short of the
# fast lead even from the port (r55)
set ::repeaters {}
proc place_repeaters {branch} {
    lassign $branch buffer x y tap
    set block [ord::get_db_block]
    set pair [string range [$buffer getName] [string length clk_macro_buffer_] end]
    if {[dict exists $::repeaters $pair]} {
        foreach item [dict get $::repeaters $pair] {
            lassign $item inst net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    dict set ::repeaters $pair {}
    set previous [[$tap findITerm X] getNet]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    lassign [$tap getLocation] tap_x tap_y
    set across [expr {abs($x - $tap_x)}]
    set way [expr {$across + abs($y - $tap_y)}]
    set count [expr {int($way / (500.0 * [$block getDbUnitsPerMicron]))}]
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$way * $index / ($count + 1.0)}]
        if {$distance <= $across} {
            set px [expr {int($tap_x + ($x > $tap_x ? 1 : -1) * $distance)}]
            set py $tap_y
        } else {
            set px $x
            set py [expr {int($tap_y + ($y > $tap_y ? 1 : -1) * ($distance - $across))}]
        }
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "clk_macro_repeater_${pair}_$index"]
        $repeater setLocation $px $py
        $repeater setPlacementStatus PLACED
        set net [odb::dbNet_create $block "clk_macro_repeater_net_${pair}_$index"]
        $net setSigType CLOCK
        [$repeater findITerm A] connect $previous
        [$repeater findITerm X] connect $net
        dict lappend ::repeaters $pair [list $repeater $net]
        set previous $net
    }
    $input connect $previous
}

proc hang {branch net size} {
    lassign $branch buffer x y tap
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    if {$net eq "NULL"} return
    $input connect $net
    set driver [lindex [dict get $::tree $net] 0]
    if {$driver ne "port"} {
        lassign [$driver getLocation] dx dy
    } else {
        set box [[[ord::get_db_block] findBTerm clk] getBBox]
        set dx [$box xCenter]
        set dy [$box yCenter]
    }
    $tap setLocation $dx $dy
    place_repeaters $branch
    $buffer swapMaster [[ord::get_db] findMaster $size]
}

# The registers' tree starts after a chain at the clk root, long enough
# that every branch hung at the port itself comes 0.1 ns ahead of both
# leads. Without one, the far pairs could not reach 0.9 ns over the
# register mean even from the port (r54), and the fast lead of the tree
# grows slower than the slow one
proc lead_shortfall {branches lead lead_fast} {
    set ::tree [buffer_tree [[[ord::get_db_block] findBTerm clk] getNet]]
    set port_net [[[ord::get_db_block] findBTerm clk] getNet]
    dict for {pair branch} $branches {
        hang $branch $port_net sg13g2_buf_8
    }
    estimate_parasitics -placement
    set worst -1e9
    set ::fast_ratio {}
    dict for {pair branch} $branches {
        set slow_lead [expr {[launch_mean $pair slow] - [macro_arrival $pair slow]}]
        set fast_lead [expr {[launch_mean $pair fast] - [macro_arrival $pair fast]}]
        dict set ::fast_ratio $pair [expr {$slow_lead / max($fast_lead, 0.01)}]
        set worst [expr {max($worst, $lead - $slow_lead, $lead_fast - $fast_lead)}]
    }
    dict for {pair branch} $branches {
        hang $branch NULL sg13g2_buf_8
    }
    return $worst
}

set count 0
set history {}
for {set round 0} {$round < 6} {incr round} {
    root_chain clk $count
    set short [lead_shortfall $branches $::lead $::lead_fast]
    lappend history $count $short
    puts [format "Macro clocks: %d buffers at the clk root leave the leads %.3f ns short from the port" $count $short]
    if {$short + 0.1 <= 0} break
    if {$count == 0} {
        set count 1
        continue
    }
    lassign [lrange $history end-3 end] previous_count previous_short
    set step [expr {($previous_short - $short) / ($count - $previous_count)}]
    if {$step <= 0.005} {
        error "a buffer at the clk root does not move the macro leads"
    }
    set count [expr {$count + int(ceil(($short + 0.1) / $step))}]
}
if {$short + 0.1 > 0} {
    error [format "the macro leads stay %.3f ns short after %d buffers at the clk root" $short $count]
}
foreach inst [$block getInsts] {
    if {[string match "clk_root_delay_*" [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Each pair's slow target, with the fast lead converted by the pair's ratio
# of slow to fast lead from the port
set ::targets {}
dict for {pair branch} $branches {
    set need [expr {max($::lead, $::lead_fast * [dict get $::fast_ratio $pair])}]
    dict set ::targets $pair [expr {[launch_mean $pair slow] - $need}]
    puts [format "Macro clocks: pair %d launch mean %.3f ns at the slow corner, lead %.3f ns, target %.3f ns" \
        $pair [launch_mean $pair slow] $need [dict get $::targets $pair]]
}

set ::tree [buffer_tree [[$block findBTerm clk] getNet]]
set tree $::tree
set candidates {}
dict for {net branch} $tree {
    lassign $branch driver inversions
    if {$inversions % 2} continue
    if {$driver eq "port"} {
        set box [[$block findBTerm clk] getBBox]
        set where [list [$box xCenter] [$box yCenter]]
        set pin [get_ports clk]
    } else {
        set where [$driver getLocation]
        set pin [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"]
    }
    lappend candidates [list $net $where [rise_arrival $pin slow]]
}

# A branch that comes late can't be mended later, while one that comes early
# takes a buffer or delay cell ahead of its leaf in the ECO round, so
# lateness counts four times. At a lead of 1.0 ns, nearest-either-way left
# pairs 0 and 5 on nets 0.23 and 0.37 ns too late (r47)
proc miss_cost {arrival goal} {
    expr {$arrival > $goal ? 4.0 * ($arrival - $goal) : $goal - $arrival}
}

# Miss of a hung branch at both corners. Earliness counts only at the slow
# corner, where it takes from the inputs' setup
proc pair_miss {pair} {
    set slow [miss_cost [macro_arrival $pair slow] [dict get $::targets $pair]]
    set fast_late [expr {$::lead_fast - ([launch_mean $pair fast] - [macro_arrival $pair fast])}]
    expr {$slow + ($fast_late > 0 ? 4.0 * $fast_late : 0.0)}
}

# Tree nets for a branch, best first: the arrival plus the leaf nearest the
# goal, with 0.1 ns counted for every 200 um of way, since a long branch
# wire moves most between the estimate and the routed design. A net with
# seven loads can take the leaf as its eighth
proc ranked_nets {candidates x y goal dbu} {
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net where arrival
        if {[load_count $net] >= 8} continue
        set way [expr {(abs([lindex $where 0] - $x) + abs([lindex $where 1] - $y)) / double($dbu)}]
        lappend ranked [list $net [expr {[miss_cost $arrival $goal] + 0.1 * $way / 200.0}]]
    }
    lmap item [lsort -real -index 1 $ranked] {lindex $item 0}
}

# Three rounds settle the leaf delay of each branch on its best net
for {set round 0} {$round < 3} {incr round} {
    dict for {pair branch} $branches {
        lassign $branch buffer x y
        set goal [expr {[dict get $::targets $pair] - [dict get $leaf_delay $pair]}]
        hang $branch [lindex [ranked_nets $candidates $x $y $goal $dbu] 0] sg13g2_buf_4
    }
    estimate_parasitics -placement
    dict for {pair branch} $branches {
        set tap [lindex $branch 3]
        set start [rise_arrival [get_pins "[$tap getName]/A"] slow]
        dict set leaf_delay $pair [expr {[macro_arrival $pair slow] - $start}]
    }
}

# Then the five best nets and three leaf sizes are tried, all branches at
# once, and each branch keeps the try that came nearest
set choices {}
dict for {pair branch} $branches {
    lassign $branch buffer x y
    set goal [expr {[dict get $::targets $pair] - [dict get $leaf_delay $pair]}]
    dict set choices $pair [lrange [ranked_nets $candidates $x $y $goal $dbu] 0 4]
}
set best {}
for {set rank 0} {$rank < 5} {incr rank} {
    foreach size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
        dict for {pair branch} $branches {
            set nets [dict get $choices $pair]
            hang $branch [lindex $nets [expr {min($rank, [llength $nets] - 1)}]] $size
        }
        estimate_parasitics -placement
        dict for {pair branch} $branches {
            set miss [pair_miss $pair]
            if {![dict exists $best $pair] || $miss < [lindex [dict get $best $pair] 0]} {
                set nets [dict get $choices $pair]
                dict set best $pair [list $miss [lindex $nets [expr {min($rank, [llength $nets] - 1)}]] $size]
            }
        }
    }
}
# The leaves are kept from later repairs, which would resize them and move
# the lead
set error_max 0.0
dict for {pair branch} $branches {
    lassign [dict get $best $pair] miss net size
    lassign $branch buffer x y tap
    hang $branch $net $size
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_cells [$tap getName]]
    set_dont_touch [get_nets "clk_macro_$pair"]
    foreach item [dict get $::repeaters $pair] {
        set_dont_touch [get_cells [[lindex $item 0] getName]]
        set_dont_touch [get_nets [[lindex $item 1] getName]]
    }
    set driver [lindex [dict get $tree $net] 0]
    lassign [expr {$driver eq "port" ? [list [[[$block findBTerm clk] getBBox] xCenter] [[[$block findBTerm clk] getBBox] yCenter]] : [$driver getLocation]}] dx dy
    puts [format "Macro clocks: pair %d on %s, %.0f um away, %s, weighted miss %.3f ns" $pair [$net getName] \
        [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}] $size $miss]
    set error_max [expr {max($error_max, $miss)}]
}
estimate_parasitics -placement
puts [format "Macro clocks: weighted miss %.3f ns at most, a late branch counted four times" $error_max]

# ------------------------------------------------------------------------------
# Roots of the test clocks
# ------------------------------------------------------------------------------

# In the scan modes the tester drives clk, ring_clk and tck as one clock.
# The trees of ring_clk and tck are small, so their registers were clocked
# up to 0.9 ns before those of clk, and every path from them into clk took a
# hold chain, the 128 adopted configuration bits among them. A chain of
# buffers at the root of each brings its register mean to that of clk. In
# the functional modes the three clocks are asynchronous and the port
# budgets follow the tree, so the later edge costs nothing there.
# The goal of each clock is the mean of the clk registers that its own
# registers feed in the scan modes, at both corners: the adopted
# configuration for ring_clk, all of clk for tck. A goal at the slow corner
# alone left ring_clk 0.07 ns early at the fast corner, and 126 hold chains
# on the adopted configuration (r32).
proc pin_mean {pins scene} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [rise_arrival $pin $scene]}]
    }
    expr {$sum / [llength $pins]}
}

set clk_pins [register_clock_pins]
set adopted_pins [lmap pin $clk_pins {
    expr {[string match "u_config.adopted_config*" [core_name [get_full_name $pin]]] ? $pin : [continue]}
}]
set goal_pins [dict create ring_clk $adopted_pins tck $clk_pins]
foreach clock {ring_clk tck} {
    set pins [dict get $goal_pins $clock]
    if {[llength $pins] == 0} {
        error "no clk registers to balance $clock against"
    }
    set goal  [dict create slow [pin_mean $pins slow] fast [pin_mean $pins fast]]
    set start [register_means {slow fast} $clock]
    set count 1
    root_chain $clock $count
    set means [register_means {slow fast} $clock]

    # The first buffer also takes the port's wire, so the step of each
    # corner is measured again on the chain of each round, and the chain
    # grows until neither corner is early
    for {set round 0} {$round < 4} {incr round} {
        set more 0
        foreach scene {slow fast} {
            set step [expr {([dict get $means $scene] - [dict get $start $scene]) / $count}]
            if {$step <= 0} {
                error "a buffer at the root of $clock does not delay it at the $scene corner"
            }
            set more [expr {max($more, round(([dict get $goal $scene] - [dict get $means $scene]) / $step))}]
        }
        if {$more == 0} break
        set count [expr {max(0, $count + $more)}]
        root_chain $clock $count
        set means [register_means {slow fast} $clock]
        if {$count == 0} break
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "${clock}_root_delay_*" [$inst getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    puts [format "Test clocks: %s register mean %.3f and %.3f ns, %d buffers at the root give %.3f and %.3f ns against %.3f and %.3f ns" \
        $clock [dict get $start slow] [dict get $start fast] $count [dict get $means slow] [dict get $means fast] \
        [dict get $goal slow] [dict get $goal fast]]
}

# ------------------------------------------------------------------------------
# Timing repair on the built tree
# ------------------------------------------------------------------------------

report_macro_clocks $::env(REPORTS_DIR)/4_macro_clocks_tree.rpt "Macro clock lead after the tree"

repair_timing_helper
if {$::env(TFM_RECOVER_BUFFERS)} {
    source [file join [file dirname $::env(POST_CTS_TCL)] recover_buffers.tcl]
    recover_repair_buffers $::env(TFM_ECO_SETUP_MARGIN) $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_macro_clocks $::env(REPORTS_DIR)/4_macro_clocks.rpt "Macro clock lead after repair"
report_timing_summary $::env(REPORTS_DIR)/4_timing.rpt "Slack after the tree and repair"

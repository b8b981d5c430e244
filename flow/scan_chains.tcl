# ==============================================================================
# scan_chains.tcl              Scan chains stitched in placement order
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set chain_count 16

# Domains in this order change only from ring_clk to clk and from clk to
# tck, crossings that the constraints already bound in every mode
set clocks {ring_clk clk tck}

# Synchronizer stages, which may not end a chain because the scan output
# would then sample a register that resolves an asynchronous input. Beside
# the stages named so, a flop whose D comes straight from a flop of another
# clock is one, such as the adopted configuration behind the ring's held
# set, on which a chain of r35 ended
proc synchronizer_stage {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {(^|\.)u_[a-z]+_reset\.stage[0-9]|_sync\.stage1(\[|\$|$)} $name]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        if {[dict exists $::domain $source]} {
            return [expr {[dict get $::domain $source] ne [dict get $::domain $inst]}]
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# ------------------------------------------------------------------------------
# Scan flops by clock domain
# ------------------------------------------------------------------------------

# A clock gate's output counts as its source clock, as the timer traces it
set domain {}
foreach clock $clocks {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            dict set domain $inst $clock
        }
    }
    foreach cell [all_registers -fall_clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $domain $inst]} {
            error "scan flop [$inst getName] works on the falling edge of $clock"
        }
    }
}
set ::domain $domain
set flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr flops
        if {![dict exists $domain $inst]} {
            error "scan flop [$inst getName] has no clock"
        }
    }
}

# ------------------------------------------------------------------------------
# Placement order
# ------------------------------------------------------------------------------

# Hilbert index on a 1024 grid over each square half of the die, west half
# first. Both halves run from their south-west corner to their south-east
# corner, so the path is continuous and each piece of it compact
proc hilbert_index {x y side} {
    set index 0
    for {set span [expr {$side / 2}]} {$span > 0} {set span [expr {$span / 2}]} {
        set right [expr {($x & $span) > 0}]
        set up    [expr {($y & $span) > 0}]
        incr index [expr {$span * $span * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Within each segment of the curve, 32 grid steps square (about 80 um), the
# flops go one clock gate group at a time, so that few shift links join two
# groups. Neighbours under different gates share only the tree above the
# gates, and every link between them costs hold margin at the fast corner
set side    1024
set segment [expr {32 * 32}]
set square  [expr {double([$die dy])}]
set keys {}
dict for {inst clock} $domain {
    lassign [$inst getLocation] x y
    set half [expr {$x >= [$die xMin] + $square}]
    set gx [expr {min($side - 1, int(($x - [$die xMin] - $half * $square) / $square * $side))}]
    set gy [expr {min($side - 1, int(($y - [$die yMin]) / $square * $side))}]
    set index [expr {$half * $side * $side + [hilbert_index $gx $gy $side]}]
    set group [[[$inst findITerm CLK] getNet] getName]
    lappend keys [list [lsearch $clocks $clock] [expr {$index / $segment}] $group $index $inst]
}
set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [lsort -integer -index 3 $keys]]]] {
    lindex $item 4
}]
set links 0
set changes 0
foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
    incr links
    if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
        incr changes
    }
}
puts "Scan chains: $changes of $links links in the placement order join two clock nets"

# ------------------------------------------------------------------------------
# Chains of equal length
# ------------------------------------------------------------------------------

# Every flop is a rising-edge flop and a lockup latch adds no shift cycle,
# so lengths in flops are lengths in shift cycles
set base  [expr {$flops / $chain_count}]
set extra [expr {$flops % $chain_count}]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    set members [lrange $order $first [expr {$first + $length - 1}]]
    incr first $length

    # A chain of one domain starts at the end of its piece that is nearer its
    # scan input. Chain 0 holds only ring registers along the north edge, and
    # its first link ran 1.6 mm from scan_in[0] at the south edge: at 135 MHz
    # that link met neither the scan input's budget in func with a hold cell
    # nor shift-mode hold without one (r44, r45). The output link is gated by
    # test_mode in func and has the 40 ns test period in the scan modes
    set domains [lsort -unique [lmap inst $members {dict get $domain $inst}]]
    if {[llength $domains] == 1} {
        set port [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        set reach {}
        foreach inst [list [lindex $members 0] [lindex $members end]] {
            lassign [$inst getLocation] x y
            lappend reach [expr {abs($x - [$port xCenter]) + abs($y - [$port yCenter])}]
        }
        if {[lindex $reach 1] < [lindex $reach 0]} {
            set members [lreverse $members]
            puts "Scan chains: chain $chain reversed, so that it starts nearer scan_in\[$chain\]"
        }
    }

    # The nearest flop of the last domain that is no synchronizer stage moves to the end
    set last [lindex $members end]
    if {[synchronizer_stage $last]} {
        set swap -1
        for {set index [expr {$length - 2}]} {$index >= 0} {incr index -1} {
            set candidate [lindex $members $index]
            if {![synchronizer_stage $candidate] && [dict get $domain $candidate] eq [dict get $domain $last]} {
                set swap $index
                break
            }
        }
        if {$swap < 0} {
            error "chain $chain ends on synchronizer stage [$last getName]"
        }
        set members [concat [lreplace $members $swap $swap] [list [lindex $members $swap]]]
    }
    lappend chains $members
}

# Every chain starts on a clk register, whose budget the scan input has in
# the functional modes. A chain that started on the ring's registers took
# clk's whole insertion into the one-period bound of the clk to ring_clk
# crossing there, and missed setup by 2.25 ns once the clk root was
# delayed for the macro lead (r57). The nearest clk register to the scan
# input moves to the front, from the next chain where a chain holds none,
# which takes the chain's first register in its place
proc port_distance {inst port} {
    lassign [$inst getLocation] x y
    expr {abs($x - [$port xCenter]) + abs($y - [$port yCenter])}
}
proc nearest_clk {members port} {
    set best -1
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set inst [lindex $members $index]
        if {[dict get $::domain $inst] ne "clk"} continue
        if {$best < 0 || [port_distance $inst $port] < [port_distance [lindex $members $best] $port]} {
            set best $index
        }
    }
    return $best
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    if {[dict get $domain [lindex $members 0]] eq "clk"} continue
    set port [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set index [nearest_clk $members $port]
    if {$index >= 0} {
        set members [concat [list [lindex $members $index]] [lreplace $members $index $index]]
    } else {
        if {$chain == $chain_count - 1} {
            error "chain $chain holds no clk register to start on"
        }
        set next [lindex $chains [expr {$chain + 1}]]
        set index [nearest_clk $next $port]
        if {$index < 0} {
            error "chains $chain and [expr {$chain + 1}] hold no clk register to start on"
        }
        set borrowed [lindex $next $index]
        set next [concat [list [lindex $members 0]] [lreplace $next $index $index]]
        set members [concat [list $borrowed] [lrange $members 1 end]]
        lset chains [expr {$chain + 1}] $next
    }
    lset chains $chain $members
    puts "Scan chains: chain $chain starts on clk register [plain_name [lindex $members 0]]"
}

# No synchronizer stage may feed the scan path into another clock either,
# since sign-off's crossing check then sees the stage feed more than its
# next stage. Release 2.2's order first put a domain change behind the
# ring's count synchronizer (r65). The stage swaps with the nearest earlier
# register of its own run that is none
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set moves 0
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set here [lindex $members $index]
        if {[dict get $domain $here] eq [dict get $domain [lindex $members [expr {$index + 1}]]]
            || ![synchronizer_stage $here]} continue
        set swap -1
        for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $members $other]
            if {[dict get $domain $candidate] ne [dict get $domain $here]} break
            if {![synchronizer_stage $candidate]} {
                set swap $other
                break
            }
        }
        if {$swap < 0} {
            # The run holds synchronizer stages alone, as the derivative's
            # ring reset stages did. The nearest register of the same clock
            # that is none moves in behind the last stage, and the chain is
            # walked again from its start
            set nearest -1
            for {set other 0} {$other < [llength $members]} {incr other} {
                set candidate [lindex $members $other]
                if {$other == $index || [dict get $domain $candidate] ne [dict get $domain $here]
                    || [synchronizer_stage $candidate]} continue
                if {$nearest < 0 || abs($other - $index) < abs($nearest - $index)} {
                    set nearest $other
                }
            }
            if {$nearest < 0} {
                # None in this chain: the stage trades places with a register
                # of its clock in another chain that is no stage and is
                # followed by its own clock, so neither chain's length changes
                set trade {}
                for {set other 0} {$other < $chain_count && $trade eq ""} {incr other} {
                    if {$other == $chain} continue
                    set list [lindex $chains $other]
                    for {set position 0} {$position < [llength $list] - 1} {incr position} {
                        set candidate [lindex $list $position]
                        if {[dict get $domain $candidate] eq [dict get $domain $here] && ![synchronizer_stage $candidate]
                            && [dict get $domain [lindex $list [expr {$position + 1}]]] eq [dict get $domain $here]} {
                            set trade [list $other $position]
                            break
                        }
                    }
                }
                if {$trade eq ""} {
                    error "chain $chain changes domain after synchronizer stage [plain_name $here]"
                }
                lassign $trade other position
                set list [lindex $chains $other]
                set candidate [lindex $list $position]
                lset list $position $here
                lset chains $other $list
                lset members $index $candidate
                puts "Scan chains: chain $chain trades synchronizer stage [plain_name $here] for [plain_name $candidate] of chain $other"
                continue
            }
            if {[incr moves] > 100} {
                error "chain $chain changes domain after synchronizer stage [plain_name $here]"
            }
            set moved [lindex $members $nearest]
            set members [lreplace $members $nearest $nearest]
            set members [linsert $members [expr {$nearest < $index ? $index : $index + 1}] $moved]
            puts "Scan chains: chain $chain takes [plain_name $moved] behind synchronizer stage [plain_name $here]"
            set index -1
            continue
        }
        lset members $index [lindex $members $swap]
        lset members $swap $here
        puts "Scan chains: chain $chain changes domain after [plain_name [lindex $members $index]], not a synchronizer stage"
    }
    lset chains $chain $members
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set buffer_master  [$db findMaster sg13g2_buf_2]
set gate_master    [$db findMaster sg13g2_and2_1]
set lockup_master  [$db findMaster sg13g2_dllrq_1]
set tie_master     [$db findMaster sg13g2_tiehi]

proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

# Q of a flop, with a net of its own where Q is unused
proc output_net {inst} {
    set pin [$inst findITerm Q]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [new_net "[plain_name $inst]_scan_q"]
    }
    $pin getNet
}

set list [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list "# chain position instance domain"
puts $list "# Position counts shift cycles from scan_in. A lockup line carries the position of the flop that it feeds."
set lockups 0
set chain 0
foreach members $chains {
    set port_in  [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    if {$port_in eq "NULL" || $port_out eq "NULL"} {
        error "scan ports of chain $chain are missing"
    }

    # Input buffer at the port
    set box [$port_in getBBox]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    place_at $buffer [$box xCenter] [expr {[$box yMax] + 2 * $dbu}]
    [$buffer findITerm A] connect [$port_in getNet]
    set feed [new_net "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $feed

    set previous ""
    set position 0
    foreach inst $members {
        set clock [dict get $domain $inst]
        if {$previous ne "" && $clock ne [dict get $domain $previous]} {

            # Lockup latch, open while the launching clock is low
            set name "scan_lockup_${chain}_$position"
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
            lassign [$previous getLocation] lx ly
            place_at $latch $lx $ly
            place_at $tie $lx $ly
            [$latch findITerm D] connect $feed
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set high [new_net "${name}_high"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            set feed [new_net "${name}_q"]
            [$latch findITerm Q] connect $feed
            puts $list [format "%d %d %s %s lockup" $chain $position $name [dict get $domain $previous]]
            incr lockups
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $feed
        puts $list [format "%d %d %s %s" $chain $position [plain_name $inst] $clock]
        set feed [output_net $inst]
        set previous $inst
        incr position
    }

    # Output gate and buffer at the port, in place of the tie that held it
    # low. test_mode keeps the port low in function, as the RTL drives it,
    # so that no reset of the last flop reaches the pin between clock edges.
    # scan_en would serve as well, but its path to the port would then have
    # to meet both test port budgets in the capture mode, which no gate can
    set out_net [$port_out getNet]
    foreach pin [$out_net getITerms] {
        set driver [$pin getInst]
        $pin disconnect
        if {[[$driver getMaster] getName] eq "sg13g2_tielo"} {
            odb::dbInst_destroy $driver
        }
    }
    set box [$port_out getBBox]
    set gate   [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    place_at $gate [$box xCenter] [expr {[$box yMax] + 4 * $dbu}]
    place_at $buffer [$box xCenter] [expr {[$box yMax] + 2 * $dbu}]
    [$gate findITerm A] connect $feed
    [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
    set gated [new_net "scan_out_gated_$chain"]
    [$gate findITerm X] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $out_net
    incr chain
}
close $list

# Supplies of the new buffers, latches and ties
global_connect

puts "Scan chains: $flops flops in $chain_count chains of $base to [expr {$base + ($extra > 0)}], $lockups lockup latches"

# ==============================================================================
# channel_mouths.tcl           Buffers at the mouths of the pair channels
# ==============================================================================

source [file join [file dirname [info script]] pairs.tcl]

# Beside two macro columns a pair channel opens only onto the core column,
# but placement and repair estimate a net as a Steiner tree that runs
# straight over the macros. The write bus bits and the BIST controls reach
# a register at the same x in every channel of a column, so repair built
# their buffer trees up the far side of the column, across three stacks,
# and the 17 um west margin was left with 98 crossing nets on 66 tracks
# (floorplan check of the first placement). Every net that enters a
# channel therefore enters through a buffer of its own at the channel's
# mouth, and repair then buffers the trunks in the core column and the
# branches inside each channel. Design repair first takes out the buffers
# that it finds without need, 1,322 of 2,215 on the square part's first
# layout, whose placement left 15 crossing nets at the busiest opening
if {$::env(TFM_ARRANGEMENT) eq "columns"} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set mouth_master [$db findMaster sg13g2_buf_2]
    set core [$block getCoreArea]

    # Mouth of each channel, 10 um into the core column at mid-channel
    set mouths {}
    dict for {pair halves} [macro_pairs] {
        set even [[dict get $halves even] getBBox]
        set odd  [[dict get $halves odd] getBBox]
        set y [expr {([$odd yMax] + [$even yMin]) / 2}]
        if {[$even xMin] - [$core xMin] < [$core xMax] - [$even xMax]} {
            set x [expr {[$even xMax] + round(10.0 * $dbu)}]
        } else {
            set x [expr {[$even xMin] - round(10.0 * $dbu) - [$mouth_master getWidth]}]
        }
        dict set mouths $pair [list $x $y]
    }

    proc channel_of {inst} {
        if {[regexp {^g_(?:pair|lane)\[(\d+)\]} [core_name [$inst getName]] -> pair]} {
            return $pair
        }
        return ""
    }

    set inserted 0
    set entering 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[regexp {^sg13g2_(tie|lgcp|slgcp)} [[$source getMaster] getName]]} continue
        set home [channel_of $source]

        # Clock nets are left to the tree builder
        set clocked 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK}} {
                set clocked 1
                break
            }
        }
        if {$clocked} continue

        # Sinks by the channel that holds them, other than the driver's own
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pair [channel_of [$iterm getInst]]
            if {$pair ne "" && $pair ne $home} {
                dict lappend sinks $pair $iterm
            }
        }
        if {![dict size $sinks]} continue
        incr entering

        dict for {pair pins} $sinks {
            set name "channel_mouth_${pair}_[incr inserted]"
            set buffer [odb::dbInst_create $block $mouth_master $name]
            lassign [dict get $mouths $pair] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "${name}_net"]
            foreach pin $pins {
                $pin disconnect
                $pin connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
        }
    }
    global_connect
    puts "Channel mouths: $inserted buffers on $entering nets that enter a pair channel"
}

# ==============================================================================
# spares.tcl                   Spare cells for metal-only changes
# ==============================================================================

source [file join [file dirname [info script]] pairs.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Contents of one set
# ------------------------------------------------------------------------------

# Two gates of each common kind, one multiplexer and one buffer a set, and
# a reset flop in every other set. Gate inputs are tied low, so that every
# output rests at a known value
set set_cells {
    nand2 sg13g2_nand2_2 nand2 sg13g2_nand2_2
    nor2  sg13g2_nor2_2  nor2  sg13g2_nor2_2
    inv   sg13g2_inv_2   inv   sg13g2_inv_4
    mux2  sg13g2_mux2_2  buf   sg13g2_buf_4
}
set flop_master [$db findMaster sg13g2_dfrbp_1]
set low_master  [$db findMaster sg13g2_tielo]
set high_master [$db findMaster sg13g2_tiehi]

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

# A metal-only change is most likely to touch the registers that gate a
# pair, close a pixel or hold a revision mark, and a spare set far from them
# needs long branches that the next registers cannot drive. Each group of
# such registers therefore gets a set at its centre, as globally placed.
# The rest lie in two lines of four in the middle band, away from the
# openings between the columns, which carry the channels' north-south
# wiring, or in the core column between two macro columns
set groups {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend groups lane_$lane "^g_lane\\\[$lane\\\]\\.u_lane\\.(valid_\\d|read_en)\\$"
}
lappend groups accumulator {^u_accumulator\.(first|last|closed|valid)_\d+\$|^u_accumulator\.pixel_(first|last|valid)\$}
lappend groups ring_read   {^u_ring\.ring_out_(data\[\d+\]|valid)\$}
lappend groups tap_data    {^u_tap_data\.dr\[\d+\]\$}

set members {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set name [core_name [$inst getName]]
    foreach {group pattern} $groups {
        if {[regexp $pattern $name]} {
            dict lappend members $group $inst
        }
    }
}

set places {}
foreach {group pattern} $groups {
    if {![dict exists $members $group]} {
        error "spare group $group matches no register"
    }
    set sum_x 0
    set sum_y 0
    set insts [dict get $members $group]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $insts]}]
    set y [expr {$sum_y / [llength $insts]}]
    lappend places [list $group $x $y]
    puts [format "Spare set %2d for %-11s at (%.1f, %.1f) um, %d registers" [expr {[llength $places] - 1}] \
        $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $insts]]
}

set pairs [macro_pairs]
if {$::env(TFM_ARRANGEMENT) eq "columns"} {
    # Two lines of four in the core column, at the heights of the channels
    set column_low  [[[dict get $pairs 0 even] getBBox] xMax]
    set column_high [[[dict get $pairs 4 even] getBBox] xMin]
    for {set pair 0} {$pair < 4} {incr pair} {
        set low  [[[dict get $pairs $pair odd] getBBox] yMax]
        set high [[[dict get $pairs $pair even] getBBox] yMin]
        foreach share {0.33 0.67} {
            lappend places [list column [expr {round($column_low + $share * ($column_high - $column_low))}] \
                [expr {($low + $high) / 2}]]
        }
    }
} else {
    set band_low  [[[dict get $pairs 4 even] getBBox] yMax]
    set band_high [[[dict get $pairs 0 odd] getBBox] yMin]
    for {set pair 0} {$pair < 4} {incr pair} {
        set box [[dict get $pairs $pair even] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - round(30 * $dbu)}]
        foreach share {0.33 0.67} {
            lappend places [list middle $x [expr {round($band_low + $share * ($band_high - $band_low))}]]
        }
    }
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Clock net of the core registers, found from the clock port
set clock_net [[$block findBTerm clk] getNet]

proc tie_inputs {inst master_low name x y} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block $master_low $name]
    lappend ::spare_gates $tie
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm L_LO] connect $net
    foreach iterm $inst {
        $iterm connect $net
    }
    return $tie
}

set ::spare_gates {}
set spares 0
set ties   0
set index  0
foreach place $places {
    lassign $place region x y
    set inputs {}
    set members {}
    set slot 0
    foreach {kind name} $set_cells {
        set inst [odb::dbInst_create $block [$db findMaster $name] "spare_${index}_${kind}_$slot"]
        $inst setLocation [expr {$x + $slot * round(6 * $dbu)}] $y
        $inst setPlacementStatus PLACED
        lappend ::spare_gates $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
                lappend inputs $iterm
            }
        }
        incr slot
        incr spares
    }

    # Clocked on the core tree, because sign-off's constraint check wants
    # every register clocked, and so that an ECO that takes the flop needs
    # no new clock wire. The flop is left free of dont_touch, since the
    # tree builder stops on a dont_touch sink
    if {$index % 2 == 0} {
        set flop [odb::dbInst_create $block $flop_master "spare_${index}_flop"]
        $flop setLocation [expr {$x + $slot * round(6 * $dbu)}] [expr {$y + round(3.78 * $dbu)}]
        $flop setPlacementStatus PLACED
        [$flop findITerm CLK] connect $clock_net
        lappend inputs [$flop findITerm D]
        set high [odb::dbInst_create $block $high_master "spare_${index}_tie_high"]
        lappend ::spare_gates $high
        $high setLocation [expr {$x - round(3 * $dbu)}] [expr {$y + round(3.78 * $dbu)}]
        $high setPlacementStatus PLACED
        set high_net [odb::dbNet_create $block "spare_${index}_tie_high_net"]
        [$high findITerm L_HI] connect $high_net
        [$flop findITerm RESET_B] connect $high_net
        incr spares
        incr ties
    }

    # One tie cell for every eight inputs, within the fanout limit
    set group 0
    for {set first 0} {$first < [llength $inputs]} {incr first 8} {
        tie_inputs [lrange $inputs $first [expr {$first + 7}]] $low_master \
            "spare_${index}_tie_low_$group" [expr {$x - round(3 * $dbu)}] [expr {$y - $group * round(3.78 * $dbu)}]
        incr group
        incr ties
    }
    incr index
}

# Kept from repair and removal once connected
foreach inst $::spare_gates {
    $inst setDoNotTouch 1
}

# Supplies of the new cells
global_connect

puts [format "Spare cells: %d in %d sets, with %d tie cells" $spares [llength $places] $ties]

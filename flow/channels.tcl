# ==============================================================================
# channels.tcl                 Pair channels as regions of their pair logic
# ==============================================================================

source [file join [file dirname [info script]] pairs.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo [expr {round($halo_y * $dbu)}]

# Left to itself the placer draws the pair logic into the middle band
# beside the lanes, so that all 128 read bits of a pair cross a macro strip.
# Each pair gets the part of its row's channel under its own column, as a
# region of the pair and its lane. Regions of whole rows let the lanes
# gather at the middle opening, where their sums and the sequencer's words
# crossed the macro strips and overflowed global routing (r39). The column
# parts meet halfway across the openings, and the outer ones reach the core
# edges. The regions go again before repair and legalization, which would
# otherwise keep every buffer out of the channels
set pairs [macro_pairs]

# Placement counts a row into a region only where the row lies wholly inside
# it, so each channel row is cut at the borders into abutting pieces
proc cut_row {row borders} {
    set block [$row getBlock]
    lassign [$row getOrigin] x y
    set site  [$row getSite]
    set width [$row getSpacing]
    set end   [expr {$x + [$row getSiteCount] * $width}]
    set cuts {}
    foreach border $borders {
        set cut [expr {$x + (($border - $x) / $width) * $width}]
        if {$cut > $x && $cut < $end} { lappend cuts $cut }
    }
    if {![llength $cuts]} return
    set name   [$row getName]
    set orient [$row getOrient]
    set dir    [$row getDirection]
    odb::dbRow_destroy $row
    set start $x
    set piece 0
    foreach stop [concat $cuts $end] {
        odb::dbRow_create $block "${name}_$piece" $site $start $y $orient $dir [expr {($stop - $start) / $width}] $width
        set start $stop
        incr piece
    }
}

# Two columns of pair stacks: each pair's channel reaches from the core edge
# to the core column, whose rows are cut there, so that the pair logic and
# its lane stay under their macros and only the lane results cross to the
# sum tree in the core column
proc column_channels {pairs} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]
    lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
    set halo [expr {round($halo_y * $dbu)}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    dict for {pair halves} $pairs {
        set odd  [dict get $halves odd]
        set even [dict get $halves even]
        set low  [[$odd getBBox] yMax]
        set high [[$even getBBox] yMin]
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box yMin] < $high && [$box yMax] > $low} {
                odb::dbBlockage_destroy $blockage
            }
        }
        set west [expr {[[$even getBBox] xMin] - [$core xMin] < [$core xMax] - [[$even getBBox] xMax]}]
        if {$west} {
            set left   [$core xMin]
            set right  [[$even getBBox] xMax]
        } else {
            set left   [[$even getBBox] xMin]
            set right  [$core xMax]
        }
        set border [expr {$west ? $right : $left}]
        set border [expr {[$core xMin] + (($border - [$core xMin]) / $site_width) * $site_width}]
        if {$west} { set right $border } else { set left $border }
        foreach channel_row [$block getRows] {
            set y [lindex [$channel_row getOrigin] 1]
            if {$y >= $low && $y < $high} { cut_row $channel_row [list $border] }
        }

        set bottom [expr {$low + $halo}]
        set top    [expr {$high - $halo}]
        set region [odb::dbRegion_create $block "channel_$pair"]
        odb::dbBox_create $region $left $bottom $right $top
        set group [odb::dbGroup_create $region "channel_$pair"]
        set members 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            if {[regexp {^g_(?:pair|lane)\[(\d+)\]} [core_name [$inst getName]] -> index] && $index == $pair} {
                $group addInst $inst
                incr members
            }
        }
        puts [format "Channel of pair %d: %.2f to %.2f um across, %.2f to %.2f um up, %d cells of the pair and its lane" \
            $pair [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
            [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] $members]
    }
}

if {$::env(TFM_ARRANGEMENT) eq "columns"} {
    column_channels $pairs
} else {
    # The macro placement step leaves soft blockages in the pair channels of
    # the outer columns, which kept the lanes of pairs 0, 3, 4 and 7 and a third
    # of those pairs' cells in the inner columns (r39). Those in the channels go
    foreach {row first} {A 0 B 4} {
        set low  [[[dict get $pairs $first odd] getBBox] yMax]
        set high [[[dict get $pairs $first even] getBBox] yMin]
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box yMin] < $high && [$box yMax] > $low} {
                odb::dbBlockage_destroy $blockage
            }
        }
    }

    # Column borders, halfway across the openings and on the site grid
    set borders {}
    for {set pair 0} {$pair < 3} {incr pair} {
        set west [[[dict get $pairs $pair even] getBBox] xMax]
        set east [[[dict get $pairs [expr {$pair + 1}] even] getBBox] xMin]
        lappend borders [expr {($west + $east) / 2}]
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set borders [lmap border $borders {
        expr {[$core xMin] + (($border - [$core xMin]) / $site_width) * $site_width}
    }]

    foreach {row first last} {A 0 3 B 4 7} {
        set odd  [dict get $pairs $first odd]
        set even [dict get $pairs $first even]
        set low  [[$odd getBBox] yMax]
        set high [[$even getBBox] yMin]
        foreach channel_row [$block getRows] {
            set y [lindex [$channel_row getOrigin] 1]
            if {$y >= $low && $y < $high} { cut_row $channel_row $borders }
        }
    }

    foreach {row first last} {A 0 3 B 4 7} {
        set even [dict get $pairs $first even]
        set odd  [dict get $pairs $first odd]
        set bottom [expr {[[$odd getBBox] yMax] + $halo}]
        set top    [expr {[[$even getBBox] yMin] - $halo}]

        for {set pair $first} {$pair <= $last} {incr pair} {
            set column [expr {$pair - $first}]
            set left  [expr {$column == 0 ? [$core xMin] : [lindex $borders [expr {$column - 1}]]}]
            set right [expr {$column == 3 ? [$core xMax] : [lindex $borders $column]}]
            set region [odb::dbRegion_create $block "channel_$pair"]
            odb::dbBox_create $region $left $bottom $right $top
            set group [odb::dbGroup_create $region "channel_$pair"]

            set members 0
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} continue
                if {[regexp {^g_(?:pair|lane)\[(\d+)\]} [core_name [$inst getName]] -> index] && $index == $pair} {
                    $group addInst $inst
                    incr members
                }
            }
            puts [format "Channel %s, pair %d: %.2f to %.2f um across, %.2f to %.2f um up, %d cells of the pair and its lane" \
                $row $pair [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
                [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] $members]
        }
    }
}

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
# Each row of pairs gets its channel as a region of its pairs and their
# lanes for the global placement. The regions go again before repair and
# legalization, which would otherwise keep every buffer out of the channels
set pairs [macro_pairs]
foreach {row first last} {A 0 3 B 4 7} {
    set even [dict get $pairs $first even]
    set odd  [dict get $pairs $first odd]
    set bottom [expr {[[$odd getBBox] yMax] + $halo}]
    set top    [expr {[[$even getBBox] yMin] - $halo}]
    set region [odb::dbRegion_create $block "channel_$row"]
    odb::dbBox_create $region [$core xMin] $bottom [$core xMax] $top
    set group [odb::dbGroup_create $region "channel_$row"]

    set members 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp {^g_(?:pair|lane)\\?\[(\d+)\\?\]} [$inst getName] -> pair] && $pair >= $first && $pair <= $last} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "Channel %s: %.2f to %.2f um, %d cells of pairs and lanes %d to %d" $row \
        [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] $members $first $last]
}

# ==============================================================================
# ring_region.tcl              Ring node and configuration in the north strip
# ==============================================================================

source [file join [file dirname [info script]] pairs.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo [expr {round($halo_y * $dbu)}]

# The ring writes the staging, held and adopted configuration, whose 128
# bits the middle band reads. Left to itself the placer split the ring node
# and the configuration between the north strip and the middle band, so
# that 49 of the ring's own nets and the configuration's crossed row A at
# the middle opening beside its ring pins: 199 crossing nets on 195 tracks
# by the floorplan check (r49). Held to the north strip for the global
# placement, they leave the adopted bits to cross, spread over the row
set units $::env(TFM_NORTH_UNITS)
if {[llength $units]} {
    set pairs [macro_pairs]
    set bottom [expr {[[[dict get $pairs 0 even] getBBox] yMax] + $halo}]
    set region [odb::dbRegion_create $block "north"]

    # With two macro columns the ring ports stand on the west edge in the
    # north band, so the units keep to the band's west half, from which the
    # adopted bits reach the core column
    if {$::env(TFM_ARRANGEMENT) eq "columns"} {
        set east [expr {([$core xMin] + [$core xMax]) / 2}]
    } else {
        set east [$core xMax]
    }
    odb::dbBox_create $region [$core xMin] $bottom $east [$core yMax]
    set group [odb::dbGroup_create $region "north"]
    set members 0
    foreach inst [$block getInsts] {
        if {[lindex [split [core_name [$inst getName]] .] 0] in $units} {
            $group addInst $inst
            incr members
        }
    }
    puts "North strip: $members cells of $units"
}

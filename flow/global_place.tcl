# ==============================================================================
# global_place.tcl             Regions off, scan chains, buffer trees, spares
# ==============================================================================

set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] reset_trees.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]
source [file join [file dirname [info script]] channel_mouths.tcl]
source [file join [file dirname [info script]] spares.tcl]

# ==============================================================================
# ir_one_tap.tcl               Grid fed by its westmost taps alone
# ==============================================================================

# Four of the five north taps of each rail are taken away, so that the
# whole block draws through one trunk pair
set block [ord::get_db_block]
foreach rail {VDD VSS} {
    set taps {}
    foreach bpin [[$block findBTerm $rail] getBPins] {
        lappend taps [list [[$bpin getBBox] xMin] $bpin]
    }
    foreach tap [lrange [lsort -integer -index 0 $taps] 1 end] {
        odb::dbBPin_destroy [lindex $tap 1]
    }
}

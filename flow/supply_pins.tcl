# ==============================================================================
# supply_pins.tcl              Supply taps on the north edge
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
set tech  [[ord::get_db] getTech]
set layer [$tech findLayer TopMetal1]
set tap_depth [expr {round(10.0 * $dbu)}]

# Each trunk (two straps) ends in one pin at the north edge, so that the
# supply enters there and nowhere else
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer && [$box yMax] == $die_top} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]

    # pdngen pins whole straps, which would feed the grid everywhere
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial

    set taps 0
    set last_end ""
    foreach strap $straps {
        lassign $strap x1 x2
        if {$last_end eq "" || $x1 - $last_end > round(2.5 * $dbu)} {
            set bpin [odb::dbBPin_create $bterm]
            $bpin setPlacementStatus FIRM
            incr taps
        }
        odb::dbBox_create $bpin $layer $x1 [expr {$die_top - $tap_depth}] $x2 $die_top
        set last_end $x2
    }
    puts "Supply taps: $net_name has $taps on the north edge"
    if {$taps != 5} {
        error "$net_name has $taps taps, not 5"
    }
}

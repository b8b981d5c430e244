# ==============================================================================
# pin_registers.tcl            Read registers fixed at the macro pins
# ==============================================================================

source [file join [file dirname [info script]] pairs.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set site   [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]
set core_y [[$block getCoreArea] yMin]
set core_x [[$block getCoreArea] xMin]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo [expr {round($halo_y * $dbu)}]
set levels 4
set drift [expr {round(20.0 * $dbu)}]

# The row with this lower edge that spans x1 to x2
proc row_at {y x1 x2} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x1 && [$box xMax] >= $x2} {
            return $row
        }
    }
    return NULL
}

# ------------------------------------------------------------------------------
# Registers at the A_DOUT pins
# ------------------------------------------------------------------------------

# A_DOUT leaves about 1.2 ns of the period for wire and setup, so each read
# register is fixed in one of the first rows of the pair channel, as close
# across from its pin as the rows allow
set fixed 0
dict for {pair halves} [macro_pairs] {
    foreach half {even odd} {
        set macro [dict get $halves $half]
        set box [$macro getBBox]
        set facing_down [expr {[$macro getOrient] eq "R0"}]

        # Repair reads A_DOUT's capacitance limit of 6.4e-14 in the library's
        # unit of pF and buffered every read net of r54, 1,011 buffers on
        # nets of about 7 fF that sign-off reads against 64 fF. The nets are
        # kept as they are
        set pins {}
        foreach iterm [$macro getITerms] {
            if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                if {[[$sink getMTerm] getName] eq "D" && [$sink isInputSignal]} {
                    lappend pins [list [[$iterm getBBox] xCenter] [$sink getInst]]
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }

        # Rows counted away from the pin edge, outside the halo
        if {$facing_down} {
            set first [expr {$core_y + ([$box yMin] - $halo - $core_y) / $row_h * $row_h - $row_h}]
            set step [expr {-$row_h}]
        } else {
            set first [expr {$core_y + (([$box yMax] + $halo - $core_y + $row_h - 1) / $row_h) * $row_h}]
            set step $row_h
        }
        set free [lrepeat $levels [$box xMin]]

        foreach pin [lsort -integer -index 0 $pins] {
            lassign $pin pin_x register
            set width [[$register getMaster] getWidth]
            set want [expr {$core_x + (($pin_x - $width / 2 - $core_x) / $site_w) * $site_w}]
            for {set level 0} {$level < $levels} {incr level} {
                set x [expr {max($want, [lindex $free $level])}]
                if {$x - $want <= $drift || $level == $levels - 1} break
            }
            set y [expr {$first + $level * $step}]
            set row [row_at $y $x [expr {$x + $width}]]
            if {$row eq "NULL"} {
                error "no row at [expr {double($y) / $dbu}] um for [$register getName]"
            }
            $register setOrient [$row getOrient]
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            lset free $level [expr {$x + $width}]
            incr fixed
        }
    }
}
puts "Read registers: $fixed fixed at the macro pins"

source [file join [file dirname [info script]] channels.tcl]
source [file join [file dirname [info script]] ring_region.tcl]

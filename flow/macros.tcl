# ==============================================================================
# macros.tcl                   Pair stacks of the sixteen SRAM macros
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_w  [expr {double([$core dx]) / $dbu}]
set core_h  [expr {double([$core dy]) / $dbu}]

set row   [lindex [$block getRows] 0]
set site  [$row getSite]
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h  [expr {double([$site getHeight]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# ------------------------------------------------------------------------------
# Macros by pair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] pairs.tcl]
set pairs [macro_pairs]
set first  [dict get $pairs 0 even]
set macro_w [expr {double([[$first getMaster] getWidth]) / $dbu}]
set macro_h [expr {double([[$first getMaster] getHeight]) / $dbu}]

# Even macros in R0 face their pins down, odd ones in MX face them up,
# so both pin edges line the pair channel. The west edge and the pin edge
# of each macro lie on the 7.2 um grid of the global router's cells (15
# Metal2 pitches from the die origin). A cell that a macro corner cuts
# keeps only a sliver of its tracks, and the wires to the first pins of an
# edge overflowed there
set gcell 7.2
proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

# ------------------------------------------------------------------------------
# Two columns of pair stacks
# ------------------------------------------------------------------------------

# A square core is too narrow for four macro columns, so pairs 0 to 3 stack
# from north to south at the west core edge and pairs 4 to 7 at the east
# edge, each pair around its own channel. Between the columns the core
# column holds the shared logic and carries every north-south wire, since
# nothing crosses a macro column on the lower layers. Stacks stand at
# least two halos apart, because the Metal2 obstructions 0.025 um inside
# each back edge would break the Metal2 spacing across abutted stacks.
# Pin edges lie on the router's grid, the channel as near 120 um as that
# allows, and the south band holds the input registers under the stacks
proc place_columns {pairs macro_w macro_h core_x0 core_y0 core_w core_h halo_y} {
    set margin     20.0
    set channel_h  120.0
    set band_south 120.0
    set gcell      7.2
    set gap [expr {2 * $halo_y}]
    set x_west [snap [expr {$core_x0 + $margin}] $gcell]
    set x_east [expr {floor(($core_x0 + $core_w - $margin - $macro_w) / $gcell) * $gcell}]

    # Stacks from the south, pin edges rounded up so that no gap shrinks
    set levels {}
    set bottom [expr {$core_y0 + $band_south}]
    for {set level 3} {$level >= 0} {incr level -1} {
        set odd_pin  [expr {ceil(($bottom + $macro_h) / $gcell - 1e-9) * $gcell}]
        set even_pin [snap [expr {$odd_pin + $channel_h}] $gcell]
        dict set levels $level [list [expr {$odd_pin - $macro_h}] $even_pin]
        set bottom [expr {$even_pin + $macro_h + $gap}]
    }
    set north [expr {$core_y0 + $core_h - ($bottom - $gap)}]
    if {$north < 100.0} {
        error "north band of $north um is too short"
    }
    set column_x0 [expr {$x_west + $macro_w}]
    puts [format "Macro placement: two columns of pair stacks, core column %.2f to %.2f um (%.2f um), north band %.2f um" \
        $column_x0 $x_east [expr {$x_east - $column_x0}] $north]

    dict for {pair halves} $pairs {
        set x [expr {$pair < 4 ? $x_west : $x_east}]
        lassign [dict get $levels [expr {$pair % 4}]] y_odd y_even
        foreach {half y orient} [list even $y_even R0 odd $y_odd MX] {
            set inst [dict get $halves $half]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
            $inst setPlacementStatus FIRM
            puts [format "  pair %d %-4s %-40s (%8.2f, %8.2f) %s" $pair $half [$inst getName] $x $y $orient]
        }
    }
}

if {$::env(TFM_ARRANGEMENT) eq "columns"} {
    place_columns $pairs $macro_w $macro_h $core_x0 $core_y0 $core_w $core_h $halo_y
} else {
    # Four columns with 20 um side margins and three equal channels for the
    # north-south wiring, while those stay at least 30 um wide; below that, two
    # abutted pairs around one central channel. The wiring between the middle
    # band and the pair channels leaves the side margins half empty, so they
    # are kept narrow
    set margin        20.0
    set channel_least 30.0
    set spare [expr {$core_w - 4 * $macro_w}]
    set channel [expr {($spare - 2 * $margin) / 3}]
    if {$channel >= $channel_least} {
        set columns [list $margin [expr {$margin + $macro_w + $channel}] \
                         [expr {$margin + 2 * ($macro_w + $channel)}] [expr {$margin + 3 * ($macro_w + $channel)}]]
        set layout [format "four columns, %.2f um channels" $channel]
    } else {
        set gap $halo_x
        set central [expr {$spare - 2 * $margin - 2 * $gap}]
        if {$central < $channel_least} {
            error "core of $core_w um leaves a central channel of $central um: lower the utilization"
        }
        set columns [list $margin [expr {$margin + $macro_w + $gap}] \
                         [expr {$margin + 2 * $macro_w + $gap + $central}] [expr {$margin + 3 * $macro_w + 2 * $gap + $central}]]
        set layout [format "two abutted pairs, %.2f um central channel" $central]
    }

    # From the north: band, row A (even, channel, odd), middle band, row B, band
    set band_north 90.0
    set band_south 90.0
    set channel_h  120.0
    set row_a_even [expr {$core_h - $band_north - $macro_h}]
    set row_a_odd  [expr {$row_a_even - $channel_h - $macro_h}]
    set row_b_odd  $band_south
    set row_b_even [expr {$row_b_odd + $macro_h + $channel_h}]
    set middle [expr {$row_a_odd - $row_b_even - $macro_h}]
    if {$middle < 2 * $channel_h} {
        error "middle band of $middle um is too short"
    }

    # Pairs 0 to 3 in row A, 4 to 7 in row B
    puts [format "Macro placement: %s, %.2f um margins, middle band %.2f um" $layout $margin $middle]
    dict for {pair halves} $pairs {
        set column [expr {$pair % 4}]
        set x [snap [expr {$core_x0 + [lindex $columns $column]}] $gcell]
        if {$pair < 4} {
            set y_even $row_a_even
            set y_odd  $row_a_odd
        } else {
            set y_even $row_b_even
            set y_odd  $row_b_odd
        }
        set y_even [snap [expr {$core_y0 + $y_even}] $gcell]
        set y_odd  [expr {[snap [expr {$core_y0 + $y_odd + $macro_h}] $gcell] - $macro_h}]
        foreach {half y orient} [list even $y_even R0 odd $y_odd MX] {
            set inst [dict get $halves $half]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
            $inst setPlacementStatus FIRM
            puts [format "  pair %d %-4s %-40s (%8.2f, %8.2f) %s" $pair $half [$inst getName] $x $y $orient]
        }
    }
}

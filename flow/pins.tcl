# ==============================================================================
# pins.tcl                     Port sides and spans
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]
set mid_x [expr {$die_w / 2}]
set mid_y [expr {$die_h / 2}]

# Spans of the edges, in um from the west or south end
proc span {edge centre half} {
    format "%s:%.2f-%.2f" $edge [expr {$centre - $half}] [expr {$centre + $half}]
}

# Edge of each port group, from the level's settings
proc group_edge {group} {
    foreach item $::env(TFM_PIN_EDGES) {
        lassign [split $item :] name edge
        if {$name eq $group} {
            return [dict get {north top south bottom west left east right} $edge]
        }
    }
    error "no edge set for the $group ports"
}

if {$::env(TFM_ARRANGEMENT) eq "columns"} {
    # The sample stream enters under the core column, whose write bus
    # reaches every pair channel, and the pixel stream leaves beside the
    # clock in the middle of its edge, where the accumulator and the clk
    # root lie. The ring ports stand in the north band, by the ring node
    # and the configuration, and the test ports in the south band, so that
    # neither group's wires cross a macro column
    set samples [group_edge samples]
    set pixels  [group_edge pixels]
    set_io_pin_constraint -region [span $samples [expr {$samples in {top bottom} ? $mid_x : $mid_y}] 90] \
        -pin_names [get_ports {s_valid s_ready s_first s_data*}]
    set_io_pin_constraint -pin_names {clk rst_n} -region [span [group_edge clock] $mid_x 4]
    set_io_pin_constraint -region [span $pixels [expr {$pixels in {top bottom} ? $mid_x : $mid_y}] 40] \
        -pin_names [get_ports {p_valid p_first p_data*}]

    # Ring and test ports along a side edge, counted from the south
    set ring [group_edge ring]
    set_io_pin_constraint -group -region [span $ring [expr {$die_h - 47.5}] 27.5] \
        -pin_names [get_ports {ring_clk ring_rst_n ring_in_valid ring_in_data*}]
    set_io_pin_constraint -group -region [span $ring [expr {$die_h - 105}] 25] \
        -pin_names [get_ports {ring_out_valid ring_out_data*}]
    set_io_pin_constraint -region [span [group_edge test] 65 35] \
        -pin_names [get_ports {tck tms tdi trst_n tdo scan_in* scan_out* scan_en test_mode}]
} else {
    # North: clock and reset in the middle, the ring over the outer openings
    # The ring wires cross both macro strips of row A to the ring node in the
    # middle band. Over the openings between the outer and inner macro columns
    # (a quarter of the way in from each end) they leave the central opening to
    # the clock tree and the pair wiring
    set_io_pin_constraint -pin_names {clk rst_n} -region [span top $mid_x 4]
    set_io_pin_constraint -group -region [span top [expr {$die_w / 4}] 20] \
        -pin_names [get_ports {ring_clk ring_rst_n ring_in_valid ring_in_data*}]
    set_io_pin_constraint -group -region [span top [expr {3 * $die_w / 4}] 20] \
        -pin_names [get_ports {ring_out_valid ring_out_data*}]

    # West: sample stream at mid-height
    set_io_pin_constraint -region [span left $mid_y 90] -pin_names [get_ports {s_valid s_ready s_first s_data*}]

    # East: pixel stream at mid-height
    set_io_pin_constraint -region [span right $mid_y 30] -pin_names [get_ports {p_valid p_first p_data*}]

    # South: TAP, scan ends and test controls
    set_io_pin_constraint -region [span bottom $mid_x 120] \
        -pin_names [get_ports {tck tms tdi trst_n tdo scan_in* scan_out* scan_en test_mode}]
}

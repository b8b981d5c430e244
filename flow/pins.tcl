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

# ------------------------------------------------------------------------------
# North: clock and reset in the middle, the ring over the outer openings
# ------------------------------------------------------------------------------

# The ring wires cross both macro strips of row A to the ring node in the
# middle band. Over the openings between the outer and inner macro columns
# (a quarter of the way in from each end) they leave the central opening to
# the clock tree and the pair wiring
set_io_pin_constraint -pin_names {clk rst_n} -region [span top $mid_x 4]
set_io_pin_constraint -group -region [span top [expr {$die_w / 4}] 20] \
    -pin_names [get_ports {ring_clk ring_rst_n ring_in_valid ring_in_data*}]
set_io_pin_constraint -group -region [span top [expr {3 * $die_w / 4}] 20] \
    -pin_names [get_ports {ring_out_valid ring_out_data*}]

# ------------------------------------------------------------------------------
# West: sample stream at mid-height
# ------------------------------------------------------------------------------

set_io_pin_constraint -region [span left $mid_y 90] -pin_names [get_ports {s_valid s_ready s_first s_data*}]

# ------------------------------------------------------------------------------
# East: pixel stream at mid-height
# ------------------------------------------------------------------------------

set_io_pin_constraint -region [span right $mid_y 30] -pin_names [get_ports {p_valid p_first p_data*}]

# ------------------------------------------------------------------------------
# South: TAP, scan ends and test controls
# ------------------------------------------------------------------------------

set_io_pin_constraint -region [span bottom $mid_x 120] \
    -pin_names [get_ports {tck tms tdi trst_n tdo scan_in* scan_out* scan_en test_mode}]

# ==============================================================================
# pdn.tcl                      Power grid of the block
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_h  [expr {double([$core dy]) / $dbu}]
set die_w   [expr {double([$die dx]) / $dbu}]
set row_h   [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# ------------------------------------------------------------------------------
# Global connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 straps centred between two rails, one per rail every twelve rows.
# A strap that comes within 0.2 um of the Metal5 pads of a rail's stacks
# leaves that rail without vias along its whole length
set strap_w     2.4
set strap_pitch [expr {12 * $row_h}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_w -pitch $strap_pitch \
    -spacing [expr {6 * $row_h - $strap_w}] -offset [expr {1.5 * $row_h}] -starts_with POWER

# Openings between the macro columns, which carry the north-south wiring.
# Where a strap lies over an opening, its stacks down to the rails of the
# pair channels take the Metal2 and Metal4 tracks at the opening's mouth
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
}
set columns [lsort -unique -real -index 0 $columns]
set openings {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    lappend openings [list [lindex $left 1] [lindex $right 0]]
}

# Between two macro columns lies the core column, whose rows need the grid
# as any other rows do. Moved out of it, the trunks at its edges would
# stack a VDD and a VSS trunk on one x, so every strap keeps its pitch
if {$::env(TFM_ARRANGEMENT) eq "columns"} {
    set openings {}
}

# A strap of this half width moved clear of every opening, to the nearer side
proc clear_of_openings {centre half openings} {
    foreach opening $openings {
        lassign $opening x1 x2
        if {$centre + $half + 2.0 > $x1 && $centre - $half - 2.0 < $x2} {
            set west [expr {$x1 - $half - 2.0}]
            set east [expr {$x2 + $half + 2.0}]
            set centre [expr {$centre - $west < $east - $centre ? $west : $east}]
        }
    }
    return $centre
}

# Ten trunks, one per north tap, alternating VDD and VSS from the west. Each
# is TFM_TRUNK_STRAPS straps of 19 um, 2 um apart, because TopMetal1 wider
# than 30 um needs slits. All straps of a trunk come from one call, since
# pdngen drops a second call's strap that stands this close to the first.
# Offsets place a strap's centre line
set trunk_strap   19.0
set trunk_gap     2.0
set trunk_count   $::env(TFM_TRUNK_STRAPS)
set trunk_spacing [expr {$die_w / 10}]
set trunk_half    [expr {($trunk_count * $trunk_strap + ($trunk_count - 1) * $trunk_gap) / 2}]

# A trunk over a macro column's side edge takes TopVia1 cuts from the core
# grid and the macro grid side by side, which left 250 cut short, cut
# spacing and minimum cut markers on the first route of the square part. With two macro columns the trunks keep
# their pitch and shift together by the least offset that clears every
# side edge by 5 um
set trunk_offset 0.0
if {$::env(TFM_ARRANGEMENT) eq "columns"} {
    set edges {}
    foreach column $columns {
        lappend edges {*}$column
    }
    proc straddles {offset spacing half edges} {
        for {set index 0} {$index < 10} {incr index} {
            set centre [expr {($index + 0.5) * $spacing + $offset}]
            foreach edge $edges {
                if {abs($centre - $edge) < $half + 5.0} {
                    return 1
                }
            }
        }
        return 0
    }
    for {set step 0} {$step <= $trunk_spacing / 2} {incr step} {
        foreach offset [list $step -$step] {
            if {![straddles $offset $trunk_spacing $trunk_half $edges]} break
        }
        if {![straddles $offset $trunk_spacing $trunk_half $edges]} break
    }
    if {[straddles $offset $trunk_spacing $trunk_half $edges]} {
        error "no offset of the trunks clears the macro columns' side edges"
    }
    set trunk_offset [expr {double($offset)}]
    puts [format "Power grid: trunks shifted by %.1f um, clear of the macro columns' side edges" $trunk_offset]
}

for {set index 0} {$index < 10} {incr index} {
    set centre [clear_of_openings [expr {($index + 0.5) * $trunk_spacing + $trunk_offset}] $trunk_half $openings]
    set first [expr {$centre - $trunk_half + $trunk_strap / 2}]
    set net [expr {$index % 2 ? "VSS" : "VDD"}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $trunk_strap -pitch [expr {$core_x1 - $core_x0}] \
        -spacing $trunk_gap -offset [expr {round(($first - $core_x0) / 0.01) * 0.01}] \
        -nets [lrepeat $trunk_count $net] -number_of_straps $trunk_count -extend_to_boundary
}

# Narrow straps between each pair of trunks, alternating VDD and VSS, so
# that the Metal1 rails reach a stack to TopMetal1 within a short run. The
# count per gap follows the drop budget (flow settings)
set narrow_w      $::env(TFM_GRID_STRAP_WIDTH)
set narrow_count  $::env(TFM_GRID_STRAPS)
set narrow_straps 0
for {set index -1} {$index <= 10} {incr index} {
    for {set step 1} {$step <= $narrow_count} {incr step} {
        set centre [expr {($index + 0.5 + double($step) / ($narrow_count + 1)) * $trunk_spacing + $trunk_offset}]
        set centre [clear_of_openings $centre [expr {$narrow_w / 2}] $openings]
        if {$centre - $narrow_w < $core_x0 || $centre + $narrow_w > $core_x1} continue
        set net [expr {($index + $step) % 2 ? "VSS" : "VDD"}]
        add_pdn_stripe -grid core -layer TopMetal1 -width $narrow_w -pitch [expr {$core_x1 - $core_x0}] \
            -offset [expr {round(($centre - $core_x0) / 0.01) * 0.01}] \
            -nets $net -number_of_straps 1
        incr narrow_straps
    }
}
puts "Power grid: 10 trunks and $narrow_straps TopMetal1 straps of $narrow_w um, clear of [llength $openings] openings"

# Only the trunks meet the north taps, so along the top rows the current
# for the narrow straps spread from the trunks through the Metal1 rails,
# and at 135 MHz the Via1 cuts of the trunk stacks there reached 71% of the
# limit (r38's layout, both workloads at 7.407 ns). Metal5 straps of both
# rails fill every gap between the rails of the top sixteen rows, so that
# the narrow straps draw on the trunks through Metal5 there. Wide buses
# would cover rails and cut their stacks, and more cuts in the trunk stacks
# took the Metal2 and Metal4 tracks under the trunks, which overflowed
# global routing (r40, r43)
set rows [expr {int(round($core_h / $row_h))}]
set top_straps 0
for {set gap [expr {$rows - 16}]} {$gap < $rows - 1} {incr gap} {
    if {$gap % 12 == 1 || $gap % 12 == 7} continue
    set net [expr {($gap - $rows) % 2 ? "VDD" : "VSS"}]
    add_pdn_stripe -grid core -layer Metal5 -width $strap_w -pitch $core_h \
        -offset [expr {($gap + 0.5) * $row_h}] -nets $net -number_of_straps 1
    incr top_straps
}
puts "Power grid: $top_straps Metal5 straps over the top rows"

# The rails meet TopMetal1 directly. Narrow stacks keep the tracks under the
# trunks open for Metal2 and Metal4 signals
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 12
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# Metal5 straps cross the macros' Metal4 stripes. VDD! runs only 38.8 um in
# from the pin edge, so a VDD strap sits 15 um from that edge in either
# orientation, and the pattern repeats every 60 um (6.7% of the area per rail)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} break
}
set macro_h [expr {double([[$inst getMaster] getHeight]) / $dbu}]
set macro_master [[$inst getMaster] getName]
foreach {orient offset first} [list R0 15.0 POWER MX [expr {$macro_h - 15.0 - 4.0 - 150.0}] GROUND] {
    define_pdn_grid -name macro_$orient -macro -cells $macro_master -orient $orient \
        -grid_over_boundary -halo {0 0 0 0} -voltage_domains CORE
    add_pdn_stripe -grid macro_$orient -layer Metal5 -width 4.0 -pitch 60.0 -spacing 26.0 \
        -offset $offset -starts_with $first
    add_pdn_connect -grid macro_$orient -layers {Metal4 Metal5}
    add_pdn_connect -grid macro_$orient -layers {Metal5 TopMetal1}
}

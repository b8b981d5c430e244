# ==============================================================================
# pdn.tcl                      Power grid of the block
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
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

# Metal5 straps, 4 um wide and 16 rows apart
set strap_w     4.0
set strap_pitch [expr {16 * $row_h}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_w -pitch $strap_pitch \
    -spacing [expr {7 * $row_h - $strap_w}] -offset [expr {$row_h - $strap_w / 2}] -starts_with POWER

# The rails and the Metal5 straps both run east-west, which pdngen cannot
# join, so thin Metal4 straps between the macros carry the rails up
add_pdn_stripe -grid core -layer Metal4 -width 1.6 -pitch 100.8 -spacing 48.8 -offset 20.0

# Five TopMetal1 trunks per rail, each two 19 um straps 2 um apart because
# TopMetal1 wider than 30 um needs slits
set trunk_strap 19.0
set trunk_gap   2.0
set trunk_pitch [expr {round($die_w / 5 / 0.01) * 0.01}]
set trunk_first [expr {round(($die_w / 20 - $trunk_strap - $trunk_gap / 2 - $core_x0) / 0.01) * 0.01}]
foreach offset [list $trunk_first [expr {$trunk_first + $trunk_strap + $trunk_gap}]] {
    add_pdn_stripe -grid core -layer TopMetal1 -width $trunk_strap -pitch $trunk_pitch \
        -spacing [expr {$trunk_pitch / 2 - $trunk_strap}] -offset $offset -starts_with POWER -extend_to_boundary
}

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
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

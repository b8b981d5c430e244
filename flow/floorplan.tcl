# ==============================================================================
# floorplan.tcl                Frozen outline and its derivation
# ==============================================================================

source [file join [file dirname [info script]] scan_twins.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The scan swap after the floorplan enlarges every flop outside the TAP
set scan_growth 0.0
set scan_flops  0
foreach {inst twin} [scan_twins] {
    set master [$inst getMaster]
    set scan_growth [expr {$scan_growth + (double([$twin getWidth]) - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr scan_flops
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_w     [expr {double([$site getWidth]) / $dbu}]
set row_h      [expr {double([$site getHeight]) / $dbu}]
set target     $::env(TFM_UTILIZATION)
set aspect     $::env(TFM_ASPECT)
set margin_x   [expr {ceil($::env(TFM_DIE_MARGIN) / $site_w) * $site_w}]
set margin_y   [expr {ceil($::env(TFM_DIE_MARGIN) / $row_h) * $row_h}]

# Tie cells and the buffers of placement repair, as a share of the cells
set place_growth [expr {$::env(TFM_PLACE_GROWTH) * ($cell_area + $scan_growth)}]

set placed_area [expr {$cell_area + $scan_growth + $place_growth + $macro_area}]
set core_area   [expr {$placed_area / $target}]

# Die height h from (aspect h - 2 margin_x) (h - 2 margin_y) = core area
set b [expr {-($aspect * 2 * $margin_y + 2 * $margin_x)}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set h [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]

set core_h [expr {ceil(($h - 2 * $margin_y) / $row_h) * $row_h}]
set die_h  [expr {$core_h + 2 * $margin_y}]
set die_w  [expr {$aspect * $die_h}]
set core_w [expr {floor(($die_w - 2 * $margin_x) / $site_w) * $site_w}]
set core_x [expr {round(($die_w - $core_w) / 2 / $site_w) * $site_w}]

set derived_die  [format "0 0 %.3f %.3f" $die_w $die_h]
set derived_core [format "%.3f %.3f %.3f %.3f" $core_x $margin_y [expr {$core_x + $core_w}] [expr {$margin_y + $core_h}]]

puts "Floorplan derivation"
puts [format "  standard cells       %12.1f um2" $cell_area]
puts [format "  scan growth          %12.1f um2  (%d flops)" $scan_growth $scan_flops]
puts [format "  placement growth     %12.1f um2  (%.0f%% of the cells)" $place_growth [expr {100 * $::env(TFM_PLACE_GROWTH)}]]
puts [format "  macros               %12.1f um2  (%d)" $macro_area $macros]
puts [format "  placed area          %12.1f um2" $placed_area]
puts [format "  core at %.0f%%         %12.1f um2" [expr {100 * $target}] $core_area]
puts [format "  core                 %9.2f x %.2f um  (%.2f%% utilization)" $core_w $core_h [expr {100 * $placed_area / ($core_w * $core_h)}]]
puts [format "  die                  %9.2f x %.2f um" $die_w $die_h]

# ------------------------------------------------------------------------------
# Frozen outline
# ------------------------------------------------------------------------------

# The outline was frozen with the RTL. A later netlist keeps it as long as
# its derived core stays within the core that the placement growth takes,
# since the growth is the margin left for ties and repair buffers
lassign $::env(TFM_CORE_AREA) x0 y0 x1 y1
set frozen_core [expr {($x1 - $x0) * ($y1 - $y0)}]
set allowance   [expr {$place_growth / $target}]
set difference  [expr {$core_w * $core_h - $frozen_core}]

puts "Frozen outline"
puts [format "  die                  %s  (derived %s)" $::env(TFM_DIE_AREA) $derived_die]
puts [format "  core                 %s  (derived %s)" $::env(TFM_CORE_AREA) $derived_core]
puts [format "  core difference      %12.1f um2  (allowed %.1f um2)" $difference $allowance]
puts [format "  utilization          %12.2f%%  in the frozen core" [expr {100 * $placed_area / $frozen_core}]]
if {abs($difference) > $allowance} {
    error "floorplan: the derived core differs from the frozen core by more than the placement growth allows"
}

set ::env(DIE_AREA)  $::env(TFM_DIE_AREA)
set ::env(CORE_AREA) $::env(TFM_CORE_AREA)

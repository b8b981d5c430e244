# ==============================================================================
# mode_power.tcl               Power of one simulated window
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro    $::env(MACRO_NAME)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The constraints name the slow library, so it is read beside the typical one
define_corners typ slow
read_liberty -corner typ  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ  $platform/lib/${macro}_typ_1p20V_25C.lib
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${macro}_slow_1p08V_125C.lib
foreach lef [list sg13g2_tech.lef sg13g2_stdcell.lef $macro.lef] {
    read_lef $platform/lef/$lef
}
read_def $::env(MODE_DEF)
read_sdc $::env(MODE_SDC)
read_spef $::env(MODE_SPEF)
puts "CLOCK clk [get_property [get_clocks clk] period]"

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

puts "ACTIVITY $::env(MODE_ACTIVITY)"
read_vcd -scope $::env(MODE_SCOPE) $::env(MODE_ACTIVITY)
puts "ANNOTATION BEGIN"
report_activity_annotation
puts "ANNOTATION END"

puts "POWER read BEGIN"
report_power -corner typ -digits 5
puts "POWER read END"

# Power of the cells of each named unit, instance by instance
foreach unit [split $::env(MODE_UNITS)] {
    set cells [get_cells $unit.*]
    puts "UNIT $unit [llength $cells] BEGIN"
    report_power -corner typ -digits 5 -instances $cells
    puts "UNIT $unit END"
}

# In shift the BIST controls of the macros carry scan data while A_BIST_EN is
# low. The macro view still books a write on every A_BIST_CLK edge that finds
# A_BIST_MEN and A_BIST_WEN high, so the window is also given with them low.
if {$::env(MODE_REST) ne ""} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == $macro" *] -filter "name =~ A_BIST_*"]
    set rest [lsearch -all -inline -not -regexp [lmap pin $pins {get_full_name $pin}] {/A_BIST_(CLK|EN)$}]
    puts "REST [llength $rest] pins"
    set_power_activity -pins [get_pins $rest] -activity 0 -duty 0
    puts "POWER rest BEGIN"
    report_power -corner typ -digits 5
    puts "POWER rest END"
}
puts "MODE DONE"

# ==============================================================================
# synth.tcl                    Synthesis of the block with gatesyn
# ==============================================================================

lassign $argv top file_list sdc out_dir macro
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {$macro eq ""} {
    error "synth.tcl: no memory macro given"
}
file mkdir $out_dir

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first Liberty sets the units, so the macro's comes last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$macro.lef

# Platform exclusions, and scan flops, which the scan swap places later
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers stay as written, with their own polarity, so that the RTL check
# and the equivalence check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as groups, optimised across their borders, so that every cell of
# the flat netlist carries its unit's path for the floorplan's regions
set_keep_hierarchy -all -across

# ------------------------------------------------------------------------------
# Read and synthesize
# ------------------------------------------------------------------------------

set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list
read_rtl -top $top {*}$sources

read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc

# The inner stages guide the equivalence check of the placed netlist
synthesize -effort high -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/units.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# The bound on the TAP's SCAN select, which must reach the synthesized timing
report_checks -from [get_cells -hierarchical {*select_scan*}] -path_count 5 > $out_dir/select_scan.txt
write_netlist -flat -paths $out_dir/synth.v

# ==============================================================================
# scan_twins.tcl               Flops that become scan flops, with twins
# ==============================================================================

# The TAP controller, its instruction register and decode arm test mode and
# must hold through scan, and the tdo register works on the falling edge, so
# none of them joins a chain
source [file join [file dirname [info script]] names.tcl]
set ::scan_keep_out {^u_tap[./]}

# Pairs of instance and scan master, for every flip-flop outside the TAP
proc scan_twins {} {
    set db [ord::get_db]
    set pairs {}
    foreach cell [all_registers -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp $::scan_keep_out [core_name [$inst getName]]]} continue
        set name [$master getName]
        if {[string match sg13g2_sdf* $name]} continue
        set twin [$db findMaster [regsub {^sg13g2_d} $name sg13g2_sd]]
        if {$twin eq "NULL"} {
            error "no scan twin of $name for [$inst getName]"
        }
        lappend pairs $inst $twin
    }
    return $pairs
}

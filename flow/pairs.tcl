# ==============================================================================
# pairs.tcl                    Sample store macros by pair and half
# ==============================================================================

source [file join [file dirname [info script]] names.tcl]

# Dictionary pair -> {even inst odd inst}, from master and instance name
proc macro_pairs {} {
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {pair[^0-9]*([0-9]+)[^./]*[./](?:.*[./])?u_(even|odd)[./]u_macro$} $name -> pair half]} {
            error "macro $name follows no pair pattern"
        }
        dict set pairs $pair $half $inst
    }
    if {[dict size $pairs] != 8} {
        error "found [dict size $pairs] macro pairs, not 8"
    }
    return $pairs
}

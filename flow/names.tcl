# ==============================================================================
# names.tcl                    Instance names below tfm_top
# ==============================================================================

# The derivative's top holds tfm_top as u_tfm, so its cells carry that
# prefix. Patterns of the flow are written below tfm_top and match either
proc core_name {name} {
    regsub {^u_tfm[./]} [string map {\\ {}} $name] {} name
    return $name
}

# Prefix of tfm_top's cells, as the database spells it
proc core_prefix {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {^(.*)g_pair} [$inst getName] -> prefix]} {
            return $prefix
        }
    }
    error "no macro of a pair to take the prefix from"
}

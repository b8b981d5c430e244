# ==============================================================================
# eco1_picture.tcl             Picture of the nets that ECO 1 routed
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF_FILE)

# Only the changed nets keep their wiring in this scratch copy, and the
# grid is hidden
set block [ord::get_db_block]
set list [open $::env(NETS_FILE)]
set changed [dict create]
foreach name [split [string trim [read $list]] \n] {
    if {[$block findNet $name] eq "NULL"} {
        error "picture: no net $name"
    }
    dict set changed $name 1
}
close $list
foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)

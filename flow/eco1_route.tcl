# ==============================================================================
# eco1_route.tcl               Routing of the nets that ECO 1 touched
# ==============================================================================

# The router reroutes neighbours of a change, and neither fixed wiring nor
# dont_touch stops it. Every other net therefore becomes special here, its
# shapes kept as special wiring, so that only the listed nets are routed.
# Their wiring is then taken into the edited DEF. The grid is special
# wiring already, so it is held too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results  $::env(RESULTS_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $results/6_0_eco1_edit.def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set changed [dict create]
set list [open $results/eco1_nets.txt]
foreach name [split [string trim [read $list]] \n] {
    dict set changed $name 1
}
close $list

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------

set shapes [odb::new_dbWireShapeItr]
set shape  [odb::new_dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "ECO: [$net getName] is not routed and not on the list"
        }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO: $held nets held, [dict size $changed] to route"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] fastroute.tcl]
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $results/eco1_route_drc.rpt -verbose 1
check_antennas -report_file $results/eco1_antennas.rpt

# Only the routed nets leave this session, and DEF cannot hold some of the
# held patches as special paths, so the held wiring goes first
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
write_def $results/6_0_eco1_routed.def

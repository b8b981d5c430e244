# ==============================================================================
# eco1_edit.tcl                Logic of ECO 1 on the spare cells
# ==============================================================================

# Release 1.0's routed database, whose DEF hash the Makefile checks, so the
# gates and nets named below are those of that netlist. No cell is added,
# removed, moved or resized: the change takes spare sets and existing gates,
# and every net whose pins change loses its wiring for the router.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set source   $::env(SOURCE_DIR)
set results  $::env(RESULTS_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $source/6_final.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::touched [dict create]

# ------------------------------------------------------------------------------
# Netlist access
# ------------------------------------------------------------------------------

# Names come as written here or, escaped, as the database gives them
proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        set found [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$found eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $found
}

proc pin {name term} {
    set found [[inst $name] findITerm $term]
    if {$found eq "NULL"} {
        error "ECO: $name has no pin $term"
    }
    return $found
}

proc net_of {name term} {
    set net [[pin $name $term] getNet]
    if {$net eq "NULL"} {
        error "ECO: $name/$term is not connected"
    }
    return $net
}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# Moves a pin to a net, and marks both nets for routing
proc attach {name term net} {
    set iterm [pin $name $term]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

proc centre {names} {
    set x 0
    set y 0
    foreach name $names {
        set box [[inst $name] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]
}

# ------------------------------------------------------------------------------
# Spare sets
# ------------------------------------------------------------------------------

# A full set holds two NAND2, two NOR2, an inverter of each size, a MUX2 and
# a buffer, all inputs on the set's tie-low net
set sets {}
foreach spare [$block getInsts] {
    if {[regexp {^spare_(\d+)_nand2_0$} [$spare getName] -> index]} {
        lappend sets $index
    }
}
set sets [lsort -integer $sets]

proc set_centre {index} {
    centre [list spare_${index}_nand2_0 spare_${index}_mux2_6 spare_${index}_buf_7]
}

# ------------------------------------------------------------------------------
# Choice of sets
# ------------------------------------------------------------------------------

# Each lane takes one whole set. A new load lengthens a net by about its
# distance to the nearest cell that the net already reaches, so a lane's
# cost is that distance summed over the six registers that it reads, plus
# the distance to valid_1, which it drives. The lanes are matched to sets
# for the least total, and the IDENT change, timed on ring_clk, then takes
# the set left that is nearest to the nets that it taps.
proc lane_cell {lane name} {
    return "g_lane\[$lane\].u_lane.$name\$_DFF_PN0_"
}

proc lane_inputs {lane} {
    set nets {}
    foreach name {chunk_odd[0] chunk_odd[1] chunk_odd[2] chunk_odd[3] byte_odd_0[2]} {
        lappend nets [net_of [lane_cell $lane $name] Q]
    }
    lappend nets [net_of [lane_cell $lane valid_1] D]
}

proc growth {net x y} {
    set best ""
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set length [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$best eq "" || $length < $best} {
            set best $length
        }
    }
    return $best
}

proc distance {name x y} {
    lassign [centre [list $name]] cx cy
    expr {abs($cx - $x) + abs($cy - $y)}
}

for {set lane 0} {$lane < 8} {incr lane} {
    foreach index $sets {
        lassign [set_centre $index] x y
        set total [distance [lane_cell $lane valid_1] $x $y]
        foreach net [lane_inputs $lane] {
            set total [expr {$total + [growth $net $x $y]}]
        }
        set set_cost($lane,$index) $total
    }
}

# Depth-first search over the lanes, cut where the partial total can no
# longer win
set ::best_total ""
proc search {lane used total choice} {
    if {$::best_total ne "" && $total >= $::best_total} return
    if {$lane == 8} {
        set ::best_total  $total
        set ::best_choice $choice
        return
    }
    set options {}
    foreach index $::sets {
        if {$index ni $used} {
            lappend options [list $index $::set_cost($lane,$index)]
        }
    }
    foreach option [lsort -real -index 1 $options] {
        lassign $option index length
        search [expr {$lane + 1}] [concat $used $index] [expr {$total + $length}] [concat $choice $index]
    }
}
search 0 {} 0 {}

set chosen [dict create]
for {set lane 0} {$lane < 8} {incr lane} {
    set index [lindex $::best_choice $lane]
    dict set chosen lane$lane $index
    puts [format "ECO: lane%d  spare set %2d, %.0f um of added wire estimated" $lane $index [expr {$set_cost($lane,$index) / $dbu}]]
}

set ident_nets [list [net_of u_ring._0543_ Y] [net_of u_ring._0592_ Y] [net_of {u_ring.ring_out_data[1]$_SDFF_PP0_} D]]
set best {}
foreach index $sets {
    if {$index in $::best_choice} continue
    lassign [set_centre $index] x y
    set total [distance {u_ring.ring_out_data[1]$_SDFF_PP0_} $x $y]
    foreach net $ident_nets {
        set total [expr {$total + [growth $net $x $y]}]
    }
    if {$best eq "" || $total < [lindex $best 1]} {
        set best [list $index $total]
    }
}
dict set chosen ident [lindex $best 0]
puts [format "ECO: ident  spare set %2d, %.0f um of added wire estimated" [lindex $best 0] [expr {[lindex $best 1] / $dbu}]]

# ------------------------------------------------------------------------------
# Near-field dead zone
# ------------------------------------------------------------------------------

# A pair below sample 8 now leaves the window at cycle 1: valid_1 loads
# valid_0 only when the registered index bits 7 to 4 (chunk_odd) or bit 3
# (byte_odd_0[2]) are not all zero:
#   valid_1.D = valid_0 & (c0 | c1 | c2 | c3 | b3)
# built as NOR2, NOR2 and NAND2 for the chunk, inverters on that and on b3,
# a NAND2 for the OR of all five, and the MUX2 as the AND, with A0 left on
# the set's tie-low net
for {set lane 0} {$lane < 8} {incr lane} {
    set s [dict get $chosen lane$lane]
    lassign [lane_inputs $lane] c0 c1 c2 c3 b3 valid_0
    set valid_1 [lane_cell $lane valid_1]

    set zero_01  [new_net eco1_lane${lane}_zero_0_1]
    set zero_23  [new_net eco1_lane${lane}_zero_2_3]
    set chunk    [new_net eco1_lane${lane}_chunk]
    set no_chunk [new_net eco1_lane${lane}_no_chunk]
    set not_b3   [new_net eco1_lane${lane}_not_3]
    set beyond   [new_net eco1_lane${lane}_beyond_7]
    set valid    [new_net eco1_lane${lane}_valid]

    attach spare_${s}_nor2_2  A  $c0
    attach spare_${s}_nor2_2  B  $c1
    attach spare_${s}_nor2_2  Y  $zero_01
    attach spare_${s}_nor2_3  A  $c2
    attach spare_${s}_nor2_3  B  $c3
    attach spare_${s}_nor2_3  Y  $zero_23
    attach spare_${s}_nand2_0 A  $zero_01
    attach spare_${s}_nand2_0 B  $zero_23
    attach spare_${s}_nand2_0 Y  $chunk
    attach spare_${s}_inv_4   A  $chunk
    attach spare_${s}_inv_4   Y  $no_chunk
    attach spare_${s}_inv_5   A  $b3
    attach spare_${s}_inv_5   Y  $not_b3
    attach spare_${s}_nand2_1 A  $no_chunk
    attach spare_${s}_nand2_1 B  $not_b3
    attach spare_${s}_nand2_1 Y  $beyond
    attach spare_${s}_mux2_6  S  $beyond
    attach spare_${s}_mux2_6  A1 $valid_0
    attach spare_${s}_mux2_6  X  $valid
    attach $valid_1 D $valid
}

# ------------------------------------------------------------------------------
# IDENT 0x7F31 to 0x7F32
# ------------------------------------------------------------------------------

# u_ring._0543_ drives the low-true decode of address 0 (IDENT). Bit 0 takes
# it through the B1 pin of u_ring._0574_, whose other term is the NX bit:
# tied high, that pin leaves the NX term alone. Bit 1 gains the decode where
# the reply is the node's own (u_ring._0592_ high), through a MUX2 that
# passes its own select as the forced one
set s [dict get $chosen ident]
set ident_low [net_of u_ring._0543_ Y]
set own_reply [net_of u_ring._0592_ Y]
set bit1_old  [net_of {u_ring.ring_out_data[1]$_SDFF_PP0_} D]

# Nearest tie-high cell with room on its net
lassign [centre u_ring._0574_] x y
set tie {}
foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] getName] ne "sg13g2_tiehi"} continue
    set net [[$candidate findITerm L_HI] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 7} continue
    lassign [centre [list [$candidate getName]]] tx ty
    set cost [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$tie eq "" || $cost < [lindex $tie 1]} {
        set tie [list $net $cost]
    }
}
attach u_ring._0574_ B1 [lindex $tie 0]
puts [format "ECO: IDENT bit 0 term tied high by %s, %.0f um away" [[lindex $tie 0] getName] [expr {[lindex $tie 1] / $dbu}]]

set not_own  [new_net eco1_ident_not_own]
set ident_rd [new_net eco1_ident_read]
set bit1_new [new_net eco1_ident_bit1]
attach spare_${s}_inv_4  A  $own_reply
attach spare_${s}_inv_4  Y  $not_own
attach spare_${s}_nor2_2 A  $ident_low
attach spare_${s}_nor2_2 B  $not_own
attach spare_${s}_nor2_2 Y  $ident_rd
attach spare_${s}_mux2_6 S  $ident_rd
attach spare_${s}_mux2_6 A0 $bit1_old
attach spare_${s}_mux2_6 A1 $ident_rd
attach spare_${s}_mux2_6 X  $bit1_new
attach {u_ring.ring_out_data[1]$_SDFF_PP0_} D $bit1_new

# ------------------------------------------------------------------------------
# IDCODE 0x10F31001 to 0x20F31001
# ------------------------------------------------------------------------------

# Bit 28 loads the select on capture (o21ai u_tap_data._215_ with NAND2
# u_tap_data._154_) and bit 29 loads zero (AND2 u_tap_data._216_). The two
# gates trade registers, and each takes the shift input of its new one.
set dr28 {u_tap_data.dr[28]$_DFF_PN0_}
set dr29 {u_tap_data.dr[29]$_DFF_PN0_}
set load_one  [net_of $dr28 D]
set load_zero [net_of $dr29 D]
set q29 [net_of $dr29 Q]
set q30 [net_of {u_tap_data.dr[30]$_DFF_PN0_} Q]
if {[net_of u_tap_data._215_ Y] ne $load_one || [net_of u_tap_data._216_ X] ne $load_zero} {
    error "ECO: the IDCODE load gates are not those of release 1.0"
}
attach u_tap_data._154_ A $q30
attach u_tap_data._216_ A $q29
attach $dr28 D $load_zero
attach $dr29 D $load_one

# ------------------------------------------------------------------------------
# Wiring of the touched nets
# ------------------------------------------------------------------------------

set names [lsort [dict keys $::touched]]
set list [open $results/eco1_nets.txt w]
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $list $name
}
close $list

set used 0
foreach spare [$block getInsts] {
    if {[string match spare_* [$spare getName]] && ![string match *tie* [$spare getName]]} {
        foreach iterm [$spare getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr used
            }
        }
    }
}
puts "ECO: [llength $names] nets to route, $used spare cells in use"
write_def $results/6_0_eco1_edit.def

# ==============================================================================
# ir_peak.tcl                  Grid solve at one peak workload
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro    RM_IHPSG13_1P_512x64_c2_bm_bist
set out      $::env(IR_OUT)
set scale    $::env(IR_SCALE)
set macro_w  [expr {$::env(IR_MACRO_MW) * 1e-3}]
set supply   1.20

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The constraints name the slow library, so it is read beside the typical one
define_corners typ slow
read_liberty -corner typ  $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner typ  $platform/lib/${macro}_typ_1p20V_25C.lib
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/${macro}_slow_1p08V_125C.lib
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

if {[info exists ::env(IR_EDIT)] && $::env(IR_EDIT) ne ""} {
    source $::env(IR_EDIT)
}

# ------------------------------------------------------------------------------
# Workload
# ------------------------------------------------------------------------------

# In imaging every pin takes its activity from the simulated window. No
# global or input activity is set there, because such a setting also
# overrode the dump on data pins. In the memory test the datapath stands
# still, so the MBIST engine and the pair channels take the vectorless
# power at the constraint clocks and the rest only the power of their
# clocks.
set corner   [sta::find_corner typ]
set workload $::env(IR_WORKLOAD)
set powers   {}
if {$workload eq "imaging"} {
    puts "ACTIVITY $::env(IR_ACTIVITY)"
    read_vcd -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
    puts "ANNOTATION BEGIN"
    report_activity_annotation
    puts "ANNOTATION END"
    report_power -corner typ -format json > $out/power.json
    foreach inst [get_cells *] {
        dict set powers [get_full_name $inst] [lindex [sta::instance_power $inst $corner] 3]
    }
} else {
    foreach inst [get_cells *] {
        set name [get_full_name $inst]
        if {[regexp {^(u_mbist|g_pair\[)} $name]} {
            dict set powers $name [lindex [sta::instance_power $inst $corner] 3]
        }
    }
    set_power_activity -global -activity 0.0
    set_power_activity -input -activity 0.0
}

# Each macro takes one read or write per cycle at the kit's typical energy,
# since its Liberty figure knows no BIST write. In imaging a macro whose own
# figure from the activity is higher keeps that. Every power is then scaled
# to 1.25 times.
set cell_power  0.0
set macro_power 0.0
set macros      0
set macros_own  0
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[get_property $inst ref_name] eq $macro} {
        set power $macro_w
        if {$workload eq "imaging" && [dict get $powers $name] > $macro_w} {
            set power [dict get $powers $name]
            incr macros_own
        }
        set macro_power [expr {$macro_power + $power}]
        incr macros
    } else {
        if {[dict exists $powers $name]} {
            set power [dict get $powers $name]
        } else {
            set power [lindex [sta::instance_power $inst $corner] 3]
        }
        set cell_power [expr {$cell_power + $power}]
    }
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}] -corner typ
}
puts [format "WORKLOAD macros %d %.4f W cells %.4f W scale %.2f total %.4f W" \
          $macros $macro_power $cell_power $scale [expr {$scale * ($macro_power + $cell_power)}]]
puts [format "MACROS kit %d own %d" [expr {$macros - $macros_own}] $macros_own]

# ------------------------------------------------------------------------------
# Sources and solve
# ------------------------------------------------------------------------------

# One source on each strap of every north tap, at the tap's centre
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach {rail volts} [list VDD $supply VSS 0.0] {
    set bterm [$block findBTerm $rail]
    if {$bterm eq "NULL"} {
        error "$rail has no block pin"
    }
    set sources [open $out/$rail.src w]
    set taps 0
    foreach bpin [$bterm getBPins] {
        incr taps
        foreach box [$bpin getBoxes] {
            set size [expr {double(min([$box getDX], [$box getDY])) / $dbu}]
            puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr {double([$box xCenter]) / $dbu}] \
                               [expr {double([$box yCenter]) / $dbu}] $size $volts]
        }
    }
    close $sources
    puts "SOURCES $rail $taps"

    set_pdnsim_net_voltage -net $rail -voltage $volts -corner typ
    analyze_power_grid -net $rail -corner typ -vsrc $out/$rail.src -enable_em \
        -em_outfile $out/$rail.em.csv -voltage_file $out/$rail.voltage.csv
}

# ------------------------------------------------------------------------------
# Supply shapes
# ------------------------------------------------------------------------------

# Wires with their layer and box, and vias with their cut count, for the
# current density of each piece. The solve also runs along the metal of a
# via, so those boxes count as wires.
proc wire_line {rail layer box dbu} {
    format "wire %s %s %.3f %.3f %.3f %.3f" $rail $layer [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

set shapes [open $out/shapes.txt w]
foreach rail {VDD VSS} {
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set cuts 0
                set layers {}
                foreach shape [$box getViaBoxes] {
                    set layer [$shape getTechLayer]
                    if {[$layer getType] eq "CUT"} {
                        incr cuts
                        set cut_layer [$layer getName]
                        set cut_area [expr {double([$shape getDX]) * [$shape getDY] / $dbu / $dbu}]
                    } else {
                        lappend layers [$layer getName]
                        puts $shapes [wire_line $rail [$layer getName] $shape $dbu]
                    }
                }
                puts $shapes [format "via %s %s %d %.6f %s %.3f %.3f %.3f %.3f" $rail $cut_layer $cuts $cut_area \
                                  [join [lsort -unique $layers] ,] [expr {double([$box xMin]) / $dbu}] \
                                  [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
                                  [expr {double([$box yMax]) / $dbu}]]
            } else {
                puts $shapes [wire_line $rail [[$box getTechLayer] getName] $box $dbu]
            }
        }
    }
}

# The macros' own supply stripes carry current in the solve too
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set rail [[$iterm getNet] getName]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [$box getBox]
                $transform apply $rect
                puts $shapes [wire_line $rail [[$box getTechLayer] getName] $rect $dbu]
            }
        }
    }
}
close $shapes
puts "IR DONE"

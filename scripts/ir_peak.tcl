# ==============================================================================
# ir_peak.tcl                  Grid solve at one peak workload
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro    $::env(MACRO_NAME)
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

# Every pin takes its activity from the simulated window of the workload.
# No global or input activity is set, because such a setting also overrode
# the dump on data pins.
set corner [sta::find_corner typ]
puts "ACTIVITY $::env(IR_ACTIVITY)"
read_vcd -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
puts "ANNOTATION BEGIN"
report_activity_annotation
puts "ANNOTATION END"
report_power -corner typ -format json > $out/power.json

# Each macro takes one read or write per cycle at the kit's typical energy,
# since its Liberty figure knows no BIST write. A macro whose own figure
# from the activity is higher keeps that.
set cell_power  0.0
set macro_power 0.0
set macros      0
set macros_own  0
set powers      {}
foreach inst [get_cells *] {
    set power [lindex [sta::instance_power $inst $corner] 3]
    if {[get_property $inst ref_name] eq $macro} {
        if {$power > $macro_w} {
            incr macros_own
        } else {
            set power $macro_w
        }
        set macro_power [expr {$macro_power + $power}]
        incr macros
    } else {
        set cell_power [expr {$cell_power + $power}]
    }
    lappend powers [get_full_name $inst] $power
}

# Every instance's power is multiplied by one factor. That is the engine ratio
# (sign-off's MBIST power over this engine's), or the factor that lifts the
# total to the floor (the peak that sign-off measured) where that is larger.
# Every power is then scaled to 1.25 times.
set own    [expr {$macro_power + $cell_power}]
set ratio  $::env(IR_RATIO)
set floor  [expr {$::env(IR_FLOOR_MW) * 1e-3}]
set factor [expr {max($ratio, $floor / $own)}]
foreach {name power} $powers {
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $factor * $power}] -corner typ
}
puts [format "WORKLOAD macros %d %.6f W cells %.6f W floor %.6f W ratio %.6f factor %.6f scale %.2f total %.6f W" \
          $macros $macro_power $cell_power $floor $ratio $factor $scale [expr {$scale * $factor * $own}]]
puts [format "MACROS kit %d own %d" [expr {$macros - $macros_own}] $macros_own]

# ------------------------------------------------------------------------------
# Grid resistance
# ------------------------------------------------------------------------------

# The database holds the platform's fit for signal wires (Metal1 at ten
# times the LEF's sheet resistance, the vias at a tenth), and the solve
# reads the database. Every layer is set to the technology LEF's value.
set tech [ord::get_db_tech]
foreach {name ohms} $::env(IR_RESISTANCE) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "$name of the technology LEF is not in the database"
    }
    set fit [$layer getResistance]
    $layer setResistance $ohms
    puts [format "RESISTANCE %s %s %.6g %.6g" $name [$layer getType] $fit [$layer getResistance]]
}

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

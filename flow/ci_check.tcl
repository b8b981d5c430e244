# ==============================================================================
# ci_check.tcl                 Placed design checks for continuous integration
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results  $::env(RESULTS_DIR)
set logs     $::env(LOG_DIR)
set macro    $::env(MACRO_NAME)
set failures 0

proc verdict {name passed detail} {
    puts [format "%-6s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

set slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/${macro}_slow_1p08V_125C.lib]
foreach file $slow {
    read_liberty $file
}
read_db $results/3_3_place_gp.odb

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The flow's constraints and those of every sign-off mode, each as a mode
# of its own, with the timer's messages kept
set modes [dict create flow $::env(SDC_PATH)]
foreach mode {func shift capture mbist} {
    dict set modes $mode constraints/$mode.sdc
}
set messages {}
dict for {mode sdc} $modes {
    with_output_to_variable text [list read_sdc -mode $mode $sdc]
    append messages $text
}
dict for {mode sdc} $modes {
    define_scene $mode -mode $mode -liberty $slow
}
source $platform/setRC.tcl

# A get_* that matches nothing leaves a warning here or in the flow's logs
set unmatched {}
foreach file [glob -nocomplain $logs/*.log] {
    set log [open $file]
    append messages [read $log]
    close $log
}
foreach line [split $messages \n] {
    if {[regexp {\[WARNING STA-\d+\].*(not found|does nothing)} $line]} {
        lappend unmatched [string trim $line]
    }
}
verdict "unmatched constraints" [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] messages[expr {[llength $unmatched] ? ", such as [lindex $unmatched 0]" : ""}]"

# The flow leaves scan_en free, so its endpoints are counted in the sign-off
# modes, which hold it. The timer lists the synchronizers' first stages behind
# the asynchronous resets too, which a set_max_delay bounds, so a listed
# endpoint counts only where no path to it is timed
foreach mode {func shift capture mbist} {
    set_mode $mode
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set open {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+/\S+|\S+)$} $line -> name] && [llength [get_pins -quiet $name][get_ports -quiet $name]]} {
            set target [expr {[llength [get_pins -quiet $name]] ? [get_pins $name] : [get_ports $name]}]
            if {![llength [find_timing_paths -path_delay max -to $target]]} {
                lappend open $name
            }
        }
    }
    verdict "endpoints $mode" [expr {[llength $open] == 0}] \
        "[llength $open] unconstrained[expr {[llength $open] ? ", such as [lindex $open 0]" : ""}]"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "$name in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend faults "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict "legal macros" [expr {[llength $boxes] == 16 && [llength $faults] == 0}] \
    "[llength $boxes] macros, [llength $faults] faults[expr {[llength $faults] ? ", such as [lindex $faults 0]" : ""}]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && ([$pin getNet] eq "NULL" || [[$pin getNet] getName] ni {VDD VSS})} {
            lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
verdict "supply pins" [expr {[llength $loose] == 0}] \
    "[llength $loose] pins off VDD and VSS[expr {[llength $loose] ? ", such as [lindex $loose 0]" : ""}]"

# Cells stand where global placement left them, off the rows, so the grid is
# checked as at the floorplan, from its north taps
foreach net {VDD VSS} {
    set report $results/ci_grid_$net.rpt
    file delete $report
    set status [catch {check_power_grid -net $net -floorplanning -error_file $report} message]
    set clean [expr {!$status && (![file exists $report] || [file size $report] == 0)}]
    verdict "grid $net" $clean [expr {$clean ? "connected to its north taps" : "$message, see $report"}]
}

puts "CI checks: $failures failed"
if {$failures} {
    exit 1
}

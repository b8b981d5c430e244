# ==============================================================================
# speed_study.tcl              Shortest clk period of a mode, slow corner
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro    $::env(MACRO_NAME)
set out      $::env(STUDY_OUT)

proc need {path} {
    if {![file isfile $path]} { error "$path is missing" }
    return $path
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# OpenROAD reads the DEF and extracts it with sign-off's rules and cut
# resistances, and the slow corner scales the capacitance as sign-off does
if {$::env(STUDY_STEP) eq "extract"} {
    source [file join [file dirname [info script]] .. flow parasitics.tcl]
    foreach lef [list sg13g2_tech.lef sg13g2_stdcell.lef $macro.lef] {
        read_lef [need $platform/lef/$lef]
    }
    read_def [need $::env(STUDY_DEF)]
    restore_via_resistance $platform/lef/sg13g2_tech.lef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [need $platform/rcx_patterns.rules]
    write_spef $out/nominal.spef
    corner_spefs $out/nominal.spef $out/extracted
    puts "EXTRACTED $out/extracted_slow.spef"
    exit
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set mode  $::env(STUDY_MODE)
set sdc   [need $::env(STUDY_SDC)]
set spef  [need $::env(STUDY_SPEF)]
set grid  $::env(STUDY_PERIODS)
set count $::env(STUDY_FAMILIES)

read_liberty [need $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [need $platform/lib/${macro}_slow_1p08V_125C.lib]
read_db [need $::env(STUDY_DB)]
read_spef $spef
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Constraints at a period
# ------------------------------------------------------------------------------

# The grade file is read with its clk period replaced, so that every value
# the constraints derive from clk_period (uncertainty, scan budgets, the
# crossing and reset bounds) follows it. Exactly one such line must be met.
rename ::source ::study_source
set ::nominal ""

proc ::source {args} {
    set file [lindex $args end]
    if {[llength $args] != 1 || ![string match "grade_*.tcl" [file tail $file]]} {
        return [uplevel 1 [list ::study_source {*}$args]]
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pattern {^set clk_period\s+([0-9.]+)\s*$}
    if {[regexp -all -line $pattern $text] != 1} { error "$file does not set clk_period on exactly one line" }
    regexp -line $pattern $text -> value
    if {$::nominal eq ""} { set ::nominal $value }
    incr ::replaced
    uplevel #0 [regsub -line $pattern $text "set clk_period $::period"]
}

proc constrain {period} {
    set ::period $period
    set ::replaced 0
    uplevel #0 [list source $::sdc]
    if {$::replaced != 1} { error "$::sdc read a grade file $::replaced times" }
    set_propagated_clock [all_clocks]
    set found [get_property [get_clocks clk] period]
    if {abs($found - $period) > 1e-6} { error "clk has a period of $found ns after the constraints, not $period" }
}

# Worst slack of one group at max, and its endpoint
proc worst {group args} {
    set ends [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1 {*}$args]
    if {![llength $ends]} { error "no $group path in $::mode" }
    set end [lindex $ends 0]
    list [format %.4f [get_property $end slack]] [get_full_name [get_property $end endpoint]]
}

# Setup of clk paths, recovery into clk and the set_max_delay bounds
proc measure {period tag} {
    constrain $period
    lassign [worst clk] setup endpoint
    lassign [worst asynchronous -to [get_clocks clk]] recovery
    lassign [worst "path delay"] bounds
    puts [format "SLACK %s %s %.3f %s %s %s %s" $::mode $tag $period $setup $recovery $bounds $endpoint]
    return $setup
}

# A load set once the timer has been asked for an arrival (the port budgets
# ask for them) is timed wrongly until the parasitics are read again, so the
# SPEF is read once more after the first constraints. Every later round sets
# the same loads.
constrain [lindex $grid 0]
read_spef $spef

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set handle [open $out/annotation.txt w]
puts $handle $text
close $handle
puts "ANNOTATION $out/annotation.txt"

# ------------------------------------------------------------------------------
# Period search
# ------------------------------------------------------------------------------

set slacks {}
foreach period $grid {
    dict set slacks $period [measure $period grid]
}

# The search needs exactly one change of sign along the grid
set below {}
set above {}
set changes 0
set previous {}
foreach period [lsort -real $grid] {
    set slack [dict get $slacks $period]
    if {$previous ne "" && ([dict get $slacks $previous] < 0) != ($slack < 0)} {
        incr changes
        set below $previous
        set above $period
    }
    set previous $period
}
if {$changes != 1} {
    set ends "[lindex [lsort -real $grid] 0] to [lindex [lsort -real $grid] end] ns"
    error "the periods $ends do not bracket zero clk setup slack in $mode: it changes sign $changes times"
}
if {[dict get $slacks $below] >= 0} { error "the clk setup slack of $mode falls as the period grows" }

# Bisection on a 10 ps grid: low always fails and high always meets
set low  [expr {round($below * 100)}]
set high [expr {round($above * 100)}]
while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    set period [format %.2f [expr {$middle / 100.0}]]
    if {[measure $period search] < 0} { set low $middle } else { set high $middle }
}
puts [format "PERIOD %s %.2f %.2f" $mode [expr {$high / 100.0}] [expr {$low / 100.0}]]

# ------------------------------------------------------------------------------
# Path families
# ------------------------------------------------------------------------------

# A family is an endpoint's register bus or port bus, with bit indices and
# the synthesis suffix taken off
proc family {pin} {
    regsub -all {\[[0-9]+\]} $pin {[*]} name
    regsub {\$[^/]*} $name {} name
    if {[regexp {^(.*)/[A-Z_]+$} $name -> register] && ![string match */A_* $name]} { set name $register }
    return $name
}

proc location {pin} {
    set block [ord::get_db_block]
    set name [get_full_name $pin]
    if {[regexp {^(.*)/[^/]+$} $name -> inst]} {
        set box [[$block findInst $inst] getBBox]
    } else {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    }
    format "%.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

foreach inst [get_cells -filter "ref_name == $macro" *] {
    set box [[[ord::get_db_block] findInst [get_full_name $inst]] getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / 1000.0} }]
    puts [format "MACRO %s %.1f %.1f %.1f %.1f" [get_full_name $inst] {*}$corners]
}

# Every clk endpoint at the nominal period and at the target, and the
# worst path of the worst families at the nominal period
set target [expr {ceil($::nominal / 1.1 * 1000.0) / 1000.0}]
puts [format "NOMINAL %s %.3f %.3f" $mode $::nominal $target]
foreach {period tag} [list $::nominal nominal $target target] {
    measure $period $tag
    set worst {}
    foreach end [find_timing_paths -path_group clk -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $end endpoint]]
        set name [family $pin]
        set slack [get_property $end slack]
        set start [get_full_name [get_property $end startpoint]]
        puts [format "ENDPOINT %s %s %.4f %s %s %s" $mode $tag $slack $name $pin $start]
        if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $slack $end]
        }
    }
    if {$tag ne "nominal"} continue

    set rank 0
    foreach item [lsort -real -index 1 [lmap {name value} $worst { list $name [lindex $value 0] [lindex $value 1] }]] {
        lassign $item name slack end
        if {[incr rank] > $count} break
        set pin [get_property $end endpoint]
        set file $out/path_${mode}_$rank.rpt
        report_checks -to $pin -path_delay max -format full_clock_expanded -fields {input_pins slew cap fanout} \
            -digits 4 > $file
        puts [format "FAMILY %s %d %s %.4f %s" $mode $rank $name $slack $file]
        foreach point [get_property $end points] {
            set at [get_property $point pin]
            puts "POINT $mode $rank [get_full_name $at] [location $at]"
        }
    }
}
puts "STUDY DONE $mode"

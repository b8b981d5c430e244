# ==============================================================================
# handoff_sdc.tcl              Self-contained constraints of one mode
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results  $::env(RESULTS_DIR)
set out      $::env(HANDOFF_DIR)
set mode     $::env(MODE)
set macro    $::env(MACRO_NAME)
set view     $::env(HANDOFF_TOP)

# Both corners are loaded, so that each port budget counts from a register
# near its clock's mean arrival at either corner
set libs [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C.lib ${macro}_slow_1p08V_125C.lib] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C.lib ${macro}_fast_1p32V_m55C.lib]]
define_corners {*}[dict keys $libs]
dict for {corner files} $libs {
    foreach file $files {
        read_liberty -corner $corner $platform/lib/$file
    }
}
read_db $results/6_final.odb
foreach corner [dict keys $libs] {
    read_spef -corner $corner $out/${view}_$corner.spef
}
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Layout of the constraint files
# ------------------------------------------------------------------------------

set folder [file normalize constraints]
set exceptions {set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing
                set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
                create_generated_clock}

# For each line of a file, its section title and its block: the comment
# lines over a group of commands, and whether a blank line opens the block
set layouts {}
proc layout {file} {
    if {[dict exists $::layouts $file]} {
        return [dict get $::layouts $file]
    }
    set channel [open $file]
    set text [split [read $channel] \n]
    close $channel
    if {![regexp {^# =+$} [lindex $text 0]] || ![regexp {^# \S+\s+(.+)$} [lindex $text 1] -> title]
        || ![regexp {^# =+$} [lindex $text 2]]} {
        error "$file has no banner"
    }
    set places {}
    set blocks {}
    set section ""
    set block 0
    set before blank
    for {set index 3} {$index < [llength $text]} {incr index} {
        set line [string trim [lindex $text $index]]
        if {$line eq ""} {
            set before blank
        } elseif {[regexp {^# -+$} $line] && [regexp {^# -+$} [lindex $text $index+2]]} {
            set section [string range [lindex $text $index+1] 2 end]
            incr index 2
            set before blank
        } elseif {[string match {#*} $line]} {
            if {$before ne "comment"} {
                incr block
                dict set blocks $block [list [expr {$before eq "blank"}] {}]
            }
            lassign [dict get $blocks $block] opens comments
            dict set blocks $block [list $opens [concat $comments [list $line]]]
            set before comment
        } else {
            if {$before eq "blank"} {
                incr block
                dict set blocks $block [list 1 {}]
            }
            dict set places [expr {$index + 1}] [list $section $block]
            set before command
        }
    }
    set layout [dict create title $title line $places block $blocks]
    dict set ::layouts $file $layout
    return $layout
}

# ------------------------------------------------------------------------------
# Resolved text of a command
# ------------------------------------------------------------------------------

set design [current_design]
set all_inputs  [lsort [all_inputs]]
set all_outputs [lsort [all_outputs]]
set buses {}
foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> base]} {
        dict incr buses $base
    }
}

# Ports by name, with a whole bus written as base[*]
proc port_names {ports} {
    set names {}
    set count {}
    foreach port $ports {
        set name [get_full_name $port]
        lappend names $name
        if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
            dict incr count $base
        }
    }
    set written {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> base] && [dict get $count $base] == [dict get $::buses $base]} {
            set name "$base\[*\]"
        }
        if {$name ni $written} {
            lappend written $name
        }
    }
    return $written
}

proc query {type objects} {
    switch $type {
        Port {
            if {[lsort $objects] eq $::all_inputs} {
                return {[all_inputs]}
            } elseif {[lsort $objects] eq $::all_outputs} {
                return {[all_outputs]}
            }
            set names [port_names $objects]
            set command get_ports
        }
        Clock {
            if {[llength $objects] > 1 && [llength $objects] == [llength [all_clocks]]} {
                return {[all_clocks]}
            }
            set names [lmap clock $objects {get_name $clock}]
            set command get_clocks
        }
        Pin      { set command get_pins }
        Instance { set command get_cells }
        Net      { set command get_nets }
        default  { error "no query for objects of type $type" }
    }
    if {![info exists names]} {
        set names [lmap object $objects {get_full_name $object}]
    }
    foreach name $names {
        if {[regexp {[{}\s]} $name]} {
            error "the name '$name' can't be written in braces"
        }
    }
    return "\[$command {[join $names]}\]"
}

# A word of a command as the timer got it: objects by query, others as given
proc word {value} {
    if {$value eq $::design} {
        return {[current_design]}
    }
    if {![catch {concat {*}$value} flat] && [llength $flat]
        && [llength [lsearch -all -not -regexp $flat {^_[0-9a-f]+_p_\w+$}]] == 0} {
        set types {}
        foreach object $flat {
            regexp {_p_(\w+)$} $object -> type
            dict lappend types $type $object
        }
        set queries [lmap {type objects} $types {query $type $objects}]
        if {[llength $queries] == 1} {
            return [lindex $queries 0]
        }
        return "\[list [join $queries]\]"
    }
    if {$value eq ""} {
        return "{}"
    }
    if {[regexp {[\s\[\]${}"\\;]} $value]} {
        return "{$value}"
    }
    return $value
}

# ------------------------------------------------------------------------------
# Commands as the project's files run them
# ------------------------------------------------------------------------------

# Each constraint command and each source of a constraint file is kept with
# the file and line that ran it. Commands that the sign-off helper runs for
# its own measurement are not kept.
set events {}
proc seen {words operation} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source"} {
            break
        }
    }
    if {[dict get $frame type] ne "source" || [file dirname [dict get $frame file]] ne $::folder} {
        return
    }
    set file [dict get $frame file]
    set line [dict get $frame line]
    set command [lindex $words 0]
    if {$command eq "source"} {
        set target [file normalize [lindex $words end]]
        if {[file dirname $target] eq $::folder} {
            lappend ::events [list source $file $line $target]
        } elseif {![string match /opt/signoff/* $target]} {
            error "$file:$line sources $target, which is neither a constraint file nor the helper"
        }
        return
    }
    set text [join [concat [list $command] [lmap value [lrange $words 1 end] {word $value}]]]
    lappend ::events [list call $file $line $text]
}
set traced [concat [info commands set_*] [info commands create_*] [info commands unset_*] \
                [info commands group_path] source]
foreach command $traced {
    trace add execution $command enter seen
}
source constraints/$mode.sdc
foreach command $traced {
    trace remove execution $command enter seen
}

# ------------------------------------------------------------------------------
# Text
# ------------------------------------------------------------------------------

set lines {}
proc emit {args} {
    foreach text $args {
        if {$text eq "" && ([llength $::lines] == 0 || [lindex $::lines end] eq "")} {
            continue
        }
        lappend ::lines $text
    }
}
proc title {text} {
    set rule "# [string repeat - 78]"
    emit "" $rule "# $text" $rule ""
    set ::shown_block ""
}

# The clocks are propagated once the file that creates them is done, as
# the helper does for the project's constraints
proc propagate {file} {
    if {$::clock_file ne "" && $file ne $::clock_file} {
        emit "" "# The clock trees are built and routed, so every clock is propagated" \
            {set_propagated_clock [all_clocks]}
        set ::clock_file ""
        set ::propagated 1
    }
}

set top [file normalize constraints/$mode.sdc]
set shown_section [list $top ""]
set shown_block ""
set clock_file ""
set propagated 0
set sourced {}
foreach event $events {
    lassign $event kind file line text
    set places [layout $file]
    if {![dict exists $places line $line]} {
        error "$file:$line is no command line"
    }
    lassign [dict get $places line $line] section block
    lassign [dict get $places block $block] opens comments
    propagate $file

    # A block over several sourced files is written once, above the first
    if {$kind eq "source" && (![llength $comments] || [list $file $block] in $sourced)} {
        title [dict get [layout $text] title]
        set shown_section [list $text ""]
        continue
    }
    if {[list $file $section] ne $shown_section} {
        title [expr {$section ne "" ? $section : [dict get $places title]}]
        set shown_section [list $file $section]
    }
    if {[list $file $block] ne $shown_block} {
        if {$opens} {
            emit ""
        }
        emit {*}$comments
        set shown_block [list $file $block]
    }
    if {$kind eq "source"} {
        lappend sourced [list $file $block]
        title [dict get [layout $text] title]
        set shown_section [list $text ""]
        continue
    }

    set command [lindex [split $text] 0]
    if {($command in $exceptions || ($command eq "create_clock" && [string match {*get_pins*} $text]))
        && ![llength $comments]} {
        error "$file:$line: $command has no reason comment"
    }
    emit $text
    if {$command eq "create_clock"} {
        set clock_file $file
    }
}
propagate ""
if {!$propagated} {
    error "constraints/$mode.sdc creates no clock"
}
foreach line $lines {
    if {[regexp {(^|\s)source\s|/opt/|constraints/} $line] && ![string match {#*} $line]} {
        error "the written constraints still refer to a file: $line"
    }
}

set name ${view}_$mode.sdc
set file [open $out/$name w]
puts $file "# [string repeat = 78]"
puts $file [format "# %-29s%s" $name [dict get [layout $top] title]]
puts $file "# [string repeat = 78]"
puts $file ""
if {[lsearch -glob $lines {*-reference_pin*}] >= 0} {
    puts $file "# Port delays count from the clock pin of the register whose arrival lies"
    puts $file "# nearest the mean arrival of its clock's registers at the slow and fast"
    puts $file "# corners (-reference_pin), so that they follow the block's clock trees."
    puts $file ""
}
puts $file [join $lines \n]
close $file
puts "SDC: $mode, [llength [lsearch -all -regexp $lines {^[a-z]}]] commands, $name"

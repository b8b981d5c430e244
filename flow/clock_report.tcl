# ==============================================================================
# clock_report.tcl             Macro clock lead over the registers
# ==============================================================================

source [file join [file dirname [info script]] pairs.tcl]

# Late arrival of the edge that the rise of clk makes at a pin, in ns,
# whichever way the pin then turns
proc rise_arrival {pin scene {clock clk}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set number {-?[0-9]+\.[0-9]+}
    if {![regexp "\\($clock \\^\\) r $number:($number)" $text -> late] &&
        ![regexp "\\($clock \\^\\) r ---:--- f $number:($number)" $text -> late]} {
        error "no $clock arrival at [get_full_name $pin]"
    }
    return $late
}

# Clock pins of the flops of a clock, gates and latches left out
proc register_clock_pins {{clock clk}} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
        if {[regexp {^sg13g2_s?df} $cell]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Mean arrival at the registers of a clock, in ns, for each scene
proc register_means {scenes {clock clk}} {
    set pins [register_clock_pins $clock]
    set means {}
    foreach scene $scenes {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [rise_arrival $pin $scene $clock]}]
        }
        dict set means $scene [expr {$sum / [llength $pins]}]
    }
    return $means
}

# ------------------------------------------------------------------------------
# Registers around each macro pair
# ------------------------------------------------------------------------------

proc is_register {inst} {
    regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Registers that launch into the macros' inputs, clock pins aside, found
# back through logic. Ties, ports and other macros end a walk
proc launch_registers {macros} {
    set queue {}
    foreach macro $macros {
        foreach pin [$macro getITerms] {
            if {![$pin isInputSignal] || [string match *CLK* [[$pin getMTerm] getName]]} continue
            if {[$pin getNet] ne "NULL"} {
                lappend queue [$pin getNet]
            }
        }
    }
    set seen {}
    set registers {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[is_register $inst]} {
                dict set registers [plain_name $inst] $inst
            } elseif {![[$inst getMaster] isBlock]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend queue [$input getNet]
                    }
                }
            }
        }
    }
    dict values $registers
}

# Registers that take the macros' read data at D, through logic of at most
# four levels
proc read_registers {macros} {
    set queue {}
    foreach macro $macros {
        foreach pin [$macro getITerms] {
            if {[string match A_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
                lappend queue [list [$pin getNet] 0]
            }
        }
    }
    set seen {}
    set registers {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] net level
        if {[dict exists $seen [$net getName]] || $level > 4} continue
        dict set seen [$net getName] 1
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[is_register $inst]} {
                if {[[$pin getMTerm] getName] eq "D"} {
                    dict set registers [plain_name $inst] $inst
                }
            } elseif {![[$inst getMaster] isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$level + 1}]]
                    }
                }
            }
        }
    }
    dict values $registers
}

# Clock pin of a register of clk, or an empty string for another clock's
proc clk_register_pin {inst} {
    if {![info exists ::register_pin_by_name]} {
        set ::register_pin_by_name {}
        foreach pin [register_clock_pins] {
            dict set ::register_pin_by_name [file dirname [string map {\\ {}} [get_full_name $pin]]] $pin
        }
    }
    set name [plain_name $inst]
    expr {[dict exists $::register_pin_by_name $name] ? [dict get $::register_pin_by_name $name] : ""}
}

# Mean rise arrival at the clock pins of some registers of clk, in ns
proc registers_mean {registers scene} {
    if {[llength $registers] == 0} {
        error "no registers to take a mean over"
    }
    set sum 0.0
    foreach inst $registers {
        set pin [clk_register_pin $inst]
        if {$pin eq ""} {
            error "register [plain_name $inst] is not clocked by clk"
        }
        set sum [expr {$sum + [rise_arrival $pin $scene]}]
    }
    expr {$sum / [llength $registers]}
}

# Launching and read registers of each pair, from the pair's two macros
proc pair_registers {} {
    set groups {}
    dict for {pair halves} [macro_pairs] {
        set macros [list [dict get $halves even] [dict get $halves odd]]
        dict set groups $pair launch [launch_registers $macros]
        dict set groups $pair read [read_registers $macros]

        # The TAP's test-mode register reaches the macro enables too, from tck
        foreach kind {launch read} {
            dict set groups $pair $kind [lmap inst [dict get $groups $pair $kind] {
                expr {[clk_register_pin $inst] ne "" ? $inst : [continue]}
            }]
            if {[llength [dict get $groups $pair $kind]] == 0} {
                error "pair $pair has no $kind registers"
            }
        }
    }
    return $groups
}

# Lead of each macro clock pin over its pair's launching registers (which
# sets the inputs' hold) and over its read registers (which the read path
# gains), per scene
proc report_macro_clocks {file title} {
    set groups [pair_registers]
    set scenes {slow fast}
    set out [open $file w]
    puts $out "$title"
    puts $out ""
    puts $out [format "%-36s %-10s %5s %5s  %8s %8s %8s  %8s %8s %8s" Macro Pin Launch Read \
        "slow" "launch" "read" "fast" "launch" "read"]
    set leads {}
    dict for {pair halves} [macro_pairs] {
        set means {}
        foreach scene $scenes {
            foreach kind {launch read} {
                dict set means $scene $kind [registers_mean [dict get $groups $pair $kind] $scene]
            }
        }
        foreach half {even odd} {
            set inst [dict get $halves $half]
            foreach name {A_CLK A_BIST_CLK} {
                set pin [get_pins "[$inst getName]/$name"]
                set line [format "%-36s %-10s %5d %5d" [plain_name $inst] $name \
                    [llength [dict get $groups $pair launch]] [llength [dict get $groups $pair read]]]
                foreach scene $scenes {
                    set arrival [rise_arrival $pin $scene]
                    append line [format "  %8.3f" $arrival]
                    foreach kind {launch read} {
                        set lead [expr {[dict get $means $scene $kind] - $arrival}]
                        dict lappend leads "$scene $kind" $lead
                        append line [format " %8.3f" $lead]
                    }
                }
                puts $out $line
            }
        }
    }
    puts $out ""
    foreach scene $scenes {
        foreach kind {launch read} {
            set values [dict get $leads "$scene $kind"]
            puts $out [format "%s: lead over the %s registers %.3f to %.3f ns" $scene $kind \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
    }
    close $out
    puts "Macro clocks: [join [split [exec tail -4 $file] \n] {; }]"
}

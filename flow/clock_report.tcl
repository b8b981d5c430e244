# ==============================================================================
# clock_report.tcl             Macro clock lead over the registers
# ==============================================================================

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

# Insertion of each macro clock pin against the register mean, per scene
proc report_macro_clocks {file title} {
    set scenes {slow fast}
    set means [register_means $scenes]
    set out [open $file w]
    puts $out "$title"
    puts $out ""
    puts $out [format "%-44s %-11s %9s %9s %9s %9s" Macro Pin "slow (ns)" "lead" "fast (ns)" "lead"]
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {A_CLK A_BIST_CLK} {
            set pin [get_pins "[$inst getName]/$name"]
            set line [format "%-44s %-11s" [string map {\\ {}} [$inst getName]] $name]
            foreach scene $scenes {
                set arrival [rise_arrival $pin $scene]
                set lead [expr {[dict get $means $scene] - $arrival}]
                dict lappend leads $scene $lead
                append line [format " %9.3f %9.3f" $arrival $lead]
            }
            puts $out $line
        }
    }
    puts $out ""
    foreach scene $scenes {
        set values [dict get $leads $scene]
        puts $out [format "%s: register mean %.3f ns, macro lead %.3f to %.3f ns, mean %.3f ns" $scene \
            [dict get $means $scene] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    close $out
    puts "Macro clocks: [exec tail -2 $file]"
    return $means
}

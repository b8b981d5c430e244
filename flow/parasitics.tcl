# ==============================================================================
# parasitics.tcl               Via resistance and corner parasitics
# ==============================================================================

# The flow's database holds Via1 to TopVia2 at a tenth of the technology
# LEF's resistance (2 ohm for 20 on Via1), from the platform's setRC.tcl.
# Each cut layer gets the LEF's value back before extraction.
proc restore_via_resistance {lef_file} {
    set lef [open $lef_file]
    set layer ""
    set cut 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            puts [format "Via resistance: %-8s %6.2f ohm, LEF %6.2f ohm" $layer [$tech_layer getResistance] $ohms]
            $tech_layer setResistance $ohms
        }
    }
    close $lef
}

# The kit's rules hold a single RC corner. As in sign-off, the slow and fast
# corners scale its capacitance by 1.12 and 0.88 through C_UNIT and keep the
# extracted resistance. Returns the files by corner.
proc corner_spefs {nominal prefix} {
    set file [open $nominal]
    set text [read $file]
    close $file
    if {[string first "\n*C_UNIT 1 PF\n" $text] < 0} {
        error "$nominal has no '*C_UNIT 1 PF' line to scale"
    }
    set files {}
    dict for {corner scale} {slow 1.12 fast 0.88} {
        set name ${prefix}_$corner.spef
        set file [open $name w]
        puts -nonewline $file [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT $scale PF\n"] $text]
        close $file
        puts "SPEF: $corner corner, capacitance x $scale, [file tail $name]"
        dict set files $corner $name
    }
    return $files
}

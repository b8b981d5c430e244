# ==============================================================================
# macro_clock_on_leaf.tcl      Macro clock pins moved onto register leaves
# ==============================================================================

# Each macro takes its clock from the leaf net of the register behind its
# A_DOUT[0], so it no longer runs ahead of the registers. Repair buffers on
# the way to that register are passed through.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set leaf NULL
    set nets [list [[$inst findITerm {A_DOUT[0]}] getNet]]
    while {$leaf eq "NULL" && [llength $nets]} {
        set nets [lassign $nets net]
        foreach sink [$net getITerms] {
            set cell [$sink getInst]
            set pin [[$sink getMTerm] getName]
            if {$pin eq "D"} {
                set leaf [[$cell findITerm CLK] getNet]
                break
            }
            if {$pin eq "A" && [string match {sg13g2_buf_*} [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm X] getNet]
            }
        }
    }
    if {$leaf eq "NULL"} {
        error "no register behind [$inst getName]/A_DOUT\[0\]"
    }
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        [$iterm getNet] setDoNotTouch 0
        $leaf setDoNotTouch 0
        $iterm disconnect
        $iterm connect $leaf
    }
}

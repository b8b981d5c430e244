# ==============================================================================
# clock_prepare.tcl            Macro clock pins off the tree builder
# ==============================================================================

# The tree builder would balance the macro clock pins with the registers.
# They are disconnected here and hung on the built tree ahead of the
# registers by clock_macros.tcl
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK A_BIST_CLK} {
        set pin [$inst findITerm $name]
        if {[$pin getNet] eq "NULL"} {
            error "[$inst getName]/$name has no clock"
        }
        lappend ::macro_clock_pins [list $inst $name [[$pin getNet] getName]]
        $pin disconnect
    }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins set aside"

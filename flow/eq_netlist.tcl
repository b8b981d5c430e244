# ==============================================================================
# eq_netlist.tcl               Placed netlist without the scan outputs
# ==============================================================================

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

# The RTL drives the scan outputs low and the chains drive them in the
# layout, so they leave the copy that is compared
set block [ord::get_db_block]
set removed 0
foreach port [$block getBTerms] {
    if {[string match {scan_out*} [$port getName]]} {
        odb::dbBTerm_destroy $port
        incr removed
    }
}
puts "Equivalence netlist: $removed scan outputs removed"

write_verilog $::env(NETLIST_OUT)

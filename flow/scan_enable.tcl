# ==============================================================================
# scan_enable.tcl              Buffer tree for the scan enable pins
# ==============================================================================

# Left to repair, scan_en became chains of up to twenty buffers sized for
# the 20 ns bound, and its deepest pin switched 10 ns after the port. The
# pins get a tree of clusters of eight, built as the reset trees are, and
# its trunk buffers keep their drive, so that every pin switches within a
# few nanoseconds at either corner. The leaf buffers are left to sizing.
set block [ord::get_db_block]
set first [expr {$::reset_buffers + 1}]
set ::trunk_buffers {}
set trees 0
foreach net [$block getNets] {
    set enables [lmap pin [$net getITerms] {
        expr {[[$pin getMTerm] getName] eq "SCE" ? $pin : [continue]}
    }]
    if {[llength $enables] <= 64} continue
    [drive $enables scan_enable_tree] connect $net
    incr trees
    puts [format "Scan enable tree: %s drives %d scan enable pins through a tree" [$net getName] [llength $enables]]
}
if {$trees != 1} {
    error "found $trees nets with more than 64 scan enable pins, not one"
}
foreach buffer $::trunk_buffers {
    $buffer setDoNotTouch 1
}
global_connect
puts [format "Scan enable tree: %d buffers, %d of them trunk buffers kept as built" \
    [expr {$::reset_buffers - $first + 1}] [llength $::trunk_buffers]]

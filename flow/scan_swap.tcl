# ==============================================================================
# scan_swap.tcl                Swap flip-flops for their scan twins
# ==============================================================================

source [file join [file dirname [info script]] scan_twins.tcl]

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

# The masters differ in pin count, so each flop is rebuilt under its own name.
# SCD is looped back to the flop's own output until the chains are stitched.
set swapped 0
foreach {inst twin} [scan_twins] {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    set output [expr {[dict exists $nets Q] ? [dict get $nets Q] : [dict get $nets Q_N]}]
    [$scan findITerm SCD] connect $output
    incr swapped
}
puts "Scan swap: $swapped flip-flops replaced by scan flops"

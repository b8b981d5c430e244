# ==============================================================================
# reset_trees.tcl              Buffer trees for the reset nets
# ==============================================================================

# Left to repair, a reset net of several hundred registers along a channel
# became a chain of some forty buffers, whose extracted delay was 2 ns over
# the estimate at global route. Every net with more than 64 reset pins gets
# a tree of clusters of eight instead, which repair then only sizes.
set block [ord::get_db_block]
set db    [ord::get_db]
set ::leaf_master  [$db findMaster sg13g2_buf_4]
set ::trunk_master [$db findMaster sg13g2_buf_8]
set ::reset_buffers 0
set ::trunk_buffers {}

proc pin_point {pin} {
    set box [$pin getBBox]
    list [$box xCenter] [$box yCenter]
}

proc centre {pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [pin_point $pin] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# Groups of at most size pins, cut across the longer side at a multiple of
# size, so that every group but one is full
proc clusters {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex [pin_point $pin] 0}]
    set ys [lmap pin $pins {lindex [pin_point $pin] 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set keyed [lmap pin $pins {list [lindex [pin_point $pin] $axis] $pin}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set cut [expr {$size * int(ceil([llength $sorted] / (2.0 * $size)))}]
    concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $size] [clusters [lrange $sorted $cut end] $size]
}

# A buffer amid the pins that drives them; returns its input
proc buffer_group {pins master prefix} {
    set block [ord::get_db_block]
    set name "${prefix}_[incr ::reset_buffers]"
    set buffer [odb::dbInst_create $block $master $name]
    lassign [centre $pins] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
    }
    if {$master eq $::trunk_master} {
        lappend ::trunk_buffers $buffer
    }
    $buffer findITerm A
}

# Leaves of eight pins, then levels of eight buffers up to one root, whose
# input is returned
proc drive {pins {prefix reset_tree}} {
    set master $::leaf_master
    while {1} {
        set inputs [lmap group [clusters $pins 8] {buffer_group $group $master $prefix}]
        if {[llength $inputs] == 1} {
            return [lindex $inputs 0]
        }
        set pins $inputs
        set master $::trunk_master
    }
}

set trees 0
foreach net [$block getNets] {
    set resets [lmap pin [$net getITerms] {
        expr {[[$pin getMTerm] getName] eq "RESET_B" ? $pin : [continue]}
    }]
    if {[llength $resets] <= 64} continue
    [drive $resets] connect $net
    incr trees
    puts [format "Reset trees: %s drives %d reset pins through a tree" [$net getName] [llength $resets]]
}
global_connect
puts "Reset trees: $trees nets, $::reset_buffers buffers"

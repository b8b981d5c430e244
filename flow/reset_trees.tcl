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

# Halves of a set of pins, cut across its longer side
proc halves {pins} {
    set xs [lmap pin $pins {lindex [pin_point $pin] 0}]
    set ys [lmap pin $pins {lindex [pin_point $pin] 1}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set keyed [lmap pin $pins {list [lindex [pin_point $pin] $axis] $pin}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set middle [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

# Up to count groups, the largest cut in half each time
proc groups {pins count} {
    set parts [list $pins]
    while {[llength $parts] < $count} {
        set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts]
        set largest [lindex $parts 0]
        if {[llength $largest] < 2} break
        set parts [concat [lrange $parts 1 end] [halves $largest]]
    }
    return $parts
}

# A buffer amid the pins that drives them, behind a tree of buffers where
# they are more than eight; returns the input of that buffer
proc drive {pins} {
    if {[llength $pins] > 8} {
        set count [expr {min(8, ([llength $pins] + 7) / 8)}]
        set inputs [lmap part [groups $pins $count] {drive $part}]
        set master $::trunk_master
    } else {
        set inputs $pins
        set master $::leaf_master
    }
    set block [ord::get_db_block]
    set name "reset_tree_[incr ::reset_buffers]"
    set buffer [odb::dbInst_create $block $master $name]
    lassign [centre $inputs] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    foreach pin $inputs {
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
    }
    $buffer findITerm A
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

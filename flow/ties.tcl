# ==============================================================================
# ties.tcl                     Tie cells shared by neighbouring pins
# ==============================================================================

# Repair gave each macro bit-mask pin a tie of its own (2,048 in r54) and
# regroups other ties by its own rule, but leaves a tie and its net under
# dont_touch as they are. The ties are therefore rebuilt here, after global
# placement, since the pins are grouped by where their cells lie, and kept.
set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set fanout $::env(TFM_TIE_FANOUT)
set reach  [expr {round($::env(TFM_TIE_REACH) * $dbu)}]
set ::tie_masters [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter]
}

# ------------------------------------------------------------------------------
# Tied pins
# ------------------------------------------------------------------------------

# Ties under dont_touch (the spares') and ties of ports stay as they are
set edge_pins {}
set other_pins [dict create 1 {} 0 {}]
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set value [expr {$master eq [dict get $::tie_masters 1] ? 1 : ($master eq [dict get $::tie_masters 0] ? 0 : -1)}]
    if {$value < 0 || [$inst isDoNotTouch]} continue
    set net [[output_pin $inst] getNet]
    if {$net ne "NULL" && ([$net isDoNotTouch] || [llength [$net getBTerms]])} continue
    set loads {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        set load [$iterm getInst]
        set bus [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]
        if {[[$load getMaster] isBlock] && $bus in $::env(TFM_TIE_EDGE_PINS)} {
            dict lappend edge_pins [list $value $load] $iterm
        } else {
            dict lappend other_pins $value $iterm
        }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr removed
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Fixed and firm cells by row, so that a new tie lands on a free site. Cells
# only placed are left to legalization
set ::taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::tie_width  [[dict get $::tie_masters 1] getWidth]
set tie_width    $::tie_width

# Nearest free site to x in one row, or {} where the row has none
proc free_x {row x} {
    global taken site_width tie_width
    set box [$row getBBox]
    set low  [$box xMin]
    set high [expr {[$box xMax] - $tie_width}]
    if {$high < $low} {
        return {}
    }
    set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
    set start [expr {$low + round(double(min(max($x, $low), $high) - $low) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width <= $high - $low} {incr step} {
        foreach candidate [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
            if {$candidate < $low || $candidate > $high} continue
            set clear 1
            foreach span $spans {
                if {$candidate < [lindex $span 1] && $candidate + $tie_width > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    return {}
}

# The free site nearest to (x, y) among rows, each of which is priced by
# its distance from y
proc place_tie {inst rows x y status} {
    global taken tie_width
    set best {}
    foreach row $rows {
        set box [$row getBBox]
        set row_cost [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {[llength $best] && $row_cost >= [lindex $best 0]} continue
        set site [free_x $row $x]
        if {$site eq ""} continue
        set cost [expr {$row_cost + abs($site - $x)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $row $site]
        }
    }
    if {![llength $best]} {
        error "no free site for [$inst getName]"
    }
    lassign $best cost row site
    set y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $site $y
    $inst setPlacementStatus $status
    dict lappend taken $y [list $site [expr {$site + $tie_width}]]
}

proc new_tie {value name pins} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [dict get $::tie_masters $value] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [output_pin $inst] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    return $inst
}

# ------------------------------------------------------------------------------
# Bit-mask pins at the macro edges
# ------------------------------------------------------------------------------

# Runs of neighbouring pins along the edge, as even as the fanout allows.
# Each tie is fixed in the nearest free site outside the halo, across from
# the middle of its run, and so stays off the wiring of the other runs
set edge_ties 0
set edge_loads 0
set longest 0
set index 0
set keys [lmap key [dict keys $edge_pins] {list [[lindex $key 1] getName] [lindex $key 0] $key}]
foreach item [lsort -index 0 [lsort -integer -decreasing -index 1 $keys]] {
    lassign $item macro_name value key
    set macro [lindex $key 1]
    set box [$macro getBBox]
    set pins [lsort -integer -index 0 [lmap iterm [dict get $edge_pins $key] {
        list [lindex [pin_point $iterm] 0] $iterm
    }]]
    set pin_y [lindex [pin_point [lindex $pins 0 1]] 1]
    set below [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])}]
    if {abs($pin_y - ($below ? [$box yMin] : [$box yMax])) > min([$box dx], [$box dy]) / 4} {
        error "tied pins of $macro_name lie on no horizontal edge"
    }
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        if {($below && [$row_box yMax] <= [$box yMin]) || (!$below && [$row_box yMin] >= [$box yMax])} {
            lappend rows $row
        }
    }

    set count [llength $pins]
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set first 0
    for {set group 0} {$group < $groups} {incr group} {
        set size [expr {($count - $first + $groups - $group - 1) / ($groups - $group)}]
        set run [lrange $pins $first [expr {$first + $size - 1}]]
        incr first $size
        set west [lindex $run 0 0]
        set east [lindex $run end 0]
        set middle [expr {($west + $east) / 2}]
        set tie [new_tie $value "tie_macro_${index}_$group" [lmap pin $run {lindex $pin 1}]]
        place_tie $tie $rows [expr {$middle - $tie_width / 2}] $pin_y FIRM
        set tie_x [expr {[[$tie getBBox] xMin] + $tie_width / 2}]
        set longest [expr {max($longest, abs($tie_x - $west), abs($tie_x - $east))}]
        incr edge_ties
        incr edge_loads $size
    }
    incr index
}

# ------------------------------------------------------------------------------
# Other tied pins by distance
# ------------------------------------------------------------------------------

# From the west, each tie takes the first free pin and its nearest free
# neighbours, up to the fanout and while every pin lies within the reach of
# their centre, where the tie is placed for legalization
proc centre {points} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
}

proc spread {points} {
    lassign [centre $points] x y
    set most 0
    foreach point $points {
        set most [expr {max($most, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    return $most
}

set all_rows [$block getRows]
set shared_ties 0
set shared_loads 0
set farthest 0
dict for {value iterms} $other_pins {
    set free [lsort -integer -index 0 [lmap iterm $iterms {concat [pin_point $iterm] [list $iterm]}]]
    while {[llength $free]} {
        lassign [lindex $free 0] seed_x seed_y
        set near {}
        foreach point $free {
            set distance [expr {abs([lindex $point 0] - $seed_x) + abs([lindex $point 1] - $seed_y)}]
            if {$distance <= 2 * $reach} {
                lappend near [list $distance $point]
            }
        }
        set group [lmap item [lrange [lsort -integer -index 0 $near] 0 [expr {$fanout - 1}]] {lindex $item 1}]
        while {[spread $group] > $reach} {
            set group [lrange $group 0 end-1]
        }
        set free [lmap point $free {if {$point in $group} continue; set point}]

        set tie [new_tie $value "tie_shared_$shared_ties" [lmap point $group {lindex $point 2}]]
        lassign [centre $group] x y
        set rows [lrange [lsort -integer -index 0 [lmap row $all_rows {
            set box [$row getBBox]
            list [expr {abs([$box yMin] - $y) + max(0, [$box xMin] - $x, $x - [$box xMax])}] $row
        }]] 0 7]
        place_tie $tie [lmap row $rows {lindex $row 1}] [expr {$x - $tie_width / 2}] $y PLACED
        set farthest [expr {max($farthest, [spread $group])}]
        incr shared_ties
        incr shared_loads [llength $group]
    }
}

# Supplies of the new ties
global_connect

puts [format "Ties: %d removed; %d bit-mask pins on %d ties at the macro edges (farthest pin %.1f um); %d other pins on %d shared ties (reach %.1f um)" \
    $removed $edge_loads $edge_ties [expr {double($longest) / $dbu}] $shared_loads $shared_ties [expr {double($farthest) / $dbu}]]

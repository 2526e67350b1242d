# Recursive bisection of pins into groups, for the top's planned buffer trees
# (scan_en_tree.tcl after global placement, fanout_split.tcl before the tree)

# the items' groups of at most cap, each group a list of {iterm x y}: split
# along the longer side at a multiple of cap, so that groups come out full
proc bisect_groups {items cap} {
    set count [llength $items]
    if {$count <= $cap} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set groups [expr {($count + $cap - 1) / $cap}]
    set split [expr {(($groups + 1) / 2) * $cap}]
    return [concat [bisect_groups [lrange $sorted 0 [expr {$split - 1}]] $cap] \
                   [bisect_groups [lrange $sorted $split end] $cap]]
}

# a pin as {iterm x y}, at its shapes' centre or else at its cell's centre
proc bisect_pin_item {iterm} {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $iterm $x $y]
}

# the centre of a group's pins, in database units
proc bisect_centre {group} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    return [list [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]]
}

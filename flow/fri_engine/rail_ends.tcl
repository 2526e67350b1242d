# Vias for the spine's outermost rails
#
# The core grid keeps a row's halo clear of the lanes, and its M5 straps stop
# at the via stack of the last rail inside that halo. The spine's first and
# last rows stand in the halo, so their outer rails (VDD at both ends in pass
# 4) reach the grid only where a channel's straps cross them: four vias over
# 711 um. A cell 172 um from the nearest one read 122.98% of drop at sign-off,
# and the flow's own drop analysis a node below 0 V.
#
# rail_ends_connect copies, for each outer rail that has fewer via stacks than
# the rail of its own net two rows inwards, that rail's via stacks (vias and
# their small patches) onto the outer rail, and extends each M5 strap over
# the new stack. It returns the number of stacks added.
#
# Since the edge strips got rows (pass 5), the block's outermost rows are the
# strips' and no longer the spine's. The outer rails are therefore taken at
# both edges of every band of full-width rows: the south strip, the spine and
# the north strip. On pass 6 the spine's two outer VDD rails (y 128.79 and
# 234.63 um) had 22 via shapes against 403 on the rails two rows in, and the
# trial sign-off read 30.9% of drop on VDD at a cell of the south one.

# {yMin yMax} of every band of rows that cover at least half the core's width
proc rail_ends_bands {block} {
    set core [$block getCoreArea]
    set half [expr {([$core xMax] - [$core xMin]) / 2}]
    set width [dict create]
    set top [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict incr width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
        dict set top [$box yMin] [$box yMax]
    }
    set bands {}
    set low ""
    set high ""
    foreach y [lsort -integer [dict keys $width]] {
        if {[dict get $width $y] < $half} {
            continue
        }
        if {$low ne "" && $y == $high} {
            set high [dict get $top $y]
            continue
        }
        if {$low ne ""} {
            lappend bands [list $low $high]
        }
        set low $y
        set high [dict get $top $y]
    }
    if {$low ne ""} {
        lappend bands [list $low $high]
    }
    return $bands
}

proc rail_ends_box_name {box} {
    set via [$box getTechVia]
    if {$via ne "NULL"} {
        return [$via getName]
    }
    set via [$box getBlockVia]
    if {$via ne "NULL"} {
        return [$via getName]
    }
    return [[$box getTechLayer] getName]
}

proc rail_ends_connect {} {
    set block [ord::get_db_block]
    set pitch 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pitch [expr {[$box yMax] - [$box yMin]}]
        break
    }
    if {$pitch == 0} {
        utl::error FLW 950 "rail_ends: the block has no rows"
    }
    set bands [rail_ends_bands $block]
    if {![llength $bands]} {
        utl::error FLW 1045 "rail_ends: no band of full-width rows"
    }
    set outers {}
    set steps {}
    foreach band $bands {
        lassign $band low high
        lappend outers $low $high
        lappend steps [expr {2 * $pitch}] [expr {-2 * $pitch}]
    }
    utl::info FLW 1046 "rail_ends: [llength $bands] bands of full-width rows, outer rails at [lmap y $outers {format %.3f [expr {$y / 1000.0}]}] um"
    set added 0
    foreach outer $outers step $steps {
        set inner [expr {$outer + $step}]
        foreach net_name {VDD VSS} {
            set net [$block findNet $net_name]
            set stacks [dict create $outer {} $inner {}]
            set m5 {}
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                    set width [expr {[$box xMax] - [$box xMin]}]
                    if {[$box isVia] || $width < 1000} {
                        foreach y [list $outer $inner] {
                            if {$cy == $y} {
                                dict lappend stacks $y $box
                            }
                        }
                    }
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                        lappend m5 $box
                    }
                }
            }
            set n_outer [llength [dict get $stacks $outer]]
            set n_inner [llength [dict get $stacks $inner]]
            if {$n_inner == 0 || $n_outer >= $n_inner} {
                continue
            }
            set swire [odb::dbSWire_create $net ROUTED]
            set dy [expr {$outer - $inner}]
            set copied 0
            foreach box [dict get $stacks $inner] {
                if {[$box isVia]} {
                    lassign [$box getViaXY] x y
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    odb::dbSBox_create $swire $via $x [expr {$y + $dy}] [$box getWireShapeType]
                    if {[string match VIA45* [rail_ends_box_name $box]]} {
                        incr copied
                        # the strap over this stack, stretched to cover the new one
                        foreach strap $m5 {
                            if {[$strap xMin] <= [$box xMin] && [$strap xMax] >= [$box xMax]
                                && [$strap yMin] <= [$box yMax] && [$strap yMax] >= [$box yMin]} {
                                if {$dy < 0} {
                                    odb::dbSBox_create $swire [$strap getTechLayer] [$strap xMin] \
                                        [expr {[$box yMin] + $dy}] [$strap xMax] [expr {[$strap yMin] + 1}] STRIPE
                                } else {
                                    odb::dbSBox_create $swire [$strap getTechLayer] [$strap xMin] \
                                        [expr {[$strap yMax] - 1}] [$strap xMax] [expr {[$box yMax] + $dy}] STRIPE
                                }
                                break
                            }
                        }
                    }
                } else {
                    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $dy}] \
                        [$box xMax] [expr {[$box yMax] + $dy}] [$box getWireShapeType]
                }
            }
            utl::info FLW 951 [format "rail_ends: %s rail at y %.3f um had %d via shapes, the rail two rows in %d; %d stacks copied" \
                $net_name [expr {$outer / 1000.0}] $n_outer $n_inner $copied]
            incr added $copied
        }
    }
    return $added
}

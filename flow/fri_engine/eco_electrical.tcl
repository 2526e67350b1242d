# Slew and capacitance repair in the top's ECO stage
#
# The pass-4 sign-off run on the final layout counted 8,839 pins over the
# 320 ps slew limit at SS and 4 output buffers over their capacitance limit:
# - scan_en's 7,904 scan enables. Pass 4's flow held scan_en by case
#   analysis, so they hung on the port unbuffered. The flow's SDC now leaves
#   it free and placement builds its tree; the ECO mends that tree.
# - output buffers at column outputs, whose port net crosses a lane.
# - input buffers at column inputs, whose port net ran from the pin along the
#   edge and up a channel. Their buffers now stand at the pins in the edge
#   strips.
# - about 190 nets, 187 of them repeaters on those same port nets, which the
#   strips also remove, and long nets inside the spine.
#
# eco_electrical runs after the ECO's incremental global route has started.
# It sizes up the output buffers and wire drivers that miss a limit, frees
# scan_en from any case analysis, and runs repair_design on scan_en's tree
# and the internal nets below, all other nets kept out. The limits are taken
# with a margin of 10%, since the new nets' parasitics are placement
# estimates until the ECO's route is extracted. An internal net of at most
# eco_electrical_wire_loads loads whose driver is no buffer is left as it is.
#
# Internal nets over a limit. A first version repaired every one of them
# with -max_wire_length 60: repair_design put 2,931 buffers on 190 nets, the
# setup repair that followed started from -228.9 ps (it had been -136.2) and
# the ECO's extraction after its route read -344.9 ps. Buffers on a wire that
# crosses a lane can only stand beyond the lane, as in pass 3. So a net whose
# pins span a lane, or that has at most eco_electrical_wire_loads loads, gets
# a larger driver when that is a buffer; the other internal nets, inside the
# spine or a strip, go to repair_design with scan_en's tree. The clean build
# of pass 8 left 143 pins over the limit at SS: 135 on one select net of 135
# AO22 loads in a 20 x 15 um patch behind a BUFx10 (53 ps at the driver, 492
# ps at the far loads, so a larger driver does not mend it), the rest on the
# wires from the edge strips' buffers over a lane to the spine's edge.
set ::eco_electrical_margin 10
set ::eco_electrical_wire_loads 4

# the pins over a limit, as report_check_types lists them
proc eco_electrical_violators {} {
    set text [sta::with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -violators
    }]
    # Ports are left out: the limit set on the design for the margin binds
    # them too, where sign-off sets none.
    set pins {}
    foreach line [split $report "\n"] {
        if {[string match "*(VIOLATED)" [string trim $line]]} {
            set name [lindex $line 0]
            if {[string first / $name] >= 0} {
                lappend pins $name
            }
        }
    }
    return [lsort -unique $pins]
}

# the odb net of a pin name as STA prints it: instance/pin or a port
proc eco_electrical_net {block name} {
    set slash [string last / $name]
    if {$slash < 0} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
        }
        if {$bterm eq "NULL"} {
            utl::error FLW 960 "eco_electrical: no port $name"
        }
        return [$bterm getNet]
    }
    # the database escapes the brackets in some names that STA prints bare
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 961 "eco_electrical: no instance for $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        utl::error FLW 962 "eco_electrical: no pin $name"
    }
    return [$iterm getNet]
}

proc eco_electrical_is_clock {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# the violators' nets, sorted into output port nets, input port nets,
# clock nets and the rest
proc eco_electrical_sort {block} {
    set sorted [dict create output {} input {} clock {} internal {}]
    foreach name [eco_electrical_violators] {
        set net [eco_electrical_net $block $name]
        if {$net eq "NULL"} {
            continue
        }
        set kind internal
        if {[eco_electrical_is_clock $net]} {
            set kind clock
        } else {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    set kind output
                } else {
                    set kind input
                }
            }
        }
        dict set sorted $kind [$net getName] $net
    }
    return $sorted
}

# the lanes' outlines, as {x0 y0 x1 y1} in database units
proc eco_electrical_lane_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fri_lane"} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $boxes]} {
        utl::error FLW 1058 "eco_electrical: no lane found"
    }
    return $boxes
}

# 1 when the net's pins lie on both sides of a lane, or on a lane itself:
# the box of its pins overlaps a lane's outline
proc eco_electrical_spans_lane {net boxes} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} {
        return 0
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach box $boxes {
        lassign $box lx0 ly0 lx1 ly1
        if {$x0 < $lx1 && $x1 > $lx0 && $y0 < $ly1 && $y1 > $ly0} {
            return 1
        }
    }
    return 0
}

proc eco_electrical_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set ::eco_electrical_buffers {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}

proc eco_electrical_upsize {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> drive f flavour]} {
        return 0
    }
    foreach size $::eco_electrical_buffers {
        regexp {^BUFx([0-9]+)} $size -> size_drive
        if {$size_drive > $drive} {
            set new [[ord::get_db] findMaster ${size}_$flavour]
            if {$new eq "NULL"} {
                utl::error FLW 963 "eco_electrical: no master ${size}_$flavour"
            }
            $inst setPlacementStatus PLACED
            replace_cell [$inst getName] ${size}_$flavour
            return 1
        }
    }
    return 0
}

proc eco_electrical {} {
    set block [ord::get_db_block]
    set margin $::eco_electrical_margin
    set scan_en [get_ports scan_en]
    unset_case_analysis $scan_en
    set limit [expr {320.0 * (100 - $margin) / 100}]
    set_max_transition $limit [current_design]

    # output buffers and the buffers that drive a wire first, since a larger
    # one loads its own driver more
    set lanes [eco_electrical_lane_boxes $block]
    set wires 0
    set outputs_sized 0
    for {set round 1} {$round <= 3} {incr round} {
        set sorted [eco_electrical_sort $block]
        set outputs [dict get $sorted output]
        set sized 0
        foreach net [dict values $outputs] {
            incr sized [eco_electrical_upsize $net]
        }
        set wire_sized 0
        foreach net [dict values [dict get $sorted internal]] {
            if {[eco_electrical_spans_lane $net $lanes] || [eco_electrical_loads $net] <= $::eco_electrical_wire_loads} {
                incr wire_sized [eco_electrical_upsize $net]
            }
        }
        incr wires $wire_sized
        incr outputs_sized $sized
        utl::info FLW 964 [format "eco_electrical round %d: %d output, %d input, %d clock, %d internal nets over a limit; %d output buffers and %d wire drivers sized up" \
            $round [dict size $outputs] [dict size [dict get $sorted input]] [dict size [dict get $sorted clock]] \
            [dict size [dict get $sorted internal]] $sized $wire_sized]
        if {$sized == 0 && $wire_sized == 0} {
            break
        }
    }

    # A cell swapped by replace_cell leaves the resizer's parasitics
    # inconsistent with the SPEF read over its estimates, and repair_design
    # then stops (EST-0104): they are set up again as the ECO first made them.
    if {$wires + $outputs_sized > 0} {
        eco_top_reread_parasitics
    }

    # the internal nets that stay over a limit inside the spine or a strip
    # join scan_en's tree in the repair
    set internal {}
    set left_spanning 0
    foreach net [dict values [dict get [eco_electrical_sort $block] internal]] {
        if {[eco_electrical_spans_lane $net $lanes]} {
            incr left_spanning
        } elseif {[eco_electrical_loads $net] > $::eco_electrical_wire_loads} {
            lappend internal $net
        }
    }
    utl::info FLW 1059 "eco_electrical: [llength $internal] internal nets inside the spine or a strip to repair, $left_spanning over a lane left to their drivers"

    # repair_design on scan_en's tree alone: its port net and every net
    # behind the tree's buffers and inverters
    set repair [dict create]
    set pending [list [[$block findBTerm scan_en] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $repair [$net getName]]} {
            continue
        }
        dict set repair [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    foreach net $internal {
        dict set repair [$net getName] $net
    }
    set kept {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $repair [$net getName]]} {
            continue
        }
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend kept $net
        }
    }
    set freed {}
    foreach net [dict values $repair] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend freed $net
        }
    }
    utl::info FLW 965 "eco_electrical: repair_design on [dict size $repair] nets (scan_en's tree and [llength $internal] internal), [llength $kept] other nets kept out"
    set locked [eco_top_unlock]
    # The nets that the repair makes or changes get placement estimates
    # (eco_top_repair_parasitics); up to pass 6 they had none (EST-0027: wire
    # loads), and the tree met the limits only in the repair's own view, 6,041
    # enables over the slew limit at SS in pass 6's trial sign-off. Fanout and
    # wire length stay bounded as well. scan_en is held constant in every mode that
    # sign-off times, so its tree's delay does not count.
    set_max_fanout 16 [current_design]
    repair_design -slew_margin $margin -cap_margin $margin -max_wire_length 60 -verbose
    eco_top_relock $locked
    foreach net $kept {
        $net setDoNotTouch 0
    }
    foreach net $freed {
        $net setDoNotTouch 1
    }

    set sorted [eco_electrical_sort $block]
    utl::info FLW 966 [format "eco_electrical after repair: %d output, %d input, %d clock, %d internal nets over %.0f ps or a capacitance limit" \
        [dict size [dict get $sorted output]] [dict size [dict get $sorted input]] [dict size [dict get $sorted clock]] \
        [dict size [dict get $sorted internal]] $limit]
    set_max_transition 320 [current_design]
    set_case_analysis 0 $scan_en
}

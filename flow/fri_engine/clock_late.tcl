# After the tree: late registers of an ungated tree tapped from an earlier net nearby

# Most of the spine's registers sit behind clock gates, so the few ungated
# ones (crossbar rx_valid and rx_kind, sequencer status, the hash stage's
# valid bits) are scattered along the lanes' edges, far from any ungated
# leaf. The tree builder reached them over long wires that repair then
# buffered: on the pass-4 tree, crossbar u_xbar.rx_valid[0] took its clock
# through 270 um of wire and three buffers after a level-1 node and arrived at
# 675 ps (SS), 120 ps after the registers' median of 556, and the hash stage's
# stage_valid at 454 ps against 328 in clk_fabric. Buffers of their own at
# their old leaf (clock_reach.tcl) did not help, since the wire above is the
# delay.
#
# Here every register of an ungated tree that arrives more than late_ps after
# the ENGINE_BALANCE_PERCENTILE of that clock's leaf means is moved, with those
# of its leaf within reach_um, onto a buffer of its own at their centre. The
# buffer is fed from a pin of the same ungated tree (a buffer's input, a clock
# gate's clock or a register) whose clock arrives at least early_ps before that
# percentile. The new buffer's clock is estimated as the pin's arrival plus
# lead_ps for the buffer and wire. Of the pins within tap_um of the centre,
# those whose estimate is not after the percentile come first, and of them the
# one nearest to it in time wins (else the earliest estimate); where no pin is
# that near, the nearest pin whose estimate is not after the percentile.
# clk_core's balancing then delays the new buffers like any early leaf; the
# other clocks get delay buffers here, ENGINE_BALANCE_STEP_PS apiece. On the
# pass-4 placement, taps chosen by distance alone came up to 200 ps early, and
# the delay chains that the balancing put ahead of them overshot by up to 70 ps;
# taps chosen by time alone lay up to 360 um away and came 370 ps later than
# such an estimate. Buffers left without a sink are removed.
set late_ps 30.0
set lead_ps 25.0
set early_ps 10.0
set tap_um 60
set late_reach_um 40
set late_percentile $::env(ENGINE_BALANCE_PERCENTILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# {root_net_name gated}: the net that a clock net hangs from through buffers
# and inverters, and whether a clock gate stands on the way
proc late_root {net} {
    set gated 0
    for {set depth 0} {$depth < 128} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list [$net getName] $gated]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master] && [$inst findITerm A] ne "NULL"} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list [$net getName] $gated]
        }
        if {$net eq "NULL"} {
            return [list "" $gated]
        }
    }
    return [list "" $gated]
}

proc late_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# clock arrival at a pin at SS in ps, or "" where none is found
proc late_arrival {iterm clock} {
    set pin [sta::find_pin [$iterm getName /]]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock slow]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times $clock slow]]
}

# whether key a sorts before key b, element by element
proc late_before {a b} {
    foreach x $a y $b {
        if {$x < $y} {
            return 1
        }
        if {$x > $y} {
            return 0
        }
    }
    return 0
}

# removes clock buffers and inverters that drive nothing, up the tree; returns their count
proc late_remove_idle {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                continue
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
    }
    return $removed
}

estimate_parasitics -placement
# arrivals at inner pins are read from the timing graph, which this brings up to date
sta::worst_slack_cmd max
set late_all [::clock_arrival::latencies [::clock_arrival::macros]]
set late_reach [expr {$late_reach_um * $dbu}]
set late_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set late_count 0
set late_name 0
set late_moved 0
set late_roots {}
foreach clock [dict keys $late_all] {
    # leaf means, and each register's arrival, net and tree
    set arrivals {}
    set leaf_times {}
    dict for {pin corners} [dict get $late_all $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        set time [sta::time_sta_ui [dict get $corners slow]]
        dict set arrivals $iterm $time
        dict lappend leaf_times [$iterm getNet] $time
    }
    set means {}
    dict for {net times} $leaf_times {
        lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set means [lsort -real $means]
    set target [lindex $means [expr {int($late_percentile * ([llength $means] - 1))}]]
    # clk_core's balancing delays its leaves to the target; the other clocks
    # are aimed at their registers' median here
    if {$clock eq "clk_core"} {
        set aim $target
    } else {
        set sorted [lsort -real [dict values $arrivals]]
        set aim [lindex $sorted [expr {[llength $sorted] / 2}]]
    }
    set new_buffers {}

    # late registers of ungated trees, by leaf net
    set late {}
    dict for {iterm time} $arrivals {
        if {$time <= $target + $late_ps} {
            continue
        }
        set net [$iterm getNet]
        lassign [late_root $net] root gated
        if {$gated || $root eq ""} {
            continue
        }
        dict lappend late $net [list $iterm $time $root]
    }
    if {![dict size $late]} {
        utl::info FLW 974 [format "%s: no ungated register after %.1f ps (SS)" $clock [expr {$target + $late_ps}]]
        continue
    }

    # taps: pins of the same ungated trees whose clock comes early enough
    set taps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [dict exists $late $net]} {
            continue
        }
        lassign [late_root $net] root gated
        if {$gated || $root eq ""} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set time [late_arrival $iterm $clock]
            if {$time eq "" || $time > $target - $early_ps} {
                continue
            }
            lassign [late_xy $iterm] x y
            lappend taps [list $root $net $x $y $time]
        }
    }

    utl::info FLW 971 [format "%s: %d pins of ungated trees at least %.1f ps before %.1f (SS)" $clock [llength $taps] $early_ps $target]
    set first_time 1e9
    set last_time 0
    dict for {net entries} $late {
        # groups of the leaf's late registers within reach of the group's first
        set groups {}
        foreach entry $entries {
            lassign $entry iterm time root
            set first_time [expr {min($first_time, $time)}]
            set last_time [expr {max($last_time, $time)}]
            lassign [late_xy $iterm] x y
            set placed 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [lindex $groups $i] first_x first_y sinks
                if {abs($x - $first_x) + abs($y - $first_y) <= $late_reach} {
                    lappend sinks [list $iterm $x $y]
                    lset groups $i [list $first_x $first_y $sinks]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $x $y [list [list $iterm $x $y]]]
            }
        }
        foreach group $groups {
            lassign $group first_x first_y sinks
            set sum_x 0
            set sum_y 0
            foreach sink $sinks {
                lassign $sink iterm x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set centre_x [expr {round($sum_x / double([llength $sinks]))}]
            set centre_y [expr {round($sum_y / double([llength $sinks]))}]
            set best ""
            set best_key {}
            foreach tap $taps {
                lassign $tap tap_root tap_net tap_x tap_y tap_time
                if {$tap_root ne $root} {
                    continue
                }
                set distance [expr {abs($tap_x - $centre_x) + abs($tap_y - $centre_y)}]
                set near [expr {$distance <= $tap_um * $dbu}]
                set estimate [expr {$tap_time + $lead_ps}]
                set fits [expr {$estimate <= $aim}]
                # near first, then fitting; among near ones the nearest to the aim
                # in time, among far ones the nearest in distance
                if {$near} {
                    set order [expr {$fits ? $aim - $estimate : $estimate}]
                } else {
                    set order $distance
                }
                set key [list [expr {-$near}] [expr {-$fits}] $order $distance]
                if {$best eq "" || [late_before $key $best_key]} {
                    set best $tap
                    set best_key $key
                    set best_distance $distance
                    set best_estimate $estimate
                }
            }
            if {$best eq ""} {
                utl::warn FLW 975 "[llength $sinks] late registers of [$net getName] have no earlier pin of their tree"
                continue
            }
            lassign $best tap_root tap_net tap_x tap_y tap_time
            while {[$block findInst clkbuf_late_$late_name] ne "NULL" || [$block findNet clknet_late_$late_name] ne "NULL"} {
                incr late_name
            }
            set buffer [odb::dbInst_create $block $late_buffer clkbuf_late_$late_name]
            set output [odb::dbNet_create $block clknet_late_$late_name]
            incr late_name
            $output setSigType CLOCK
            foreach sink $sinks {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $output
                incr late_moved
            }
            [$buffer findITerm A] connect $tap_net
            [$buffer findITerm Y] connect $output
            # at the registers' centre, legalized by the balancing's placement
            $buffer setLocation $centre_x $centre_y
            $buffer setPlacementStatus PLACED
            lappend new_buffers [list $buffer $output]
            utl::info FLW 976 [format "%s: %d registers of %s at (%.1f %.1f) tapped from %s at %.1f ps, %.1f um away, estimate %.1f" \
                $clock [llength $sinks] [$net getName] [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
                [$tap_net getName] $tap_time [expr {$best_distance / double($dbu)}] $best_estimate]
            incr late_count
        }
    }
    # clocks without balancing: delay buffers ahead of each new buffer, to the aim
    if {$clock ne "clk_core" && [llength $new_buffers]} {
        estimate_parasitics -placement
        # arrivals at inner pins are read from the timing graph, which this brings up to date
        sta::worst_slack_cmd max
        set step $::env(ENGINE_BALANCE_STEP_PS)
        foreach entry $new_buffers {
            lassign $entry buffer output
            set times {}
            foreach iterm [$output getITerms] {
                if {![$iterm isOutputSignal]} {
                    set time [late_arrival $iterm $clock]
                    if {$time ne ""} {
                        lappend times $time
                    }
                }
            }
            if {![llength $times]} {
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set count [expr {int(round(($aim - $mean) / $step))}]
            if {$count <= 0} {
                continue
            }
            set input [$buffer findITerm A]
            lassign [$buffer getLocation] x y
            insert_delay [$input getNet] [list $input] $count $x [expr {$y + $dbu}] $::env(ENGINE_BALANCE_BUFFER)
            utl::info FLW 972 [format "%s: %s at %.1f ps (SS) delayed by %d buffers toward %.1f" $clock [$buffer getName] $mean $count $aim]
        }
    }
    utl::info FLW 977 [format "%s: late registers from %.1f to %.1f ps (SS) against %.1f at the %.0fth percentile of leaves" \
        $clock $first_time $last_time $target [expr {100 * $late_percentile}]]
}
set late_removed [late_remove_idle]
utl::info FLW 978 "$late_moved late registers on $late_count buffers of their own, $late_removed idle clock buffers removed"

# the result at SS, for the log
estimate_parasitics -placement
# arrivals at inner pins are read from the timing graph, which this brings up to date
sta::worst_slack_cmd max
set late_all [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock [dict keys $late_all] {
    set times {}
    dict for {pin corners} [dict get $late_all $clock] {
        lappend times [sta::time_sta_ui [dict get $corners slow]]
    }
    utl::info FLW 979 [format "%s: %d registers from %.1f to %.1f ps (SS) before balancing" $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

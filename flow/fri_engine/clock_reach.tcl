# After the tree: registers far from their leaf buffer get a buffer of their own

# The tree builder gathered scattered registers of the spine's ungated tree
# onto small leaves: in pass 3, crossbar rx_valid and sequencer registers
# stood 115 to 150 um from their leaf buffer and took their clock up to 110 ps
# after the bulk of the top's registers (541 to 573 ps at SS), which is more
# than the core skew that the hierarchy allows. Each register farther than
# reach_um (Manhattan) from its leaf buffer joins a group of such registers of
# the same leaf within reach_um of the group's first one; each group gets a
# buffer at its centre, driven from the leaf buffer's own input, so that it
# takes the leaf's place in the tree rather than adding a level. The
# balancing that follows treats the new buffers as leaves.
#
# Pass 8's sign-off read a clock slew of 68.4 ps at TT (at most 60) at
# u_seq.sts_read[7], 39.5 um from its leaf buffer, one of two pins over, at a
# reach of 40 um. Trial 8b at 30 um broke hold at the tree stage (-76.4 ps
# after its repair). Trial 9C at 35 um, from trial 9A's placement, put 56
# registers on 29 buffers (40 um: 49 on 25), left no register over 35 um
# from its leaf (40 um: 7), and its tree stage read +6.4 / +10.1 ps with 614
# hold buffers (40 um: +6.0 / +10.0, 592).
set reach_um 35
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$reach_um * $dbu}]

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set count 0
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
        continue
    }
    lassign [pin_xy $driver] driver_x driver_y
    # groups: {first_x first_y sinks}
    set groups {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock] || [regexp {^(BUF|CKINV|INV|ICG)} [$master getName]]} {
            continue
        }
        lassign [pin_xy $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
            continue
        }
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] first_x first_y sinks
            if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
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
    if {![llength $groups]} {
        continue
    }
    set feed [[$leaf findITerm A] getNet]
    foreach group $groups {
        lassign $group first_x first_y sinks
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_reach_$count]
        set reach_net [odb::dbNet_create $block clknet_reach_$count]
        $reach_net setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach sink $sinks {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $reach_net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr moved
        }
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $reach_net
        # at the sinks' centre, legalized by the balancing's placement
        $buffer setLocation [expr {round($sum_x / double([llength $sinks]))}] [expr {round($sum_y / double([llength $sinks]))}]
        $buffer setPlacementStatus PLACED
        incr count
    }
}
utl::info FLW 973 "$moved registers beyond $reach_um um of their leaf buffer now hang on $count buffers of their own"

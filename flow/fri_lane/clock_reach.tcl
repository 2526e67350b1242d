# After the tree: a buffer beside each group of clock sinks far from their driver

# The tree builder left four basis registers 80 um from their leaf buffer on
# the basis clock gate's branch, and their clock pins read 64.6 ps of slew at
# TT against sign-off's 60. Each clock net that has sinks more than
# LANE_CLOCK_REACH_UM (Manhattan) from its driver gets one buffer at the
# centre of those sinks, which then drives them alone. A buffer added below
# the leaf put one of them 56 ps after the mean at SS, past the 45 ps that
# sign-off allows a port register.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(LANE_CLOCK_REACH_UM) * $dbu}]

set far_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if {!$found} {
        lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set far {}
    foreach iterm [$net getITerms] {
        # registers only: the trunk's buffers and the clock gates stand far apart by design
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || [$master isBlock] || [regexp {^(BUF|CKINV|INV|ICG)} [$master getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            lappend far [list $iterm $x $y]
        }
    }
    if {[llength $far] > 0} {
        lappend far_nets [list $net $far]
    }
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set count 0
foreach entry $far_nets {
    lassign $entry net far
    set sum_x 0
    set sum_y 0
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_reach_$count]
    set reach_net [odb::dbNet_create $block clknet_reach_$count]
    $reach_net setSigType CLOCK
    foreach sink $far {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $reach_net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    # Driven from the leaf buffer's own input, the new buffer takes the leaf's
    # place in the tree rather than adding a level, so its registers stay near
    # the mean arrival that the port budgets count from.
    set feed $net
    set leaf [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$leaf getMaster] getName]]} {
        set feed [[$leaf findITerm A] getNet]
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $reach_net
    # at the sinks' centre, legalized with the rest after repair
    $buffer setLocation [expr {round($sum_x / double([llength $far]))}] [expr {round($sum_y / double([llength $far]))}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 971 "[llength $far] sinks of [$net getName] beyond [expr {$reach / $dbu}] um get clkbuf_reach_$count"
    incr count
}
utl::info FLW 972 "$count clock nets had sinks beyond [expr {$reach / $dbu}] um of their driver"

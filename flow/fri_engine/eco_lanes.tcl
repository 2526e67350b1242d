# The lanes' clock against the top's, in the top's ECO stage
#
# The tree stage sets the lanes' clock pins so that the lanes' registers
# (pin arrival plus the lane's own mean latency, from its views) meet the
# top's registers at SS, on the placement estimate. Routed, the trunk to the
# lanes came out faster and the top's branches slower: on pass 6's final
# layout the lanes' pins arrived at 277 to 295 ps (SS, late), so their
# registers stood near 520 ps against the top's mean of 581 ps. That is the
# hold miss at FF from the lanes' outputs into the egress slots (-27.0 ps)
# and most of the core skew across the hierarchy (125.8 ps at SS, flat).
#
# eco_lanes_balance reads, on the routed parasitics, each lane's pin arrival
# and the mean of the top's clk_core registers. For each buffer that feeds
# only lanes' clock pins, it puts BUFx12f delay buffers ahead of it, beside
# it, until its lanes' registers stand no more than eco_lanes_margin_ps
# before the top's mean (at most eco_lanes_max each). The lanes stay that
# much early because their outputs' setup into the top has less room than
# their inputs' (63.5 ps against 95.0 ps of hold at SS on pass 6, flat).
# The feed's input net keeps its routed wire, now to the first new buffer:
# each insertion is logged for spef_bypass.py as a repin.

set ::eco_lanes_margin_ps 20.0
set ::eco_lanes_max 4
# one BUFx12f delay buffer at SS (late), as the tree stage's chains show it
set ::eco_lanes_buffer_ps 15.0
# the functional SDC's late cell derate, which the lane's internal tree takes
set ::eco_lanes_late_derate 1.05
set ::eco_lanes_count 0
# repin lines for spef_bypass.py
set ::eco_lanes_repins {}

proc eco_lanes_latency {} {
    set file [file join $::env(LANE_VIEWS) fri_lane_slow.latency]
    set handle [open $file]
    set value [string trim [read $handle]]
    close $handle
    if {![string is double -strict $value]} {
        utl::error FLW 1050 "eco_lanes: no latency in $file"
    }
    return $value
}

proc eco_lanes_balance {} {
    set block [ord::get_db_block]
    set latency [expr {[eco_lanes_latency] * $::eco_lanes_late_derate}]
    # the top's clk_core registers, lanes left out
    set sum 0.0
    set count 0
    dict for {name arrival} [eco_clock_arrivals [get_clocks clk_core]] {
        if {[string match {g_lane*} $name]} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 1051 "eco_lanes: no clk_core register at the top"
    }
    set top_mean [expr {$sum / $count}]

    # the lanes by the buffer that feeds them
    set feeds [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fri_lane"} {
            continue
        }
        set clock [$inst findITerm clk_core]
        set net [$clock getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 1052 "eco_lanes: no driver on [$inst getName]'s clock"
        }
        regsub -all {\\} [$inst getName] {} lane
        set pin [get_pins "[string map {[ \\[ ] \\]} $lane]/clk_core"]
        set arrival [get_property $pin arrival_max_rise]
        dict lappend feeds [[$driver getInst] getName] [list $lane $arrival $net]
        utl::info FLW 1053 [format "eco_lanes: %s pin at %.1f ps, registers near %.1f, top's mean %.1f (SS, late)" \
            $lane $arrival [expr {$arrival + $latency}] $top_mean]
    }

    set added 0
    dict for {feed lanes} $feeds {
        set inst [$block findInst $feed]
        # every load of the feed must be a lane's clock pin
        set only_lanes 1
        foreach iterm [[lindex [lindex $lanes 0] 2] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "fri_lane"} {
                set only_lanes 0
            }
        }
        if {!$only_lanes} {
            utl::warn FLW 1054 "eco_lanes: $feed feeds other cells than lanes, left as it is"
            continue
        }
        # the latest of its lanes sets the count, so that none comes out late
        set latest 0.0
        foreach entry $lanes {
            set latest [expr {max($latest, [lindex $entry 1])}]
        }
        set need [expr {$top_mean - $::eco_lanes_margin_ps - ($latest + $latency)}]
        set buffers [expr {int(floor($need / $::eco_lanes_buffer_ps))}]
        set buffers [expr {min(max($buffers, 0), $::eco_lanes_max)}]
        if {$buffers == 0} {
            continue
        }
        set input [$inst findITerm A]
        set in_net [$input getNet]
        set location [$inst getLocation]
        set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
        set net $in_net
        set first ""
        for {set i 0} {$i < $buffers} {incr i} {
            set name clkbuf_lane_delay_$::eco_lanes_count
            incr ::eco_lanes_count
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block clknet_lane_delay_$::eco_lanes_count]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation [lindex $location 0] [lindex $location 1]
            $buffer setPlacementStatus PLACED
            if {$first eq ""} {
                set first $name
            }
            set net $output
        }
        $input disconnect
        $input connect $net
        lappend ::eco_lanes_repins [list repin [$in_net getName] $feed A $first A]
        incr added $buffers
        utl::info FLW 1055 [format "eco_lanes: %d delay buffers ahead of %s (%s), %.1f ps wanted" \
            $buffers $feed [join [lmap entry $lanes {lindex $entry 0}] " "] $need]
    }
    return $added
}

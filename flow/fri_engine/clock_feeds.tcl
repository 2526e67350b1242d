# After the tree: a feed to each lane, then the top's registers delayed to the lanes' registers

# A lane's registers see its own tree's insertion delay (the mean is in the
# lane's views, one file a corner) on top of the arrival at its clk_core pin.
# We feed each lane from a buffer in the middle of the spine, even out the
# feeds' arrivals, and then delay the top's clk_core tree until its registers'
# mean arrival at SS meets the lanes' registers. The clk_axi tree follows
# clk_core's, since the AXI side and the core exchange data synchronously.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::engine_feed_spacing [expr {$::env(ENGINE_FEED_SPACING_UM) * $dbu}]
set lane_latency [string trim [read [open $::env(LANE_VIEWS)/fri_lane_slow.latency]]]

proc update_clock_timing {} {
    estimate_parasitics -placement
}

# mean arrival of a clock at the top's registers at SS, in ps
proc register_arrival {clock} {
    update_clock_timing
    return [mean_clock_arrival $clock slow]
}

# arrival at each lane's clk_core pin at SS, in ps
proc lane_arrivals {} {
    update_clock_timing
    sta::worst_slack_cmd max
    set found {}
    foreach pin [get_pins */clk_core] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        dict set found [[sta::sta_to_db_pin $pin] getInst] [sta::time_sta_ui [dict get $times clk_core slow]]
    }
    return $found
}

# point at distance d along the path from (x0 y0), first along x, then along y
proc along {x0 y0 x1 y1 d} {
    set run [expr {abs($x1 - $x0)}]
    if {$d <= $run} {
        return [list [expr {$x0 + ($x1 > $x0 ? $d : -$d)}] $y0]
    }
    set rise [expr {$d - $run}]
    return [list $x1 [expr {$y0 + ($y1 > $y0 ? $rise : -$rise)}]]
}

# The trunk is one buffer where the clock comes into the spine, under its
# port, and the split buffer in the middle of the spine. From the split an
# H-tree of equal branches reaches the lanes: to the middle of each half,
# to each column of lanes, then up and down to the pins, with a buffer every
# ENGINE_FEED_SPACING_UM at most and the last at the end of each branch.
set port_net [[$block findBTerm clk_core] getNet]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set split_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set lane_pins {}
set north_y {}
set south_y {}
foreach entry $::engine_lane_clocks {
    set pin [[lindex $entry 0] findITerm clk_core]
    lassign [$pin getAvgXY] found pin_x pin_y
    lappend lane_pins [list $pin $pin_x $pin_y]
}
set ys [lsort -unique -integer [lmap entry $lane_pins {lindex $entry 2}]]
set split_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
set spine_top [lindex $ys end]

# chain of buffers from (x0 y0) to (x1 y1), first along x; returns the net at the end
proc branch {net x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::engine_feed_spacing)))}]
    for {set j 1} {$j <= $count} {incr j} {
        lassign [along $x0 $y0 $x1 $y1 [expr {$length * $j / $count}]] x y
        set net [insert_delay $net {} 1 $x $y]
    }
    return $net
}

set first_buffer $::engine_clock_buffers
set net [insert_delay $port_net {} 1 $split_x [expr {$spine_top - $dbu}]]
set trunk_top [$block findInst clkbuf_delay_[expr {$::engine_clock_buffers - 1}]]
set split_net [insert_delay $net {} 1 $split_x $split_y]

set halves {}
foreach entry $lane_pins {
    dict lappend halves [expr {[lindex $entry 1] < $split_x ? "west" : "east"}] $entry
}
set chain_heads {}
dict for {half entries} $halves {
    set columns {}
    foreach entry $entries {
        dict lappend columns [lindex $entry 1] $entry
    }
    set column_xs [dict keys $columns]
    set half_x [expr {([tcl::mathfunc::min {*}$column_xs] + [tcl::mathfunc::max {*}$column_xs]) / 2}]
    set half_net [branch $split_net $split_x $split_y $half_x $split_y]
    dict for {column_x column_entries} $columns {
        set column_net [branch $half_net $half_x $split_y $column_x $split_y]
        foreach entry $column_entries {
            lassign $entry pin pin_x pin_y
            set end_y [expr {$pin_y + ($pin_y > $split_y ? -$dbu : $dbu)}]
            set lane_net [branch $column_net $column_x $split_y $pin_x $end_y]
            $pin connect $lane_net
            set head [$block findInst clkbuf_delay_[expr {$::engine_clock_buffers - 1}]]
            dict set chain_heads [$pin getInst] [$head findITerm A]
        }
    }
}
utl::info FLW 982 "[dict size $chain_heads] lanes fed over [expr {$::engine_clock_buffers - $first_buffer}] buffers"

# even out the feeds: buffers ahead of each early lane's last buffer
set arrivals [lane_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set step $::env(ENGINE_FEED_STEP_PS)
dict for {lane arrival} $arrivals {
    set count [expr {int(round(($latest - $arrival) / $step))}]
    if {$count > 0} {
        set head [dict get $chain_heads $lane]
        lassign [[$head getInst] getLocation] x y
        insert_delay [$head getNet] [list $head] $count $x [expr {$y + $dbu}]
    }
}
set arrivals [lane_arrivals]
dict for {lane arrival} $arrivals {
    utl::info FLW 983 [format "%s clk_core pin at %.1f ps (SS)" [$lane getName] $arrival]
}
set lane_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set target [expr {$lane_mean + $lane_latency}]
utl::info FLW 984 [format "lanes' registers at %.1f ps (SS): %.1f at the pins and %.1f inside" $target $lane_mean $lane_latency]

# delay a port's tree until its registers reach the target, a buffer at a time, then in steps
proc delay_tree {port clock target} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![string match clkbuf_delay_* [[$iterm getInst] getName]]} {
            lappend sinks $iterm
        }
    }
    lassign [[[lindex $sinks 0] getInst] getLocation] x y
    set arrival [register_arrival $clock]
    set inserted 0
    set step $::env(ENGINE_FEED_STEP_PS)
    for {set round 0} {$round < 4} {incr round} {
        set missing [expr {$target - $arrival}]
        if {$missing < $::env(ENGINE_FEED_STEP_PS) / 2.0} {
            break
        }
        set count [expr {$inserted == 0 ? 1 : max(1, int(round($missing / $step)))}]
        set net [insert_delay $net $sinks $count $x [expr {$y - ($inserted + $count) * 270}]]
        set before $arrival
        set arrival [register_arrival $clock]
        set step [expr {($arrival - $before) / $count}]
        incr inserted $count
    }
    utl::info FLW 985 [format "%s registers at %.1f ps (SS) after %d delay buffers, against %.1f" \
        $clock $arrival $inserted $target]
}

# Registers earlier than the lanes' registers get delay ahead of their tree.
# Lanes earlier than the registers get it at the top of the trunk.
set core_arrival [register_arrival clk_core]
if {$core_arrival < $target} {
    delay_tree clk_core clk_core $target
} else {
    set head [$trunk_top findITerm A]
    lassign [$trunk_top getLocation] x y
    set count [expr {int(round(($core_arrival - $target) / $step))}]
    if {$count > 0} {
        insert_delay $port_net [list $head] $count $x [expr {$y - 4 * $dbu}]
    }
    set arrivals [lane_arrivals]
    set lane_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    utl::info FLW 986 [format "lanes' registers at %.1f ps (SS) after %d trunk buffers, against %.1f at the top's" \
        [expr {$lane_mean + $lane_latency}] $count $core_arrival]
}
delay_tree clk_axi clk_axi [register_arrival clk_core]

# out_ready to the egress output registers' load selects, as a planned buffer tree

# ORFS sources this hook inside a procedure, so what the procedures below share is global.
global block ready_dbu buffer_cells cone_bit selects
set block [ord::get_db_block]
set ready_dbu [$block getDbUnitsPerMicron]
set buffer_cells {}

proc ready_is_buffer {inst {inverters 0}} {
    global buffer_cells
    set name [[$inst getMaster] getName]
    if {![dict exists $buffer_cells $name]} {
        set cell [sta::find_liberty_cell $name]
        if {$cell eq "NULL" || $cell eq ""} {
            dict set buffer_cells $name {0 0}
        } else {
            dict set buffer_cells $name [list [$cell is_buffer] [$cell is_inverter]]
        }
    }
    lassign [dict get $buffer_cells $name] buffer inverter
    return [expr {$buffer || ($inverters && $inverter)}]
}

proc ready_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc ready_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc ready_driver {inst} {
    foreach iterm [[[ready_input $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Sinks of a net and the buffers between, as {buffers sinks}
proc ready_fanout {net} {
    set buffers {}
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[ready_is_buffer $inst]} {
                lappend buffers $inst
                set next [ready_output $inst]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $buffers $sinks]
}

# The gate or register behind a net, through buffers (and inverters if asked),
# or NULL at a port
proc ready_source {net {inverters 0}} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![ready_is_buffer $driver $inverters]} {
            return $driver
        }
        set net [[ready_input $driver] getNet]
    }
    return NULL
}

# Take the buffers out of a net's tree, with every sink back on the net
proc ready_unbuffer {net} {
    lassign [ready_fanout $net] buffers sinks
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    foreach inst $buffers {
        set output [ready_output $inst]
        if {$output ne "NULL" && [llength [$output getBTerms]]} {
            utl::error FLW 1011 "buffer [$inst getName] under [$net getName] drives a port"
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    return [llength $buffers]
}

proc ready_place {inst x y} {
    global ready_dbu
    $inst setLocation [expr {round($x * $ready_dbu)}] [expr {round($y * $ready_dbu)}]
    $inst setPlacementStatus PLACED
}

proc ready_buffer {name master x y input} {
    global block
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 1012 "instance $name is there already, so the out_ready tree was built before"
    }
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        utl::error FLW 1013 "buffer $master is not in the libraries"
    }
    set inst [odb::dbInst_create $block $cell $name]
    ready_place $inst $x $y
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc ready_centre {iterms} {
    global ready_dbu
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count / $ready_dbu}] [expr {$sum_y / $count / $ready_dbu}]]
}

# port and its input buffer
set port [$block findBTerm out_ready]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 1014 "port out_ready is missing or unconnected"
}
set port_net [$port getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1 || ![ready_is_buffer [[lindex $port_loads 0] getInst]]} {
    utl::error FLW 1015 "out_ready should drive exactly one input buffer, and it drives [llength $port_loads] pins"
}
set port_buffer [[lindex $port_loads 0] getInst]
set crossing [ready_output $port_buffer]

# output registers, by the out_data bit that each one drives
set registers {}
foreach bterm [$block getBTerms] {
    if {![regexp {^out_data\[(\d+)\]$} [$bterm getName] -> bit]} {
        continue
    }
    set register [ready_source [$bterm getNet] 1]
    if {$register eq "NULL" || ![[$register getMaster] isSequential]} {
        utl::error FLW 1016 "out_data\[$bit\] is not driven by a register through buffers and inverters"
    }
    dict set registers $bit $register
}
set width [dict size $registers]
set slot_width 128
if {$width == 0 || $width % $slot_width} {
    utl::error FLW 1017 "found $width out_data registers, not whole slots of $slot_width"
}

# The load select of a register is a gate at most two levels in front of its
# D pin. Gates shared between registers are left out, since pop itself is one.
set cone_count {}
set cone_bit {}
dict for {bit register} $registers {
    set data [$register findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        utl::error FLW 1018 "register [$register getName] has no connected D pin"
    }
    set first [ready_source [$data getNet]]
    if {$first eq "NULL"} {
        continue
    }
    set gates [list $first]
    foreach iterm [$first getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set second [ready_source [$iterm getNet]]
            if {$second ne "NULL" && ![[$second getMaster] isSequential]} {
                lappend gates $second
            }
        }
    }
    foreach gate [lsort -unique $gates] {
        dict incr cone_count $gate
        dict set cone_bit $gate $bit
    }
}
dict for {gate count} $cone_count {
    if {$count > 1} {
        dict unset cone_bit $gate
    }
}

# Bits whose load selects a gate's output reaches, directly or through one
# relay: a gate that is shared between registers and drives load selects.
# Synthesis may merge pop with another term into such a gate (an AND2 that
# fed 406 of the 512 registers on pass 14's netlist).
proc ready_reach {output} {
    global cone_bit
    set reached {}
    foreach sink [lindex [ready_fanout $output] 1] {
        set load [$sink getInst]
        if {[dict exists $cone_bit $load]} {
            dict set reached [dict get $cone_bit $load] 1
            continue
        }
        set relay_output [ready_output $load]
        if {[[$load getMaster] isSequential] || $relay_output eq "NULL"} {
            continue
        }
        foreach relay_sink [lindex [ready_fanout $relay_output] 1] {
            set relay_load [$relay_sink getInst]
            if {[dict exists $cone_bit $relay_load]} {
                dict set reached [dict get $cone_bit $relay_load] 1
            }
        }
    }
    return [dict size $reached]
}

# pop: the first gate after out_ready whose fan-out reaches every register's load select
set frontier [list [list $crossing {}]]
set pop_path {}
for {set depth 0} {$depth < 4 && ![llength $pop_path] && [llength $frontier]} {incr depth} {
    set next {}
    foreach item $frontier {
        lassign $item net path
        foreach iterm [lindex [ready_fanout $net] 1] {
            set gate [$iterm getInst]
            set output [ready_output $gate]
            if {[[$gate getMaster] isSequential] || $output eq "NULL" || [lsearch $path $gate] >= 0} {
                continue
            }
            if {[ready_reach $output] == $width} {
                lappend pop_path [concat $path [list $gate]]
            } else {
                lappend next [list $output [concat $path [list $gate]]]
            }
        }
    }
    set frontier $next
}
if {[llength $pop_path] != 1} {
    utl::error FLW 1019 "expected one pop gate behind out_ready, found [llength $pop_path]"
}
set pop_path [lindex $pop_path 0]
set pop_gate [lindex $pop_path end]
set pop_net [ready_output $pop_gate]

# Take out every buffer from the port buffer to the load selects. The nets
# between the pop gates keep their other loads (out_valid's next state).
set removed [ready_unbuffer $crossing]
foreach gate [lrange $pop_path 0 end-1] {
    incr removed [ready_unbuffer [ready_output $gate]]
}
incr removed [ready_unbuffer $pop_net]

# Load selects by bit, each with its relay or {} where pop drives it, and the
# control pins. A relay's own pin on pop counts as a control pin, and the
# relay is cloned at each leaf that serves its load selects.
set selects {}
set control {}
set relays {}
foreach iterm [$pop_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set load [$iterm getInst]
    if {[dict exists $cone_bit $load]} {
        dict lappend selects [dict get $cone_bit $load] [list $iterm {}]
        continue
    }
    lappend control $iterm
    set relay_output [ready_output $load]
    if {[[$load getMaster] isSequential] || $relay_output eq "NULL"} {
        continue
    }
    set drives_selects 0
    foreach sink [lindex [ready_fanout $relay_output] 1] {
        if {[dict exists $cone_bit [$sink getInst]]} {
            set drives_selects 1
        }
    }
    if {!$drives_selects} {
        continue
    }
    incr removed [ready_unbuffer $relay_output]
    dict set relays [$load getName] [list $load [$iterm getMTerm]]
    foreach sink [$relay_output getITerms] {
        if {![$sink isOutputSignal] && [dict exists $cone_bit [$sink getInst]]} {
            dict lappend selects [dict get $cone_bit [$sink getInst]] [list $sink $load]
        }
    }
}
if {[dict size $selects] != $width} {
    utl::error FLW 1020 "pop reaches the load selects of [dict size $selects] out_data registers, not $width"
}
if {[llength $control] > 32} {
    utl::error FLW 1021 "pop has [llength $control] loads besides the load selects, more than the control logic should have"
}
proc ready_pins {bit} {
    global selects
    return [lmap item [dict get $selects $bit] {lindex $item 0}]
}
foreach iterm [concat [lmap item [concat {*}[dict values $selects]] {lindex $item 0}] $control] {
    $iterm disconnect
}

# strip and spine rows at the pin
set pin_box [lindex [$port getBPins] 0]
set pin_box [$pin_box getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $ready_dbu}]
set lane_bottom {}
set lane_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend lane_bottom [$box yMin]
        lappend lane_top [list [$box yMin] [$box yMax]]
    }
}
if {![llength $lane_bottom]} {
    utl::error FLW 1022 "no lanes in the block"
}
set strip_top [tcl::mathfunc::min {*}$lane_bottom]
set spine_bottom 0
foreach pair $lane_top {
    lassign $pair bottom top
    if {$bottom == $strip_top && $top > $spine_bottom} {
        set spine_bottom $top
    }
}
set strip_rows {}
set spine_row {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $pin_x * $ready_dbu || [$box xMax] < $pin_x * $ready_dbu} {
        continue
    }
    if {[$box yMax] <= $strip_top} {
        lappend strip_rows [$box yMin]
    } elseif {[$box yMin] >= $spine_bottom && ($spine_row eq "" || [$box yMin] < $spine_row)} {
        set spine_row [$box yMin]
    }
}
if {![llength $strip_rows] || $spine_row eq ""} {
    utl::error FLW 1023 "no strip row under the lanes or no spine row above them at x = $pin_x um"
}
set strip_rows [lsort -integer -unique $strip_rows]
set strip_y [expr {[lindex $strip_rows [expr {[llength $strip_rows] / 2}]] / double($ready_dbu)}]
set spine_y [expr {$spine_row / double($ready_dbu)}]

# port buffer in the strip, pop gates at the spine's edge above it
set port_master BUFx12f_ASAP7_75t_SL
$port_buffer swapMaster [[ord::get_db] findMaster $port_master]
ready_place $port_buffer $pin_x $strip_y
set offset 0.0
foreach gate $pop_path {
    ready_place $gate [expr {$pin_x + $offset}] $spine_y
    set offset [expr {$offset + 1.0}]
}

# slot taps at the centre of their load selects
set trunk_y [lindex [ready_centre [lmap item [concat {*}[dict values $selects]] {lindex $item 0}]] 1]
set taps {}
for {set slot 0} {$slot < $width / $slot_width} {incr slot} {
    set pins {}
    for {set bit [expr {$slot * $slot_width}]} {$bit < ($slot + 1) * $slot_width} {incr bit} {
        lappend pins {*}[ready_pins $bit]
    }
    dict set taps $slot [ready_centre $pins]
}

# Root at the pin's column and trunk repeaters toward the far taps, at most
# 100 um apart. A tap hangs on the trunk point nearest to it.
set root_master BUFx16f_ASAP7_75t_SL
set trunk_master BUFx12f_ASAP7_75t_SL
set tap_master BUFx16f_ASAP7_75t_SL
set leaf_master BUFx12f_ASAP7_75t_SL
set segment_limit 100.0
set root [ready_buffer out_ready_root $root_master $pin_x $trunk_y $pop_net]
set trunk [list [list $pin_x $root 0]]
foreach side {west east} sign {-1 1} {
    set reach 0.0
    dict for {slot point} $taps {
        set distance [expr {$sign * ([lindex $point 0] - $pin_x)}]
        if {$distance > $reach} {
            set reach $distance
        }
    }
    set segments [expr {int(ceil($reach / $segment_limit))}]
    set driver $root
    for {set index 1} {$index < $segments} {incr index} {
        set x [expr {$pin_x + $sign * $reach * $index / $segments}]
        set driver [ready_buffer out_ready_${side}_$index $trunk_master $x $trunk_y [ready_output $driver]]
        lappend trunk [list $x $driver $index]
    }
}
set tap_of {}
dict for {slot point} $taps {
    lassign $point x y
    set best {}
    foreach node $trunk {
        set distance [expr {abs([lindex $node 0] - $x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $node 1]]
        }
    }
    dict set tap_of $slot [ready_buffer out_ready_tap_$slot $tap_master $x $y [ready_output [lindex $best 1]]]
}

# Leaves of 16 bits each, in order of x within the slot. A relay's load
# selects under a leaf hang on the relay's clone there, whose other inputs
# share the relay's nets.
set leaf_bits 16
set leaves {}
set clones {}
dict for {slot tap} $tap_of {
    set bits {}
    for {set bit [expr {$slot * $slot_width}]} {$bit < ($slot + 1) * $slot_width} {incr bit} {
        lappend bits [list [lindex [ready_centre [ready_pins $bit]] 0] $bit]
    }
    set bits [lsort -real -index 0 $bits]
    for {set first 0} {$first < [llength $bits]} {incr first $leaf_bits} {
        set pins {}
        set items {}
        foreach item [lrange $bits $first [expr {$first + $leaf_bits - 1}]] {
            lappend pins {*}[ready_pins [lindex $item 1]]
            lappend items {*}[dict get $selects [lindex $item 1]]
        }
        lassign [ready_centre $pins] x y
        set leaf_name out_ready_leaf_${slot}_[expr {$first / $leaf_bits}]
        set leaf [ready_buffer $leaf_name $leaf_master $x $y [ready_output $tap]]
        set leaf_net [ready_output $leaf]
        set relay_nets {}
        foreach item $items {
            lassign $item iterm relay
            if {$relay eq ""} {
                $iterm connect $leaf_net
                continue
            }
            set relay_name [$relay getName]
            if {![dict exists $relay_nets $relay_name]} {
                lassign [dict get $relays $relay_name] relay pop_pin
                set clone_name ${leaf_name}_relay[dict size $relay_nets]
                set clone [odb::dbInst_create $block [$relay getMaster] $clone_name]
                ready_place $clone $x $y
                set clone_net [odb::dbNet_create $block ${clone_name}_net]
                foreach relay_iterm [$relay getITerms] {
                    set mterm [$relay_iterm getMTerm]
                    set clone_iterm [$clone findITerm [$mterm getName]]
                    if {[$relay_iterm isOutputSignal]} {
                        $clone_iterm connect $clone_net
                    } elseif {[$mterm getName] eq [$pop_pin getName]} {
                        $clone_iterm connect $leaf_net
                    } elseif {[$relay_iterm getNet] ne "NULL"} {
                        $clone_iterm connect [$relay_iterm getNet]
                    }
                }
                dict set relay_nets $relay_name $clone_net
                lappend clones $clone
            }
            $iterm disconnect
            $iterm connect [dict get $relay_nets $relay_name]
        }
        lappend leaves $leaf
    }
}

# A relay left with no load goes, and its pin leaves the control pins.
dict for {relay_name entry} $relays {
    lassign $entry relay pop_pin
    set relay_output [ready_output $relay]
    set loaded 0
    if {$relay_output ne "NULL"} {
        foreach iterm [$relay_output getITerms] {
            if {![$iterm isOutputSignal]} {
                set loaded 1
            }
        }
        if {!$loaded && ![llength [$relay_output getBTerms]]} {
            set control [lsearch -all -inline -not -exact $control [$relay findITerm [$pop_pin getName]]]
            odb::dbInst_destroy $relay
            odb::dbNet_destroy $relay_output
        }
    }
}

# Control pins on a buffer of their own off the root, so that every load of a
# dont_touch net below is a buffer of the tree
set control_buffer ""
if {[llength $control]} {
    lassign [ready_centre $control] x y
    set control_buffer [ready_buffer out_ready_control $leaf_master $x $y [ready_output $root]]
    foreach iterm $control {
        $iterm connect [ready_output $control_buffer]
    }
    lappend leaves $control_buffer
}

# supplies and legal positions for the new cells
global_connect
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement

# Repair at placement must leave the tree as built, so its buffers and the nets
# from pop to the taps are dont_touch. The boundary runs through the leaves'
# outputs because repair_timing stops on a free cell with a pin on a
# dont_touch net (ODB-0372 when it swaps the cell's inputs) and hold repair on
# a dont_touch cell with a pin on a free net (RSZ-3009). The leaf nets, load
# selects, port buffer and pop gates stay free. Repair after the clock tree
# still clones a leaf onto its tap's net (ODB-0373), so the flags must be
# cleared before that stage.
set tree_buffers [concat [list $root] [lmap node [lrange $trunk 1 end] {lindex $node 1}] [dict values $tap_of] $leaves]
set kept [list $pop_net [ready_output $root]]
foreach inst [concat [lmap node [lrange $trunk 1 end] {lindex $node 1}] [dict values $tap_of]] {
    lappend kept [ready_output $inst]
}
foreach net $kept {
    $net setDoNotTouch 1
}
foreach inst $tree_buffers {
    $inst setDoNotTouch 1
}

# report
proc ready_line {role inst} {
    global ready_dbu
    lassign [$inst getLocation] x y
    set fanout [expr {[llength [[ready_output $inst] getITerms]] - 1}]
    puts [format "  %-10s %-22s %-24s (%6.1f, %6.1f)  fanout %d" $role [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / double($ready_dbu)}] [expr {$y / double($ready_dbu)}] $fanout]
}
utl::info FLW 1024 "out_ready tree: $removed buffers removed, [llength $tree_buffers] placed, [llength $clones] relay clones at the leaves, [llength $control] control pins on a buffer off the root, [llength $kept] nets dont_touch"
ready_line port $port_buffer
foreach gate $pop_path {
    ready_line pop $gate
}
ready_line root $root
foreach node [lrange $trunk 1 end] {
    ready_line trunk [lindex $node 1]
}
dict for {slot tap} $tap_of {
    ready_line "tap $slot" $tap
}
foreach leaf $leaves {
    ready_line [expr {$leaf eq $control_buffer ? "control" : "leaf"}] $leaf
}
dict for {slot tap} $tap_of {
    set levels 3
    set driver [ready_driver $tap]
    while {$driver ne $root} {
        incr levels
        set driver [ready_driver $driver]
    }
    puts "  slot $slot: $levels buffer levels from pop to its load selects"
}

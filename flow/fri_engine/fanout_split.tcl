# Internal nets of many loads split into groups of nearby loads, before the tree
#
# Pass 8's sign-off found 135 of its 143 pins over the slew limit at SS on one
# net: a BUFx10 that the placement stage's repair had put in drove 135 AO22
# select pins of the crossbar in a patch of 20 x 15 um (84 fF, 31 of it wire).
# Read in sign-off's extraction the driver's output slewed 53 ps and the far
# loads 492 ps, so the wire's resistance made the slew, and a larger driver
# would not have mended it. The resizer had met the limit on its placement
# estimate, and no later stage saw the miss.
#
# Here every signal net inside the top with more than fanout_split_loads
# loads has its loads split by recursive bisection into groups of at most
# fanout_split_group, each behind a buffer at the group's centre, and the
# net's driver drives the buffers: one level, a few strong buffers side by
# side, where repair would build chains. Left out: clock nets, nets with a
# port, nets into a lane, tie cells' nets, nets held from repair, and the
# planned trees of scan_en and out_ready, whose nets have 16 loads at most
# anyway. The tree stage's detailed placement legalizes the buffers, and the
# repair after the tree sizes them.

source [file join $::env(ENGINE_ROOT) flow common bisect.tcl]

set fanout_split_loads 48
set fanout_split_group 24
set fanout_split_master_name BUFx6f_ASAP7_75t_L

proc fanout_split_candidates {block limit} {
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_name [[$driver getInst] getName]
        if {[string match TIE* [[[$driver getInst] getMaster] getName]]
            || [string match scan_en_tree_* $driver_name] || [string match out_ready_* $driver_name]} {
            continue
        }
        set loads {}
        set skip 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set skip 1
                break
            }
            lappend loads $iterm
        }
        if {!$skip && [llength $loads] > $limit} {
            lappend found [list $net $loads]
        }
    }
    return $found
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_split_master [[ord::get_db] findMaster $fanout_split_master_name]
if {$fanout_split_master eq "NULL"} {
    utl::error FLW 1066 "buffer $fanout_split_master_name is not in the libraries"
}
set split_nets 0
set split_buffers 0
foreach candidate [fanout_split_candidates $block $fanout_split_loads] {
    lassign $candidate net loads
    set items [lmap iterm $loads {bisect_pin_item $iterm}]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set driver [$net getFirstOutput]
    set groups [bisect_groups $items $fanout_split_group]
    set index 0
    foreach group $groups {
        set name fanout_split_${split_nets}_$index
        incr index
        if {[$block findInst $name] ne "NULL"} {
            utl::error FLW 1067 "instance $name is there already, so the nets were split before"
        }
        lassign [bisect_centre $group] x y
        set inst [odb::dbInst_create $block $fanout_split_master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set group_net [odb::dbNet_create $block ${name}_net]
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $group_net
        }
        [$inst findITerm Y] connect $group_net
        [$inst findITerm A] connect $net
        incr split_buffers
    }
    utl::info FLW 1068 [format "fanout_split: %s from %s/%s (%s), %d loads in %.1f x %.1f um, %d buffers" \
        [$net getName] [[$driver getInst] getName] [[$driver getMTerm] getName] \
        [[[$driver getInst] getMaster] getName] [llength $loads] $width $height [llength $groups]]
    incr split_nets
}
utl::info FLW 1069 "fanout_split: $split_nets nets of more than $fanout_split_loads loads split, $split_buffers $fanout_split_master_name placed"

# The top's ECO stage: the common ECO (flow/common/eco.tcl) with setup repair
# by sizing, threshold swaps, pin swaps and cloning alone
#
# On the pass-4 routed top (ECO entry on extracted parasitics: setup -136.2 ps,
# hold -43.1 ps), repair_timing -setup first crashed (signal 11) inside its
# buffer-removal move (rsz::UnbufferMove, in stitchTrees), and without that
# move stopped with RSZ-0074 in its rebuffering move ("Failed to build tree
# from global routes ... found route to 1 pins, expected 5"), after many
# RSZ-0075 warnings ("makeBufferedNet failed"). The top's setup repair here
# runs without buffer removal and without buffering. It then stopped with
# ODB-0359 ("Attempt to change the origin of LOCKED instance input1289"): the
# common script locks every placed cell so that only new and resized cells move
# in legalization, and a resize keeps the cell's centre. Here the cells are
# unlocked for the repair and locked again after it unless their master
# changed, which keeps that rule. The lane's ECO stage is unchanged.
rename ::repair_timing ::eco_top_repair_timing
proc ::repair_timing {args} {
    if {"-setup" in $args} {
        foreach flag {-skip_buffer_removal -skip_buffering} {
            if {$flag ni $args} {
                lappend args $flag
            }
        }
    }
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            lappend locked [$inst getName] [[$inst getMaster] getName]
            $inst setPlacementStatus PLACED
        }
    }
    utl::info FLW 937 "repair_timing $args, [expr {[llength $locked] / 2}] locked cells free for it"
    ::eco_top_repair_timing {*}$args
    set resized 0
    foreach {name master} $locked {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        if {[[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
        } else {
            incr resized
        }
    }
    utl::info FLW 938 "$resized formerly locked cells resized, left free for legalization"
}
source [file join $::env(ENGINE_ROOT) flow common eco.tcl]

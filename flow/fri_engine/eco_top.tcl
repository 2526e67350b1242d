# The top's ECO stage: the common ECO (flow/common/eco.tcl) with setup repair
# by sizing, threshold swaps, pin swaps and cloning alone, on parasitics
# extracted in another session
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
#
# Ahead of the timing repair, the top's ECO takes delay buffers out of late
# clock branches (eco_clock.tcl) and repairs slew and capacitance
# (eco_electrical.tcl); ahead of the detailed route it gives the spine's
# outer rails their vias (rail_ends.tcl). Those three came after the sign-off
# run on the pass-4 final layout (port skew 58.1 ps in clk_fabric, slew on
# 8,839 pins and capacitance on 4, 139.55% of drop on VDD). A hold target of
# 10 ps in place of 5 was tried with them: it put in 1,422 hold buffers and the
# route still left -0.7 ps, so the target stays at 5.
proc eco_top_unlock {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            lappend locked [$inst getName] [[$inst getMaster] getName]
            $inst setPlacementStatus PLACED
        }
    }
    return $locked
}
proc eco_top_relock {locked} {
    set block [ord::get_db_block]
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
rename ::repair_timing ::eco_top_repair_timing
proc ::repair_timing {args} {
    if {"-setup" in $args} {
        foreach flag {-skip_buffer_removal -skip_buffering} {
            if {$flag ni $args} {
                lappend args $flag
            }
        }
    }
    set locked [eco_top_unlock]
    utl::info FLW 937 "repair_timing $args, [expr {[llength $locked] / 2}] locked cells free for it"
    ::eco_top_repair_timing {*}$args
    eco_top_relock $locked
}

# Once the incremental global route has started, and ahead of the timing
# repair: late clock branches lose a delay buffer (eco_clock.tcl), then slew
# and capacitance repair (eco_electrical.tcl). The spine's outer rails get
# their vias (rail_ends.tcl) ahead of the detailed route.
source [file join $::env(ENGINE_ROOT) flow fri_engine eco_clock.tcl]
source [file join $::env(ENGINE_ROOT) flow fri_engine eco_electrical.tcl]
source [file join $::env(ENGINE_ROOT) flow fri_engine rail_ends.tcl]
source [file join $::env(ENGINE_ROOT) flow fri_engine routing_layers.tcl]
rename ::global_route ::eco_top_global_route
proc ::global_route {args} {
    if {"-start_incremental" in $args} {
        routing_layers_global
    }
    ::eco_top_global_route {*}$args
    if {"-start_incremental" in $args} {
        utl::info FLW 973 "[eco_clock] delay buffers taken out of late clock branches"
        eco_electrical
    }
}
rename ::detailed_route ::eco_top_detailed_route
proc ::detailed_route {args} {
    routing_layers_detailed
    utl::info FLW 952 "[rail_ends_connect] via stacks added on the spine's outer rails"
    ::eco_top_detailed_route {*}$args
}

# The common script extracts parasitics in its own session before the repair,
# and extraction drops the router's patches from the database in memory. The
# routed top's incremental detailed route then started from a database without
# them and counted 875,342 markers at 30% of its first pass, where the full
# route had ended with none. Here the first extraction is not run: its SPEF is
# the one that eco_sdc.tcl extracted in a session of its own from the same
# routed database. The extraction after the ECO's route, which comes after the
# database is written, runs as before.
set ::eco_top_extractions 0
rename ::extract_parasitics ::eco_top_extract_parasitics
proc ::extract_parasitics {args} {
    incr ::eco_top_extractions
    if {$::eco_top_extractions == 1} {
        utl::info FLW 939 "routed parasitics from 5_4_eco_sdc.spef, extracted in a session of its own"
        return
    }
    ::eco_top_extract_parasitics {*}$args
}
rename ::write_spef ::eco_top_write_spef
proc ::write_spef {args} {
    if {$::eco_top_extractions == 1} {
        file copy -force $::env(RESULTS_DIR)/5_4_eco_sdc.spef [lindex $args end]
        return
    }
    ::eco_top_write_spef {*}$args
}

source [file join $::env(ENGINE_ROOT) flow common eco.tcl]

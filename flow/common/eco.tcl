# Timing ECO on the routed and filled database, which it writes as 5_route.odb

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extraction drops the router's patches, so the database goes out as it came
# in first, and is written again only after a repair and a new route.
write_db $::env(RESULTS_DIR)/5_route.odb
file delete -force $::env(RESULTS_DIR)/5_4_eco_swaps.txt

# extracted parasitics, read for each corner
set spef $::env(RESULTS_DIR)/5_4_eco.spef
proc extract_and_read {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
extract_and_read $spef

set hold_target $::env(ECO_HOLD_TARGET)
set setup_target $::env(ECO_SETUP_TARGET)
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 930 [format "ECO entry: setup %.1f ps, hold %.1f ps, targets %s and %s ps" \
    $setup_slack $hold_slack $setup_target $hold_target]

if {$setup_slack >= $setup_target && $hold_slack >= $hold_target} {
    utl::info FLW 931 "nothing to fix, the routed database passes unchanged"
    exit
}

# Every instance's master and place, to find what the repair touched
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Unchanged cells stay put. Only new and resized cells move in legalization.
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
if {$setup_slack < $setup_target} {
    repair_timing -setup -setup_margin $setup_target -skip_last_gasp -verbose
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_target} {
    repair_timing -hold -hold_margin $hold_target -verbose
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins were added, resized or moved are routed again. A swap to
# another threshold flavour keeps the cell's layout, so its nets stay routed.
proc flavourless {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} bare
    return $bare
}
set touched {}
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_master old_location
        if {$old_location eq [$inst getLocation] && $old_master eq $master} {
            continue
        }
        if {$old_location eq [$inst getLocation] && [flavourless $old_master] eq [flavourless $master]} {
            lappend swaps $name $master
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 932 "[dict size $touched] nets routed again, [expr {[llength $swaps] / 2}] cells swapped in place"
global_route -end_incremental

# A repair that moved nothing needs no routing. The extraction above dropped
# the router's patches, so swapped cells go onto the database as written at
# the start, in a session of its own (eco_swaps.tcl).
if {![dict size $touched]} {
    if {![llength $swaps]} {
        utl::warn FLW 934 "the repair changed no cell, the routed database passes unchanged"
        exit
    }
    set swap_file [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
    foreach {name master} $swaps {
        puts $swap_file [list $name $master]
    }
    close $swap_file
    exit
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# written ahead of the extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/5_route.odb
extract_and_read $spef
utl::info FLW 933 [format "ECO exit: setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

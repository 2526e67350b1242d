# Hold touch-up on the closing ECO's routed database (5_route.odb, written
# again as 5_route.odb). Not part of the build: no make target runs it.
#
# It repairs hold on the closing ECO's exit extraction (5_6_fix_exit.spef,
# taken from the same database after it was written) to hold_target ps, with
# the HB delay cells free and the closing ECO's extra hold uncertainty at the
# lanes' clock pins. Only the new cells move, and only the nets of new or
# changed cells are routed again; every other wire stays as it was.
#
# It ran once, on the database of commit 42d4d01's closing ECO, from this
# rule in engine.mk's place between the closing ECO and the final stage:
#
#   $(ENGINE)/hold.odb: $(ENGINE)/hold.hash
#   	cp $(ENGINE)/fix.odb $(ENGINE_RESULTS)/5_route.odb
#   	$(ENGINE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fri_engine/eco_hold.tcl RUN_LOG_NAME_STEM=5_7_hold
#   	cp $(ENGINE_RESULTS)/5_route.odb $@
#
# The repair put one HB4xp67 on the one path under the target (-5.6 ps at FF,
# in_data[511] into u_ingress.g_slot[3].slot_data[127]) and read +9.5 ps.
# The incremental route of its two nets stopped with DRT-1231 at
# u_egress.g_entry[0].g_slot[2].stored[69]/SI, a cell that the repair had not
# touched, and the retry's first pass ended at 872 markers; the run was
# stopped there. The closing ECO's first run, whose route was incremental
# too, stopped at the same pin and kept 424 markers against VDD and VSS.

set ::hold_target 8.0
# clk_core's uncertainties in func.sdc; a pin's uncertainty replaces its
# clock's, so the setup value is set again with the hold value
set ::hold_clk_core_setup 27.3
set ::hold_clk_core_hold 8.0
set ::hold_lane_input_extra 12.0
set ::hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set ::hold_route_attempts 3

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)

proc hold_read_spef {spef} {
    if {![file exists $spef]} {
        utl::error FLW 1120 "eco_hold: no extraction $spef"
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
proc hold_slack {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

set entry_spef $results/5_6_fix_exit.spef
hold_read_spef $entry_spef
set entry_hold [hold_slack min]
utl::info FLW 1121 [format "eco_hold entry: setup %.1f ps, hold %.1f ps" [hold_slack max] $entry_hold]
if {$entry_hold >= $::hold_target} {
    utl::info FLW 1122 "eco_hold: hold at or above $::hold_target ps, the database passes unchanged"
    exit
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
source [file join $::env(ENGINE_ROOT) flow fri_engine routing_layers.tcl]
routing_layers_global
global_route -start_incremental
estimate_parasitics -placement
hold_read_spef $entry_spef

set lane_clocks [get_pins {g_lane*/clk_core}]
if {[llength $lane_clocks] != 8} {
    utl::error FLW 1123 "eco_hold: [llength $lane_clocks] lane clock pins found, 8 expected"
}
set_clock_uncertainty -hold [expr {$::hold_clk_core_hold + $::hold_lane_input_extra}] $lane_clocks
set_clock_uncertainty -setup $::hold_clk_core_setup $lane_clocks
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -slack_max $::hold_target
unset_dont_use $::hold_cells
repair_timing -hold -hold_margin $::hold_target -verbose
set_dont_use $::hold_cells
unset_clock_uncertainty -setup -hold $lane_clocks
utl::info FLW 1124 [format "eco_hold after the repair: setup %.1f ps, hold %.1f ps with the SDC's uncertainty" [hold_slack max] [hold_slack min]]

# legalization of the new cells alone
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
        continue
    }
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    lappend changed "$name ([[$inst getMaster] getName])"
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
utl::info FLW 1125 "eco_hold: [llength $changed] new or changed cells ([join $changed {, }]), [dict size $touched] nets routed again"
global_route -end_incremental
routing_layers_detailed

set drc_report $::env(REPORTS_DIR)/5_7_hold_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
set routed 0
for {set attempt 1} {$attempt <= $::hold_route_attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        set routed 1
        break
    }
    if {$message ne "DRT-1231" || ![regexp {Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name]} {
        error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        regsub -all {\\} $inst_name {} bare
        set inst [$block findInst $bare]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 1126 "eco_hold: DRT-1231 names $inst_name, which the database does not hold"
    }
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    utl::warn FLW 1127 "eco_hold: route attempt $attempt stopped at $inst_name/$pin_name without an access point; $count signal nets of that cell routed again"
}
if {!$routed} {
    utl::error FLW 1128 "eco_hold: the route stopped on pins without access points $::hold_route_attempts times"
}
set markers 0
set handle [open $drc_report]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^violation type: } $line]} {
        incr markers
    }
}
close $handle
if {$markers} {
    utl::warn FLW 1129 "eco_hold: the route ended with $markers markers in [file tail $drc_report]"
} else {
    utl::info FLW 1130 "eco_hold: the route ended with no marker"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# written ahead of the extraction, which drops the router's patches
write_db $results/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_7_hold_exit.spef
hold_read_spef $results/5_7_hold_exit.spef
utl::info FLW 1131 [format "eco_hold exit: setup %.1f ps, hold %.1f ps" [hold_slack max] [hold_slack min]]

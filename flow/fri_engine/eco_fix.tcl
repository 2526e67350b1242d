# The top's closing ECO, on the ECO stage's routed database (5_route.odb),
# which it writes again as 5_route.odb
#
# It mends what the ECO stage's layout leaves to sign-off:
#  - clk_core's port skew: registers of u_seq, u_xbar and u_ingress on a few
#    leaves of the register tree arrive 50 to 60 ps before the mean of the
#    top's clk_core registers (SS, late), past the port budget's 45.45 ps,
#    and they set the flat core skew's early end too. Each leaf net whose
#    registers arrive more than fix_early_ps before that mean gets a buffer of
#    its own in front of those registers, at their centre, for at most
#    fix_clock_rounds rounds. The buffer is the smallest of fix_clock_buffers
#    whose slew at the clock pins that it drives, with a placement estimate
#    of its net, is at most fix_clock_slew_limit ps at every loaded corner.
#    Sign-off's clock slew limit is 60 ps at TT; in the kit's buffer tables
#    the slew at SS is about 1.5 times that at TT, so 60 ps at SS leaves about
#    20 ps at TT for the routed wire. A BUFx2 alone, on 17 registers, read
#    64.9 ps at TT in sign-off.
#  - hold at FF, repaired to fix_hold_target ps with the HB delay cells free,
#    with fix_lane_input_hold_extra ps more hold uncertainty than the SDC's at
#    the lanes' clock pins, whose views hold the checks of the lanes' inputs
#    (flat timing reads hold into a lane's exchange inputs up to 13 ps worse
#    than the lane's view does), and fix_port_input_hold_extra ps more at the
#    clock pins of the top's clk_core registers that the data input ports
#    reach through logic alone (scan_en left out, since it reaches every scan
#    register). Those paths cross the die on long port wires, and the route
#    from the guides moves their delay: a path into an ingress slot repaired
#    to +10 ps read -5.6 ps after it.
# The repair times the routed extraction of eco_fix_spef.tcl, with a
# placement estimate for each net that it changes. Only new cells move in
# legalization. The route then runs from the global route's guides with every
# signal wire destroyed, as eco_top.tcl's does: on this database an
# incremental route, which kept the unchanged nets' wires, ended after 57
# passes with 424 markers (metal spacing on M1 and M2 against VDD and VSS,
# at the spine's outer rails and the die's edges, on nets that the repair had
# not changed).

set ::fix_early_ps 42.0
# in the order of their drive at the same load
set ::fix_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set ::fix_clock_slew_limit 60.0
set ::fix_clock_rounds 3
set ::fix_hold_target 10.0
# clk_core's uncertainties in func.sdc; a pin's uncertainty replaces its
# clock's, so the setup value is set again with the hold value
set ::fix_clk_core_setup 27.3
set ::fix_clk_core_hold 8.0
set ::fix_lane_input_hold_extra 12.0
set ::fix_port_input_hold_extra 20.0
set ::fix_hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set ::fix_route_attempts 3

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)

proc fix_read_spef {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
proc fix_slack {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

# clk_core's registers at the top, lanes left out: {pin name late early}, with
# the late arrival at SS and the early one at FF, in ps
proc fix_clock_sinks {} {
    fix_slack max
    set sinks {}
    foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match {g_lane*} $name]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            utl::error FLW 1100 "eco_fix: no clock arrival at $name"
        }
        lappend sinks [list $pin $name $late $early]
    }
    if {[llength $sinks] < 1000} {
        utl::error FLW 1103 "eco_fix: only [llength $sinks] clk_core registers at the top"
    }
    return $sinks
}

# the sinks, their two means, and the spread about them written to the log
proc fix_report_clock {label} {
    set sinks [fix_clock_sinks]
    set late_sum 0.0
    set early_sum 0.0
    foreach sink $sinks {
        set late_sum [expr {$late_sum + [lindex $sink 2]}]
        set early_sum [expr {$early_sum + [lindex $sink 3]}]
    }
    set late_mean [expr {$late_sum / [llength $sinks]}]
    set early_mean [expr {$early_sum / [llength $sinks]}]
    set late_min 1e9
    set late_max -1e9
    set early_min 1e9
    set early_max -1e9
    foreach sink $sinks {
        set late [expr {[lindex $sink 2] - $late_mean}]
        set early [expr {[lindex $sink 3] - $early_mean}]
        set late_min [expr {min($late_min, $late)}]
        set late_max [expr {max($late_max, $late)}]
        set early_min [expr {min($early_min, $early)}]
        set early_max [expr {max($early_max, $early)}]
    }
    utl::info FLW 1101 [format "eco_fix %s: clk_core at the top, slow late mean %.1f ps (%+.1f to %+.1f), fast early mean %.1f ps (%+.1f to %+.1f)" \
        $label $late_mean $late_min $late_max $early_mean $early_min $early_max]
    return [list $sinks $late_mean $early_mean]
}

# the worst slew at some pins over the loaded corners, rise and fall, in ps
proc fix_worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {![string is double -strict $slew]} {
                utl::error FLW 1120 "eco_fix: no slew at [get_full_name $pin]"
            }
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# A new clock buffer sized for the clock pins that it drives: the smallest of
# fix_clock_buffers whose slew there is within fix_clock_slew_limit. Returns
# that slew.
proc fix_size_clock_buffer {buffer pins} {
    set name [$buffer getName]
    set index [lsearch -exact $::fix_clock_buffers [[$buffer getMaster] getName]]
    if {$index < 0} {
        utl::error FLW 1121 "eco_fix: $name is a [[$buffer getMaster] getName], not one of $::fix_clock_buffers"
    }
    set slew [fix_worst_slew $pins]
    while {$slew > $::fix_clock_slew_limit && $index < [llength $::fix_clock_buffers] - 1} {
        incr index
        set cell [lindex $::fix_clock_buffers $index]
        replace_cell $name $cell
        set next [fix_worst_slew $pins]
        utl::info FLW 1122 [format "eco_fix: %s resized to %s, slew at its clock pins %.1f ps, was %.1f" $name $cell $next $slew]
        set slew $next
    }
    if {$slew > $::fix_clock_slew_limit} {
        utl::error FLW 1123 [format "eco_fix: %s, a %s, still gives %.1f ps of slew at its %d clock pins, over %.1f" \
            $name [[$buffer getMaster] getName] $slew [llength $pins] $::fix_clock_slew_limit]
    }
    return $slew
}

# One round: the early registers, by leaf net, each group behind a new buffer.
# Returns the number of buffers put in.
set ::fix_clock_count 0
set ::fix_clock_loads {}
proc fix_clock_round {label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [fix_report_clock $label] sinks late_mean early_mean
    set groups [dict create]
    foreach sink $sinks {
        lassign $sink pin name late early
        set lead [expr {$late_mean - $late}]
        if {$lead <= $::fix_early_ps} {
            continue
        }
        set net_name [get_full_name [get_nets -of_objects $pin]]
        utl::info FLW 1102 [format "eco_fix: %s early by %.1f ps (slow, late) and %.1f ps (fast, early) on %s" \
            $name $lead [expr {$early_mean - $early}] $net_name]
        dict lappend groups $net_name $pin
    }
    set added 0
    foreach net_name [lsort [dict keys $groups]] {
        set pins [dict get $groups $net_name]
        set x 0.0
        set y 0.0
        foreach pin $pins {
            set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set x [expr {$x / [llength $pins] / $dbu}]
        set y [expr {$y / [llength $pins] / $dbu}]
        incr ::fix_clock_count
        set prefix fix_clock_${::fix_clock_count}_
        insert_buffer -buffer_cell [lindex $::fix_clock_buffers 0] -net [get_nets $net_name] -load_pins $pins \
            -location [list $x $y] -buffer_name $prefix -net_name fix_clock_net_${::fix_clock_count}_
        set buffer NULL
        foreach inst [$block getInsts] {
            if {[string match "${prefix}*" [$inst getName]]} {
                set buffer $inst
                break
            }
        }
        if {$buffer eq "NULL"} {
            utl::error FLW 1104 "eco_fix: no buffer named ${prefix}* after insert_buffer on $net_name"
        }
        if {[$buffer getPlacementStatus] ne "PLACED"} {
            $buffer setPlacementStatus PLACED
        }
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        set slew [fix_size_clock_buffer $buffer $pins]
        utl::info FLW 1105 [format "eco_fix: %s (%s) on %s at (%.2f, %.2f) um drives %d clock pins, slew %.1f ps" \
            [$buffer getName] [[$buffer getMaster] getName] $net_name $x $y [llength $pins] $slew]
        lappend ::fix_clock_loads $pins
        incr added
    }
    return $added
}

# The top's clk_core registers that the data input ports reach through logic
# alone, scan_en left out, found in the database: {their data pins, their
# clock pins}
proc fix_port_fed {} {
    set block [ord::get_db_block]
    set queue {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne "INPUT" || [string match clk_* $name] || [string match rst_* $name] || $name eq "scan_en"} {
            continue
        }
        if {[$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    if {[llength $queue] < 1000} {
        utl::error FLW 1125 "eco_fix: only [llength $queue] data input ports"
    }
    set seen [dict create]
    set reached [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq "fri_lane"} {
                continue
            }
            if {[$inst findITerm CLK] ne "NULL"} {
                if {![string match ICG* $master]} {
                    set name [$inst getName]
                    regsub -all {\\} $name {} name
                    dict set reached $name 1
                }
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    set clocks {}
    set names [dict create]
    foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set inst [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[dict exists $reached $inst]} {
            lappend clocks $pin
            dict set names $inst 1
        }
    }
    set ends {}
    foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -data_pins] {
        set name [get_full_name $pin]
        if {[dict exists $names [string range $name 0 [expr {[string last / $name] - 1}]]]} {
            lappend ends $pin
        }
    }
    if {[llength $clocks] < 512 || ![llength $ends]} {
        utl::error FLW 1126 "eco_fix: the data inputs reach only [llength $clocks] clk_core registers ([dict size $reached] registers in all)"
    }
    return [list $ends $clocks]
}

# the worst hold slack of the paths into some pins, in ps
proc fix_worst_hold_to {pins} {
    set paths [find_timing_paths -path_delay min -to $pins -group_path_count 1]
    if {![llength $paths]} {
        utl::error FLW 1127 "eco_fix: no hold path into the [llength $pins] pins"
    }
    return [get_property [lindex $paths 0] slack]
}

# the router's marker report, counted by type, into the log
proc fix_route_markers {report} {
    set types [dict create]
    set count 0
    if {![file exists $report]} {
        utl::error FLW 1116 "eco_fix: the route wrote no marker report"
    }
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            dict incr types $type
            incr count
        }
    }
    close $handle
    if {$count} {
        utl::warn FLW 1117 "eco_fix: the route ended with $count markers in [file tail $report]: $types"
    } else {
        utl::info FLW 1119 "eco_fix: the route ended with no marker"
    }
}

# entry, on the routed extraction
set entry_spef $results/5_6_fix_entry.spef
fix_read_spef $entry_spef
utl::info FLW 1106 [format "eco_fix entry: setup %.1f ps, hold %.1f ps" [fix_slack max] [fix_slack min]]

# every instance's master and place, to find what the ECO touched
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
fix_read_spef $entry_spef

# the clock
for {set round 1} {$round <= $::fix_clock_rounds} {incr round} {
    set label [expr {$round == 1 ? "entry" : "after clock round [expr {$round - 1}]"}]
    if {![fix_clock_round $label]} {
        break
    }
}
set late_left 0
lassign [fix_report_clock "after the clock rounds"] sinks late_mean early_mean
foreach sink $sinks {
    if {$late_mean - [lindex $sink 2] > $::fix_early_ps} {
        utl::info FLW 1102 [format "eco_fix: %s still early by %.1f ps (slow, late)" [lindex $sink 1] [expr {$late_mean - [lindex $sink 2]}]]
        incr late_left
    }
}
if {$late_left} {
    utl::warn FLW 1107 "eco_fix: $late_left clock pins still more than $::fix_early_ps ps early after $::fix_clock_rounds rounds"
}

# hold
set lane_clocks [get_pins {g_lane*/clk_core}]
if {[llength $lane_clocks] != 8} {
    utl::error FLW 1108 "eco_fix: [llength $lane_clocks] lane clock pins found, 8 expected"
}
set lane_hold [expr {$::fix_clk_core_hold + $::fix_lane_input_hold_extra}]
set_clock_uncertainty -hold $lane_hold $lane_clocks
set_clock_uncertainty -setup $::fix_clk_core_setup $lane_clocks
utl::info FLW 1109 [format "eco_fix: hold uncertainty %.1f ps at the lanes' clock pins, worst hold %.1f ps" $lane_hold [fix_slack min]]
lassign [fix_port_fed] port_ends port_clocks
set port_hold [expr {$::fix_clk_core_hold + $::fix_port_input_hold_extra}]
set port_entry [fix_worst_hold_to $port_ends]
set_clock_uncertainty -hold $port_hold $port_clocks
set_clock_uncertainty -setup $::fix_clk_core_setup $port_clocks
utl::info FLW 1124 [format "eco_fix: hold uncertainty %.1f ps at the %d clk_core registers that the data inputs reach: worst hold into them %.1f ps, %.1f with the SDC's uncertainty; worst hold %.1f ps" \
    $port_hold [llength $port_clocks] [fix_worst_hold_to $port_ends] $port_entry [fix_slack min]]
unset_dont_use $::fix_hold_cells
repair_timing -hold -hold_margin $::fix_hold_target -verbose
set_dont_use $::fix_hold_cells
unset_clock_uncertainty -setup -hold $lane_clocks
unset_clock_uncertainty -setup -hold $port_clocks
utl::info FLW 1110 [format "eco_fix after the repair: setup %.1f ps, hold %.1f ps with the SDC's uncertainty; hold into the registers that the data inputs reach %.1f ps" \
    [fix_slack max] [fix_slack min] [fix_worst_hold_to $port_ends]]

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

# the nets of every new, resized or moved cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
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
utl::info FLW 1112 "eco_fix: $changed new or changed cells, [dict size $touched] nets routed again"
global_route -end_incremental

# the route, from the guides
routing_layers_detailed
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 1113 "eco_fix: $destroyed signal nets' wires destroyed, routed again from the guides"

set drc_report $::env(REPORTS_DIR)/5_6_fix_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# DRT-1231 (a pin without an access point) on a net that a worker rips up:
# that cell's signal nets are routed again, at most fix_route_attempts times
set routed 0
for {set attempt 1} {$attempt <= $::fix_route_attempts} {incr attempt} {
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
        utl::error FLW 1114 "eco_fix: DRT-1231 names $inst_name, which the database does not hold"
    }
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    utl::warn FLW 1115 "eco_fix: route attempt $attempt stopped at $inst_name/$pin_name without an access point; $count signal nets of that cell routed again"
}
if {!$routed} {
    utl::error FLW 1111 "eco_fix: the route stopped on pins without access points $::fix_route_attempts times"
}
fix_route_markers $drc_report

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# written ahead of the extraction, which drops the router's patches
write_db $results/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_6_fix_exit.spef
fix_read_spef $results/5_6_fix_exit.spef
utl::info FLW 1118 [format "eco_fix exit: setup %.1f ps, hold %.1f ps; hold into the registers that the data inputs reach %.1f ps" \
    [fix_slack max] [fix_slack min] [fix_worst_hold_to $port_ends]]
fix_report_clock exit
set index 0
foreach pins $::fix_clock_loads {
    incr index
    utl::info FLW 1128 [format "eco_fix exit: clock buffer group %d, %d clock pins, slew %.1f ps" $index [llength $pins] [fix_worst_slew $pins]]
}

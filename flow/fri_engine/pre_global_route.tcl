# Before global routing: the repair margins

set ::env(SETUP_SLACK_MARGIN) $::env(ENGINE_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ENGINE_HOLD_MARGIN)

# After global routing about a thousand endpoints missed setup by up to
# 290 ps, and repair of all their negative slack had not ended after 20
# minutes. Each endpoint's worst path is repaired all the same, and the total
# is followed for the worst 30% only.
set ::env(TNS_END_PERCENT) 30

# Hold is repaired on extracted parasitics after detailed routing. After
# global routing, hold repair added 1,367 buffers in 1,160 passes with the
# worst endpoint (a scan input at -12.7 ps) unchanged, so it runs for setup
# alone here.
rename ::repair_timing_helper ::repair_timing_helper_both
proc ::repair_timing_helper {args} {
    ::repair_timing_helper_both -setup {*}$args
}

# In pass 2, M2 took a third of the wire (480 of 1,467 mm) and most of the
# detailed router's markers (5,299 end-of-line keep-outs and 2,107 shorts of
# 22,777 after its first pass, which took 39 minutes), while M2 to M7 were
# 16.8% used. Less of M2 and M3 for the global router moves the long wires of
# the spine up to M4 and M6; the platform's 0.25 stays on M4 to M7.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4

# M7 open over the lanes
source [file join $::env(ENGINE_ROOT) flow fri_engine routing_layers.tcl]
routing_layers_global

# Port nets are kept as they are. In pass 3, repair_design after global
# routing put buffers on in_data nets where the wire crosses a south lane;
# legalization moved them off the lane, up to 76 um along the spine's edge,
# and the detour cost the worst input 550 ps (-210 ps of slack).
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        incr kept
    }
}
utl::info FLW 937 "$kept port nets kept out of repair"

source [file join $::env(ENGINE_ROOT) flow fri_engine strip_census.tcl]
strip_census "placement and the clock tree"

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

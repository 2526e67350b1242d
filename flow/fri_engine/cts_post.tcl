# After the tree: lanes fed, constraints against the built clock, then timing repair at both corners

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
source /opt/signoff/sdc.tcl
source [file join $::env(ENGINE_ROOT) flow fri_engine clock_buffers.tcl]
source [file join $::env(ENGINE_ROOT) flow fri_engine clock_reach.tcl]
source [file join $::env(ENGINE_ROOT) flow fri_engine clock_late.tcl]
source [file join $::env(ENGINE_ROOT) flow fri_engine clock_balance.tcl]
source [file join $::env(ENGINE_ROOT) flow fri_engine clock_feeds.tcl]

# ORFS sources this hook inside a procedure and has dropped SDC_FILE by now.
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]

# scan chains in the tree's order, before hold repair
source [file join $::env(ENGINE_ROOT) flow fri_engine scan_reorder.tcl]

# The reorder leaves some hops long, the ports' first and last above all, and
# takes away the placement's repeaters on them.
estimate_parasitics -placement
repair_design
detailed_placement {*}$::env(ENGINE_LEGALIZE_ARGS)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

set ::env(SETUP_SLACK_MARGIN) $::env(ENGINE_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ENGINE_HOLD_MARGIN)
repair_timing_helper

detailed_placement {*}$::env(ENGINE_LEGALIZE_ARGS)
check_placement -verbose
global_connect
source [file join $::env(ENGINE_ROOT) flow fri_engine strip_census.tcl]
strip_census "the clock tree"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

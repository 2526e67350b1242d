# After the tree: constraints against the built clock, then timing repair at both corners

source [file join [file dirname [info script]] register_tree.tcl]
source [file join [file dirname [info script]] macro_clocks.tcl]
source [file join [file dirname [info script]] clock_reach.tcl]

# ORFS sources this hook inside a procedure and has dropped SDC_FILE by now.
set ::clock_tree_built 1
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair_timing_helper reads the margins from the environment
set ::env(SETUP_SLACK_MARGIN) $::env(LANE_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(LANE_HOLD_MARGIN)
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Ahead of the ECO stage: the func SDC read again on the routed database's
# extracted parasitics, written as the SDC that the ECO loads.
#
# The port budgets count from the register nearest the mean clock arrival,
# chosen when the SDC is read. The routed database's SDC holds the choice that
# the clock tree stage made on its placement estimate. In pass 2 that register's
# clock arrived at 641 ps (SS) on global-route parasitics, where the estimate
# had put the registers' mean at 557 ps, so the flow judged every input port
# too late and every output port too early by the difference. Sign-off chooses
# again on its own parasitics, and so does the ECO stage now.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set spef $::env(RESULTS_DIR)/5_4_eco_sdc.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
foreach clock {clk_core clk_axi clk_fabric} {
    set words [at_mean_arrival $clock]
    set pin [lindex $words end]
    utl::info FLW 936 [format "%s: port budgets count from %s" $clock [get_full_name $pin]]
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
report_worst_slack -max
report_worst_slack -min

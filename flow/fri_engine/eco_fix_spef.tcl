# Ahead of the top's closing ECO (eco_fix.tcl): the ECO stage's routed
# database extracted in a session of its own, since extraction drops the
# router's patches from the database in memory (see eco_top.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_fix_entry.spef

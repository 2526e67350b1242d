# fri_engine for the flow, in ps and fF

# The functional constraints, with scan_en left free, so that repair keeps
# its planned tree (scan_en_tree.tcl) within slew and capacitance.
source [file join $::env(ENGINE_ROOT) constraints fri_engine func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en is constant in the functional mode, and the shift mode times it
# against the 10 ns scan clock (shift.sdc), which this one SDC cannot hold
# beside the functional clocks. Its paths are left to that mode's check, so
# that repair does not pull its 7,900 loads into one core cycle.
set_false_path -from [get_ports scan_en]

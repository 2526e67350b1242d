# Abstract LEF and the Liberty view of one corner, from the final database

# One corner per session. With several loaded, every view took the slow
# corner's clock-to-output, which hides hold at the top.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
    utl::error FLW 940 "views are written one corner at a time, and CORNERS is '$view_corner'"
}
set views $::env(LANE_VIEWS_DIR)
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(LANE_VIEWS_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]

# The model is written before any timing report. Arrivals that a report has
# computed with the outputs' set_load are reused by the model writer, which
# then adds its own load delay, so the load was counted twice (13 ps on every
# output arc at FF, 27 ps at SS).
write_timing_model -library_name fri_lane_$view_corner $views/fri_lane_$view_corner.lib

# write_timing_model gives the inputs no slew limit and scalar check arcs,
# so at the top a lane input could be driven with any slew while the view's
# arcs stay those of the BUFx4 driver in views.sdc: on pass 6 a top buffer
# drove g_lane[4].u_lane/rx_addr[8] through 74 fF at 714 ps (SS), which
# neither level's sign-off saw. Every input pin gets the project's slew
# limit of 320 ps, so that the top's repair and sign-off hold it there.
set view_input_max_transition 320.0
set lib_file $views/fri_lane_$view_corner.lib
set handle [open $lib_file]
set text [read $handle]
close $handle
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    utl::error FLW 1030 "the view's time unit is not 1ps, so the input slew limit would be wrong"
}
set limited [regsub -all {(pin\("[^"]+"\) \{\n(\s*)direction : input;)} $text \
    "\\1\n\\2max_transition : $view_input_max_transition;" text]
if {$limited == 0} {
    utl::error FLW 1031 "no input pin found in $lib_file"
}
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle
utl::info FLW 1032 "$limited input pins of the view limited to $view_input_max_transition ps of slew"
report_checks -path_delay min_max -format end

# mean clock arrival at the lane's registers, which the top's tree matches
source /opt/signoff/sdc.tcl
set latency [open $views/fri_lane_$view_corner.latency w]
puts $latency [format "%.2f" [mean_clock_arrival clk_core]]
close $latency

if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/fri_lane.lef
}

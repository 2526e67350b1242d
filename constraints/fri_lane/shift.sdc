# fri_lane scan shift at 100 MHz, in ps and fF

# scan clock on clk_core
set clk_period 10000
create_clock -name clk_core -period $clk_period [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan_en is high for the whole shift, but it is left free here. Held at 1,
# the clock gates' SE would pass no rising edge in OpenSTA and leave every
# gated register untimed.

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# fakeram_256x64 has a typical view alone, so its arcs carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, as in functional mode but of the scan period
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set lane_inputs [get_ports {rst_core_n lane_id[*] cmd_* rx_*}]
set lane_outputs [get_ports {tx_* sts_*}]

set_input_delay {*}$core_edge -max [expr {0.70 * $clk_period}] $lane_inputs
set_input_delay {*}$core_edge -min 0 $lane_inputs
set_output_delay {*}$core_edge -max [expr {0.75 * $clk_period}] $lane_outputs
set_output_delay {*}$core_edge -min 0 $lane_outputs

set_input_delay {*}$core_edge -max [expr {0.50 * $clk_period}] $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max [expr {0.50 * $clk_period}] $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

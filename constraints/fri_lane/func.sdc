# fri_lane functional mode, in ps and fF

# clk_core
set clk_period 909
create_clock -name clk_core -period $clk_period [get_ports clk_core]
set_clock_uncertainty -setup 27.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# fakeram_256x64 has a typical view alone, so its arcs carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set lane_inputs [get_ports {rst_core_n lane_id[*] cmd_* rx_*}]
set lane_outputs [get_ports {tx_* sts_*}]

# Every lane port meets a register at the lane's edge, and the top drives and
# samples it from registers of its own, so the top gets the cycle for its wiring
# less what the lane's edge takes. An input keeps 30% (273 ps) in the lane for
# the port buffer, the wire to the register, setup, uncertainty and the hold
# buffers that FF needs: with 20% the routed lane missed hold at FF on its
# input ports by 11.5 ps with no setup left at SS to buffer them. An output
# keeps 25% (227 ps) for a scan flop's clock-to-output (84 ps at SS), the
# inverter behind its QN, the port buffer into 10 fF and the uncertainty.
set_input_delay {*}$core_edge -max [expr {0.70 * $clk_period}] $lane_inputs
set_input_delay {*}$core_edge -min 0 $lane_inputs
set_output_delay {*}$core_edge -max [expr {0.75 * $clk_period}] $lane_outputs
set_output_delay {*}$core_edge -min 0 $lane_outputs

# scan, half the cycle each side
set_input_delay {*}$core_edge -max [expr {0.50 * $clk_period}] $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max [expr {0.50 * $clk_period}] $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

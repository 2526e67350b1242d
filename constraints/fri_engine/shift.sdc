# fri_engine scan shift mode, in ps and fF

# The tester drives one 100 MHz scan clock onto every clock port, in phase.
# clk_axi and clk_fabric are copies of clk_core at their own ports, so the
# three domains are one synchronous clock in this mode and keep their names.
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 1 [get_ports clk_axi]
create_generated_clock -name clk_fabric -source [get_ports clk_core] -divide_by 1 [get_ports clk_fabric]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# challenge buffer crossings
# The crossings keep their functional bounds, and no hold check, so that one
# layout serves both modes. Their flops shift on their own domains' chains.
set core_period 909

# Write pointer into the core. The bound keeps its Gray bits less than a core
# cycle apart at the synchronizer.
set write_gray [get_cells {u_chal.write_gray*}]
set write_gray_sync [get_pins {u_chal.u_write_gray_sync.first_stage*/D}]
set_max_delay $core_period -ignore_clock_latency -from $write_gray -to $write_gray_sync
set_false_path -hold -from $write_gray -to $write_gray_sync

# Read pointer (base) into the fabric, bounded like the write pointer.
set read_gray [get_cells {u_chal.read_gray*}]
set read_gray_sync [get_pins {u_chal.u_read_gray_sync.first_stage*/D}]
set_max_delay $core_period -ignore_clock_latency -from $read_gray -to $read_gray_sync
set_false_path -hold -from $read_gray -to $read_gray_sync

# The entries are fabric registers that the core reads only once the
# synchronized write pointer shows them, two core cycles or more after they
# were written, so one core period is a safe bound.
set entries [get_cells {u_chal.g_entry*.stored*}]
set read_data [get_pins {u_chal.read_data*/D}]
set_max_delay $core_period -ignore_clock_latency -from $entries -to $read_data
set_false_path -hold -from $entries -to $read_data

# reset crossings

# The fabric's registered reset reaches the core through a synchronizer.
set fabric_reset [get_cells {u_fabric_reset.stage*}]
set fabric_reset_sync [get_pins {u_chal.u_fabric_reset_sync.first_stage*/D}]
set_max_delay $core_period -ignore_clock_latency -from $fabric_reset -to $fabric_reset_sync
set_false_path -hold -from $fabric_reset -to $fabric_reset_sync

# The core's hold flag, raised by its reset, reaches the fabric through a synchronizer.
set core_hold [get_cells {u_chal.core_hold_flag*}]
set core_hold_sync [get_pins {u_chal.u_core_hold_sync.first_stage*/D}]
set_max_delay $core_period -ignore_clock_latency -from $core_hold -to $core_hold_sync
set_false_path -hold -from $core_hold -to $core_hold_sync

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port has half the shift cycle outside, against its own domain's clock.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set axi_edge [at_mean_arrival clk_axi]
set fabric_edge [at_mean_arrival clk_fabric]
set outside [expr {0.50 * $shift_period}]

proc shift_budget {edge outside inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$edge -max $outside $inputs
    set_input_delay {*}$edge -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max $outside $outputs
    set_output_delay {*}$edge -min 0 $outputs
  }
}

set core_chains {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend core_chains $chain
}
foreach {edge chains} [list $core_edge $core_chains $fabric_edge {40 41} $axi_edge {42}] {
  set inputs {}
  set outputs {}
  foreach chain $chains {
    lappend inputs [get_ports "scan_in\[$chain\]"]
    lappend outputs [get_ports "scan_out\[$chain\]"]
  }
  shift_budget $edge $outside $inputs $outputs
}

# scan_en is high for the whole shift, but it is left free here. Held at 1,
# the clock gates' SE would pass no rising edge in OpenSTA and leave every
# gated register untimed. The tester sets it a shift cycle ahead of the first
# shift edge.
shift_budget $core_edge $outside [get_ports scan_en] {}

shift_budget $core_edge $outside \
  [get_ports {rst_core_n in_valid in_data[*] out_ready}] \
  [get_ports {in_ready out_valid out_data[*] sts_*}]
shift_budget $axi_edge $outside \
  [get_ports {rst_axi_n s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
              s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}] \
  [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
              s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
shift_budget $fabric_edge $outside \
  [get_ports {rst_fabric_n chal_valid chal_data[*] hash_in_valid hash_in_data[*]}] \
  [get_ports {chal_ready hash_out_valid hash_out_data[*]}]

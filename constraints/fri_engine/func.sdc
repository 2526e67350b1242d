# fri_engine functional mode, in ps and fF

# clk_core
set core_period 909
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_axi
# The accelerator's clock unit divides clk_core by two and sends the result to
# its own port, rising edges aligned, so the clock is defined at that port.
set axi_period [expr {2 * $core_period}]
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]
set_clock_uncertainty -setup 54.6 [get_clocks clk_axi]
set_clock_uncertainty -hold 8 [get_clocks clk_axi]

# The two clock ports may arrive up to 25 ps apart at the block's edge, so paths
# between the two domains carry that skew on top of the capture clock's own
# uncertainty, for setup and hold alike.
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_axi] -setup 79.6
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk_core] -setup 52.3
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_axi] -hold 33
set_clock_uncertainty -from [get_clocks clk_axi] -to [get_clocks clk_core] -hold 33

# clk_fabric, asynchronous to both
set fabric_period 1000
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# challenge buffer crossings
# clk_fabric and clk_core are asynchronous, so each crossing is bounded to one
# core period without the clock trees, and its hold check is dropped.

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

# scan_en is low in this mode. The scan inputs of the flops stay timed, since
# their checks do not depend on it, so shift paths still get hold repair here.
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, from the mean clock arrival at the block's registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set axi_edge [at_mean_arrival clk_axi]
set fabric_edge [at_mean_arrival clk_fabric]

proc port_budget {edge period share inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$edge -max [expr {$share * $period}] $inputs
    set_input_delay {*}$edge -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max [expr {$share * $period}] $outputs
    set_output_delay {*}$edge -min 0 $outputs
  }
}

# ingress and egress
port_budget $core_edge $core_period 0.40 \
  [get_ports {in_valid in_data[*] out_ready}] \
  [get_ports {in_ready out_valid out_data[*]}]

# status and the core reset
port_budget $core_edge $core_period 0.50 [get_ports rst_core_n] [get_ports sts_*]

# challenge
port_budget $fabric_edge $fabric_period 0.50 \
  [get_ports {chal_valid chal_data[*]}] [get_ports chal_ready]

# AXI4-Lite
port_budget $axi_edge $axi_period 0.45 \
  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
              s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}] \
  [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
              s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
port_budget $axi_edge $axi_period 0.50 [get_ports rst_axi_n] {}

# pass-through
port_budget $fabric_edge $fabric_period 0.45 \
  [get_ports {hash_in_valid hash_in_data[*]}] [get_ports {hash_out_valid hash_out_data[*]}]
port_budget $fabric_edge $fabric_period 0.50 [get_ports rst_fabric_n] {}

# Scan chains 0 to 39 run on clk_core, 40 and 41 on clk_fabric and 42 on clk_axi.
set core_chains {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend core_chains $chain
}
foreach {edge period chains} [list $core_edge $core_period $core_chains \
                                   $fabric_edge $fabric_period {40 41} \
                                   $axi_edge $axi_period {42}] {
  set inputs {}
  set outputs {}
  foreach chain $chains {
    lappend inputs [get_ports "scan_in\[$chain\]"]
    lappend outputs [get_ports "scan_out\[$chain\]"]
  }
  port_budget $edge $period 0.50 $inputs $outputs
}

# scan_en is 0 here, so the scan inputs reach only the scan flops' SI pins,
# which the flops then ignore. OpenSTA times the SI setup checks all the same,
# since it drops their condition on SE, so setup from the scan inputs is cut.
# Hold stays timed. The structural proof is the check-scan-func target, run
# on the final netlists of both levels.
set_false_path -setup -from [get_ports {scan_in[*]}]

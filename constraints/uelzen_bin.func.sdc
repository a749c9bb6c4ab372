# times in ps and loads in fF, the units of the ASAP7 libraries
set clk_period 938.0

# The 1.2 GHz grade sets its period in CLOCK_PERIOD_PS.
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
    set clk_period $::env(CLOCK_PERIOD_PS)
}
set pclk_period 5000.0

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test_mode is 0 in functional mode, so the resets come through their synchronizers
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drive and load
set axi_inputs [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*}]
set axi_outputs [get_ports {axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awid* axi_awlock axi_awcache* axi_awprot* axi_awqos* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {prim_ready apb_prdata* apb_pready apb_pslverr irq scan_out*}]
set_load 10 $axi_outputs

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# primitive link, west edge
set link_inputs [get_ports {prim_valid prim_data*}]
set link_budget [expr {0.40 * $clk_period}]
set_input_delay {*}$core -max $link_budget $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max $link_budget [get_ports prim_ready]
set_output_delay {*}$core -min 0 [get_ports prim_ready]

# AXI4 write master, east edge
set axi_budget [expr {0.55 * $clk_period}]
set_input_delay {*}$core -max $axi_budget $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max $axi_budget $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# APB and interrupt, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set apb_budget [expr {0.40 * $pclk_period}]
set_input_delay {*}$apb -max $apb_budget $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max $apb_budget $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan, chains 0 to 23 on clk and chain 24 on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set test_budget [expr {0.40 * $clk_period}]
set apb_test_budget [expr {0.40 * $pclk_period}]
set_input_delay {*}$core -max $test_budget $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max $test_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max $apb_test_budget [get_ports {scan_in[24]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$apb -max $apb_test_budget [get_ports {scan_out[24]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[24]}]

# raw resets
# rst_n and presetn are asynchronous, and each reaches only the first stage
# of its own reset synchronizer, bounded to one core period with no hold check.
# rst_n also shuts prim_ready and the AXI valids through a gate at the ports,
# inside the same bound with the ports' output delay.
set raw_resets [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency -from $raw_resets $clk_period
set_false_path -hold -from $raw_resets

# clock domain crossings
# The toggle handshakes between pclk and clk pass synchronizers with their data
# held, so each path is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# times in ps and loads in fF, the units of the ASAP7 libraries
set clk_period 938.0

# The 1.2 GHz grade sets its period in CLOCK_PERIOD_PS.
if {[info exists ::env(CLOCK_PERIOD_PS)]} {
    set clk_period $::env(CLOCK_PERIOD_PS)
}

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so their delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port is registered inside the front end, which keeps 35% of the period.
# The other 65% belong to the top and to the unit at the far end.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.65 * $clk_period}]

# primitive link
# The top pin takes 40% outside and the top 25% up to this port, which
# leaves the front end the same 35% as every other port.
set link_inputs [get_ports {prim_valid prim_data*}]
set_input_delay {*}$outside -max $budget $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $budget [get_ports prim_ready]
set_output_delay {*}$outside -min 0 [get_ports prim_ready]

# update lanes and credits
set lane_outputs [get_ports {upd?_valid* upd?_tile* upd?_id* upd?_write*}]
set_output_delay {*}$outside -max $budget $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
set_input_delay {*}$outside -max $budget [get_ports upd?_credit*]
set_input_delay {*}$outside -min 0 [get_ports upd?_credit*]

# control and status
set control_inputs [get_ports {ctl_start ctl_pass2}]
set status_outputs [get_ports {sts_accept sts_drained}]
set_input_delay {*}$outside -max $budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $budget $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# reset from the top's pipeline, and scan
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

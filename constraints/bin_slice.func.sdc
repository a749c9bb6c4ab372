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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port is registered inside the slice, which keeps 35% of the period.
# The other 65% belong to the top and to the unit at the far end.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.65 * $clk_period}]

# update lanes and credits
set lane_inputs [get_ports {upd_valid* upd_tile* upd_id* upd_write*}]
set_input_delay {*}$outside -max $budget $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $budget [get_ports upd_credit*]
set_output_delay {*}$outside -min 0 [get_ports upd_credit*]

# list-base scan
set list_inputs [get_ports {list_rd_valid list_rd_total list_rd_tile* list_wr_valid list_wr_tile* list_wr_base*}]
set_input_delay {*}$outside -max $budget $list_inputs
set_input_delay {*}$outside -min 0 $list_inputs
set_output_delay {*}$outside -max $budget [get_ports list_count*]
set_output_delay {*}$outside -min 0 [get_ports list_count*]

# eviction
set evict_outputs [get_ports {evict_valid evict_addr* evict_data* evict_strb* evict_last}]
set_input_delay {*}$outside -max $budget [get_ports evict_ready]
set_input_delay {*}$outside -min 0 [get_ports evict_ready]
set_output_delay {*}$outside -max $budget $evict_outputs
set_output_delay {*}$outside -min 0 $evict_outputs

# control and status
set control_inputs [get_ports {ctl_clear ctl_flush ctl_list_addr*}]
set status_outputs [get_ports {sts_idle sts_overflow sts_drop*}]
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

set sram_masters {fakeregfile_128x64}
set blocks {}

# floorplan
# The outline follows from the netlist's cell area with every flop at scan-flop
# size (the floorplan stage stops if it drifts by over 5%), placed at the target
# less the growth that taps, scan, the clock tree and the SRAM hold buffers
# bring. The width comes from a height that holds the two SRAMs stacked on the
# west edge, and the height is then fitted to the area row by row.
set core_margin 1.08
set utilization_target 54
set utilization_growth 8.5
set scan_cell_area 411.4
set macro_area [expr {2 * 8.36 * 33.6}]
set nominal_height 79.38
set core_needed [expr {$scan_cell_area * 100.0 / ($utilization_target - $utilization_growth) + $macro_area}]
set die_width [expr {ceil(($core_needed / ($nominal_height - 2 * $core_margin) + 2 * $core_margin) / 0.432) * 0.432}]
set core_height [expr {ceil($core_needed / ($die_width - 2 * $core_margin) / 0.27) * 0.27}]
set die_size [list [format %.3f $die_width] [format %.3f [expr {$core_height + 2 * $core_margin}]]]
set keepouts {}

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_groups {
    {ports {prim_*} edge left at center span 8}
    {ports {upd*} edge right at center span 40}
    {ports {clk rst_n ctl_* sts_* scan_*} edge right at center span 50}
}

# macros
set macro_halo {1.08 0.54}
set macro_columns {
    {master fakeregfile_128x64 count 1 x west orient MY}
    {master fakeregfile_128x64 count 1 x west from south orient MY}
}
set macro_gap 0.54

# taps and grid
set tap_distance 25
set grid_pin_layer M6
set grid_top_layer M6
set grid_straps {
    {layer M5 width 0.12 spacing 0.072 pitch 2.7 offset 1.35}
    {layer M6 width 0.288 spacing 0.096 pitch 5.4 offset 1.35}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
set macro_straps {
    {layer M5 width 0.12 spacing 0.072 pitch 1.62 offset 0.3}
}
set macro_connects {{M4 M5} {M5 M6}}
set bump_pitch {}

# routing layers, for estimates from placement on
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.62

# scan, stitched after global placement
set scan_chains {clk 4}
set scan_column_width 4.32
set scan_chain_end_exclude {*sync*.stage1*}

# clock tree, with the SRAM clock pins on the register tree
set sram_clock_names {rclk wclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_levels 2
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 24
set clock_max_skew 25

# timing repair
# Hold keeps 5 ps in hand, since flat timing across the top reads hold inside a
# partition 4 to 6 ps worse than the partition alone.
set setup_margin 10
set hold_margin 5

# routing
set routing_adjustment 0.25

# finish
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

set sram_masters {}
set blocks {front_end bin_slice}

proc partition_outline {partition} {
    set reader [interp create]
    $reader eval [list source [file join $::flow_dir settings $partition.tcl]]
    set outline [$reader eval {set die_size}]
    interp delete $reader
    return $outline
}
lassign [partition_outline front_end] front_end_width front_end_height
lassign [partition_outline bin_slice] slice_width slice_height

# floorplan, west to east: front end, west channel, slices 0 and 2, arm, slices 1 and 3, east channel
set core_margin 1.08
# The front end's link pins face the die's west edge, so it stands 2.16 um in
# from the core to leave the link's wires room to reach them.
set front_end_space 2.16
set west_channel 12.0
set west_band 11.8
# The keep-out takes 30 um of the arm's width level with the north slices' east
# pins, so the arm is 50 um wide to leave 10 um of routing on either side of it.
# The write-master region is 30 um tall, so that the AXI pins fit beside it.
set arm_width 50.0
set write_master_height 30.0
set east_channel 11.5
set east_column_height [expr {2 * $slice_height + $write_master_height}]
# The die is 5:4. Where the east column needs more height than the columns' width
# gives, the arm takes the extra width rather than a plain channel.
set die_width [expr {$core_margin + $front_end_space + $front_end_width + $west_channel + 2 * $slice_width + $arm_width + $east_channel}]
set least_height [expr {$east_column_height + 2 * $core_margin + 1.0}]
if {$die_width * 4.0 / 5.0 < $least_height} {
    set arm_width [expr {$arm_width + $least_height * 5.0 / 4.0 - $die_width}]
    set die_width [expr {$least_height * 5.0 / 4.0}]
}
set die_width [expr {ceil($die_width / 0.432) * 0.432}]
set die_height [expr {$die_width * 4.0 / 5.0}]
set die_height [expr {floor(($die_height - 2 * $core_margin) / 0.27) * 0.27 + 2 * $core_margin}]
set die_size [list $die_width $die_height]
set utilization_target {}
set utilization_growth {}
set arm_left [expr {$core_margin + $front_end_space + $front_end_width + $west_channel + $slice_width}]
set arm_right [expr {$die_width - $east_channel - $slice_width}]
set arm_center [expr {($arm_left + $arm_right) / 2.0}]
set keepout_size 30.0
set keepout_center_y [expr {$die_height * 2.0 / 3.0}]
set keepouts [list [list \
    [expr {$arm_center - $keepout_size / 2}] [expr {$keepout_center_y - $keepout_size / 2}] \
    [expr {$arm_center + $keepout_size / 2}] [expr {$keepout_center_y + $keepout_size / 2}]]]
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_groups [list \
    {ports {prim_*} edge left at center span 12} \
    {ports {axi_*} edge right at center span 28} \
    [list ports clk edge bottom at $arm_center span 1] \
    [list ports {apb_* irq pclk presetn} edge bottom at [expr {$arm_center - 9}] span 16] \
    [list ports {rst_n test_mode scan_*} edge bottom at [expr {$arm_center + 9}] span 16]]

# macros, which are the partitions
set macro_halo {1.08 1.08}
set macro_columns [list \
    [list master front_end x west shift $front_end_space from center orient R0] \
    [list master bin_slice index {0 2} x [list after 0 $west_channel] from center gap $west_band orient {R0 MX}] \
    [list master bin_slice index {1 3} x [list east [expr {$east_channel - $core_margin}]] from center gap $write_master_height orient {R0 MX}]]
set macro_gap 0

# taps and grid
set tap_distance 25
set grid_pin_layer {}
set grid_top_layer M9
set grid_straps {
    {layer M5 width 0.12 spacing 0.072 pitch 5.4 offset 1.35}
    {layer M6 width 0.288 spacing 0.096 pitch 5.4 offset 1.35}
    {layer M7 width 0.544 spacing 4.856 pitch 10.8 offset 2.0}
    {layer M8 width 1.6 spacing 3.4 pitch 10.0 offset 4.0 extend boundary}
    {layer M9 width 1.6 spacing 8.4 pitch 20.0 offset 4.0 extend boundary}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}
# Core straps stop 1 um short of the partitions, since a strap that ends at a
# partition's edge leaves no room to reach the pins beside it.
set macro_grid_halo 1.0
set macro_straps {}
set macro_connects {{M6 M7 0.078}}
set bump_pitch 40.0
set bump_length 16.0
# M8 and M9 run out to the die's edge, so that the bump rows reach within
# about 15 um of the north and south edges (six VDD rows and five VSS rows);
# over the core alone only five rows of each fitted, and the rail whose last
# row fell 50 um short of its edge dropped most there. VSS has a strap at
# both die edges and fills the grid evenly. VDD has 14 straps, so one side of
# its grid is 20 um short. Its bumps are counted from the west, so that a
# column stands over the front end, whose 20 mW has no other strap nearby;
# the short side falls on the east edge, where the columns at 214 and 254 um
# still stand over slices 1 and 3.
set bump_columns_from {VDD west VSS west}

# placement
set place_density 0.5

# scan, stitched after global placement
# Chains 0 to 19 pass through the partitions on their own ports.
set scan_first_chain 20
set scan_chains {clk 4 pclk 1}
set scan_column_width 10.0
set scan_chain_end_exclude {*sync*.stage1*}

# clock tree
# The partitions' clock pins are sinks with the insertion delay of their views,
# so the tree reaches each one early by that much.
set sram_clock_names {}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 24
set clock_max_skew 25

# timing repair
set setup_margin 10
set hold_margin 5

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.2

# finish
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

set sram_masters {fakeregfile_128x64}
set blocks {}

# floorplan
set die_size {22.464 79.38}
set core_margin 1.08
set utilization_target 54
set utilization_growth 10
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

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.62

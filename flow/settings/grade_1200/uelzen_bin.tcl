# floorplan
# The release's outline, pins, partition places and channels stand as its own
# settings give them.
#
# The DC clock gates need 76 to 80 ps of setup on their test enable at SS,
# the others 40 to 45 ps.
set dont_use_more {ICG*DC_ASAP7_75t_*}
#
# At 0.833 ns the scan enable reaches the pclk registers' test enables with
# the crossing bound of one core period and a few ps in hand, and repair
# stopped there with 12,000 um2 of the top free, because it weighs area.
# The top has no utilization target, so speed is priced higher.
set opt_config {-area_per_period 20}
#
# The scan enable crosses from its pin on the south edge to the front end's
# pin on the west edge through nine repeaters in series, about 190 ps, on
# the lower layers. It is routed on M5 to M7.
set net_layers {scan_en M5-M7}

# spares
# Groups of spare cells stand on a grid over the standard-cell area, so that a
# late fix can be made in metal alone. Each group is tied low by its own tie
# cell. The mix and the spacing are derived in the design plan.
set spare_mix {
    inv INVx1_ASAP7_75t_L 2
    buf BUFx2_ASAP7_75t_L 2
    hold BUFx2_ASAP7_75t_R 2
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    xor2 XOR2x1_ASAP7_75t_L 1
    flop SDFHx1_ASAP7_75t_L 1
    tiehi TIEHIx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_group_width 3.5
set spare_macro_clearance 1.0
set spare_edge_clearance 2.0
set spare_min_gap 7.5
set spare_pitch 20.0
#
# The APB block holds the only pclk registers, so four groups beside it carry
# pclk flops: a fix of the register block, like release 1.2's interrupt
# change, needs two.
set spare_clock_minimum {pclk 4}

# scan
# The pclk registers' test enables have the crossing bound of one core period
# from the pin, and at the end of the enable tree's longest chain they met it
# with 12 ps in hand, or missed it by 3 ps once spare cells stood beside them.
# They get a branch of their own from the pin's buffer.
set scan_enable_branches {pclk}
set scan_enable_branch_buffer BUFx12f_ASAP7_75t_L

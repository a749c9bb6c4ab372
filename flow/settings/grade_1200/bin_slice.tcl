# floorplan
# The release's outline, pins and macros stand as its own settings give them.
#
# The DC clock gates need 76 to 80 ps of setup on their test enable at SS,
# the others 40 to 45 ps. The scan enable arrives at 65% of the period and
# meets each clock gate 87 ps ahead of the registers' clock, so the gates
# keep to the other sizes.
set dont_use_more {ICG*DC_ASAP7_75t_*}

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
set spare_min_gap 6.0
set spare_pitch 20.0

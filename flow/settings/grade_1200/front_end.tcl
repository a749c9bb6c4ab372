# floorplan
# The release's outline, pins and macros stand as its own settings give them.
#
# The DC clock gates need 76 to 80 ps of setup on their test enable at SS,
# the others 40 to 45 ps. The scan enable arrives at 65% of the period and
# meets each clock gate 87 ps ahead of the registers' clock, so the gates
# keep to the other sizes.
set dont_use_more {ICG*DC_ASAP7_75t_*}

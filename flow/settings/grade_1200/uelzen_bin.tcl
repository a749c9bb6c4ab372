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

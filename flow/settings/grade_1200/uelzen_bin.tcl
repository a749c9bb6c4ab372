# floorplan
# The release's outline, pins, partition places and channels stand as its own
# settings give them.
#
# The DC clock gates need 76 to 80 ps of setup on their test enable at SS,
# the others 40 to 45 ps.
set dont_use_more {ICG*DC_ASAP7_75t_*}

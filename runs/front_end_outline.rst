Front end outline and routing
=============================

The front end was first routed at the outline sized for 10 points of growth
(21.6 x 79.38 um). Its final layout reached 52.8%, below the 53% that the 54%
target allows, because the tree and the hold repair grew it by about 8
points rather than 10: the two SRAMs on their own clock buffers needed only 23
hold buffers after routing, and the scan chains, grouped by clock gate like
the slice's, 256 after the tree.

The outline is now derived in the settings. The width follows from the
netlist's 411.4 um2 at scan-flop size and a nominal height that holds the two
stacked SRAMs; the height is then fitted to the area row by row, since a
width step of 0.432 um moves utilization by about two points. Input port
buffers, which sign-off asks for wherever a port meets logic, came in at the
last run and added about one point.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Placed at
     - Final
     - Setup SS
     - Hold SS
     - Hold FF
   * - 10 points of growth
     - 21.600 x 79.38
     - 43.8%
     - 52.8%
     - not read (session extraction)
     - not read
     - not read
   * - 9 points, height fitted
     - 21.600 x 78.30
     - 44.8%
     - 52.9%
     - +35.8 ps
     - +31.4 ps
     - +10.3 ps
   * - 8 points
     - 21.168 x 78.84
     - 45.9%
     - 54.8%
     - +38.5 ps
     - +33.2 ps
     - +7.8 ps
   * - 8.5 points, input ports buffered
     - 21.168 x 79.38
     - 45.4%
     - 54.6%
     - +55.5 ps
     - +30.6 ps
     - +5.8 ps

Every run routed with no violation after the routed hold repair, and global
routing ended without overflow. The 8.5-point outline without port buffers
gave 54.2%; buffering all outputs as well took it to 56.8%, so only the
inputs are buffered.

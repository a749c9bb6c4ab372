Slice SRAM pin access
=====================

The first detailed route of the slice ended with 1,375 violations that no
further iteration reduced::

    Violations left: 702 Metal Spacing on M4, 312 Short on M4, 204 Lef58EolKeepOut on M4,
    64 Lef58EolKeepOut on M5, 35 Short on M5, 27 Cut Spacing on V5, ...
    [WARNING DRT-9910] 1375 violations are left after 8 rounds; this layout does not close.

All of them lay within 0.1 um of x = 25.49 um and x = 83.38 um, the west
edges of the two SRAM columns placed in R0. The column in MY, whose pins face
the same channel, had none. The SRAM pins are 24 nm squares on M4 at the
macro edge. With the macro origin on the 0.432 um grid, every pin of an R0
column was centred on the same M5 track, so the router stacked the vias of
neighbouring pins on one vertical track and shorted them. In MY the pin
centres lie 16 nm inside the nearest M5 track outside the macro, and each
pin is reached by a short M4 stub onto a track of its own choosing.

The R0 columns now stand 0.016 um right of the grid, which gives their pins
the same offset from the M5 tracks as the mirrored column. The next detailed
route ended with no violation, and so did every later one.

.. list-table::
   :header-rows: 1

   * - Figure
     - R0 columns on the grid
     - R0 columns shifted 0.016 um
   * - Detailed route violations
     - 1,375
     - 0
   * - Global route overflow
     - 1 track on 1 gcell edge
     - 2 tracks on 2 gcell edges, all with free tracks

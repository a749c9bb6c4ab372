Runs
====

One row a run that decided something. Slack is the worst setup slack at SS
with 5% OCV and 28 ps uncertainty, in ps. Hold is not timed before the clock
tree. Area is standard-cell area with taps, in um2. Each run has a record of
its own in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis
     - all three
     - synthesis
     - estimates only
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - ``first_synthesis``
   * - write-combining lines
     - ``bin_slice``
     - synthesis at 8, 16 and 32 lines
     - estimates only
     - n/a
     - n/a
     - n/a
     - n/a
     - see record
     - ``wcb_lines``
   * - trial placement
     - ``bin_slice`` (16 lines)
     - detailed placement
     - +45.5
     - 0
     - not timed
     - not routed
     - not routed
     - 2,799
     - ``trial_placement``
   * - trial placement
     - ``front_end``
     - detailed placement
     - +55.8
     - 0
     - not timed
     - not routed
     - not routed
     - see record
     - ``trial_placement``
   * - trial placement
     - ``uelzen_bin``
     - detailed placement
     - +37.3
     - 0
     - not timed
     - not routed
     - not routed
     - see record
     - ``trial_placement``
   * - top on placed partition views, 36 um arm
     - ``uelzen_bin``
     - global route failed
     - not timed
     - not timed
     - not timed
     - 3,829 before repair, route failed after
     - not routed
     - see record
     - ``top_route``
   * - top routed, 50 um arm
     - ``uelzen_bin``
     - GDS
     - +17.3
     - 0
     - +10.1 (FF)
     - 35 over adjusted capacity, all with free tracks
     - 0
     - 3,555
     - ``top_route``

Runs
====

One row a run that decided something. Slack is the worst setup slack at SS
with 5% OCV and 28 ps uncertainty, in ps. Hold is not timed before the clock
tree. Area is standard-cell area with taps, in um2. Each run has a record of
its own in this folder.

The RTL is frozen at commit ``fdbc411``, the last change that a run called
for (the front end's constant lane bits, which left ten top endpoints
unconstrained). Every run from the final round on uses that RTL, and a later
RTL change needs a reason from a report, a review or a failing test in its
commit. Two such changes followed: release 1.2's interrupt causes, made as
an ECO and folded into the RTL with the reset mends (``c4440ed``), whose
failing bench cases the record ``reset_mends`` gives.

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
   * - slice first route, SRAMs on leaf clock nets
     - ``bin_slice``
     - detailed route, not clean
     - +12.3 (global route)
     - 0
     - +5.1 (FF, global route)
     - 1 track on 1 gcell edge
     - 1,375
     - 3,914
     - ``slice_sram_clock``, ``slice_macro_pins``
   * - slice, SRAM clock buffers, R0 columns shifted
     - ``bin_slice``
     - finish
     - +18.3 (global route)
     - 0
     - +7.3 (FF, global route)
     - 2 tracks, all with free tracks
     - 0
     - 3,826
     - ``slice_scan_order``
   * - slice, chains grouped by clock gate
     - ``bin_slice``
     - finish
     - +21.1 (global route)
     - 0
     - +8.4 (FF, global route)
     - 2 tracks, all with free tracks
     - 0
     - 3,674
     - ``slice_routed_hold``
   * - slice, routed hold repair from SPEF
     - ``bin_slice``
     - GDS and views, whole sign-off
     - +26.8 (sign-off)
     - 0
     - +9.9 (FF, sign-off)
     - 2 tracks, all with free tracks
     - 0
     - 3,680
     - ``slice_routed_hold``
   * - slice, input ports buffered
     - ``bin_slice``
     - GDS and views, whole sign-off
     - +29.7 (final report)
     - 0
     - +10.4 (FF, final report)
     - 1 track, with free tracks
     - 0
     - 3,706
     - ``final_signoff``
   * - front end at 9 points of growth
     - ``front_end``
     - finish
     - +35.8 (final report)
     - 0
     - +10.3 (FF, final report)
     - none
     - 0
     - 486
     - ``front_end_outline``
   * - front end at 8.5 points, input ports buffered
     - ``front_end``
     - GDS and views, whole sign-off
     - +54.1 (sign-off)
     - 0
     - +8.1 (FF, sign-off)
     - none
     - 0
     - 495
     - ``front_end_outline``, ``front_end_signoff``
   * - final slice, whole sign-off
     - ``bin_slice``
     - GDS and views, whole sign-off OPEN on power and ir
     - +33.9 (sign-off)
     - 0
     - +9.8 (FF, sign-off)
     - none
     - 0
     - 3,714
     - ``final_signoff``
   * - final front end, whole sign-off
     - ``front_end``
     - GDS and views, whole sign-off OPEN on power and ir
     - +50.9 (sign-off)
     - 0
     - +10.0 (FF, sign-off)
     - none
     - 0
     - 490
     - ``final_signoff``
   * - top, five bump rows over the core
     - ``uelzen_bin``
     - GDS, own IR check failed (VDD 2.514%)
     - +50.9 (final report)
     - 0
     - +10.1 (FF, final report)
     - 35 over adjusted capacity, none short of tracks
     - 0
     - 3,629
     - ``final_signoff``
   * - top, grid to the die edge, bumps centred
     - ``uelzen_bin``
     - GDS, whole sign-off OPEN on levels
     - +51.4 (sign-off)
     - 0
     - +9.8 (FF, sign-off)
     - 35 over adjusted capacity, none short of tracks
     - 0
     - 3,629
     - ``final_signoff``
   * - top with the partitions' current, whole straps
     - ``uelzen_bin``
     - sign-off power and ir only, failed (VDD 3.75%, VSS 4.28%)
     - not run
     - not run
     - not run
     - unchanged
     - unchanged
     - unchanged
     - ``closure_signoff``
   * - top, supply pins in 2.7 um pieces, VDD bumps from the west
     - ``uelzen_bin``
     - sign-off power and ir only on a copy of the routed DEF (VDD 0.78%,
       VSS 1.36%)
     - not run
     - not run
     - not run
     - unchanged
     - unchanged
     - unchanged
     - ``closure_signoff``
   * - clean build of ``24c22a2``
     - all three
     - GDS and views, whole sign-off: partitions PASS, top FAIL on record
       alone (power not yet recorded)
     - +33.9, +50.9, +46.0 (sign-off)
     - 0
     - +9.8, +10.0, +9.7 (FF, sign-off)
     - top 44 tracks over adjusted capacity, none short of tracks
     - 0
     - 3,656, 473, 3,459 (sign-off)
     - ``release_1_0``
   * - release 1.0, clean build of ``4b9766d``
     - all three
     - GDS and views, whole sign-off PASS at every level, then
       ``--release`` PASS at every level
     - +33.9, +50.9, +46.0 (sign-off)
     - 0
     - +9.8, +10.0, +9.7 (FF, sign-off)
     - top 44 tracks over adjusted capacity, none short of tracks
     - 0
     - 3,656, 473, 3,459 (sign-off)
     - ``release_1_0``
   * - top outline trials T1 to T7 (release 1.0's partition views)
     - ``uelzen_bin``
     - global route; T5 and T6 to the routed layout
     - T5 +77, T6 +37 (flow, SS)
     - 0
     - T6 +29.2 (flow, SS), flat -0.4 (SS) after the station region
     - 111 to 1,162 edges over the adjusted capacity (T4 stopped on
       congestion); T6 131, all with free tracks
     - 0 (T5, T6)
     - dies 57,182 to 59,563 um2
     - ``top_outline``
   * - top outline 270.0 x 216.0 um, lane stations in a region, 15 ps hold
       margin
     - ``uelzen_bin``
     - GDS, whole sign-off: FAIL on record alone (outline and cell area not
       yet recorded); own drop estimate FAIL on the row above the keep-out
     - +51.9 (sign-off)
     - 0
     - +14.5 (sign-off, FF), flat +29.6 (SS) and +5.9 (FF)
     - 140 edges over the adjusted capacity, all with free tracks
     - 0
     - 3,791 (sign-off), die 58,320 um2
     - ``top_outline``
   * - the same with the rows within 0.1 um of the keep-out cut
     - ``uelzen_bin``
     - GDS, whole sign-off: FAIL on record of the cell area alone, then
       recorded; every own check PASS
     - +59.3 (sign-off)
     - 0
     - +14.4 (sign-off, FF), flat +32.1 (SS) and +10.1 (FF)
     - 146 edges over the adjusted capacity, all with free tracks
     - 0
     - 3,633 (sign-off), die 58,320 um2
     - ``top_outline``
   * - release 1.1, clean build of ``f7a6791``
     - all three
     - GDS and views, whole sign-off PASS at every level with the lock
       check, then ``--release`` PASS at every level
     - +33.9, +50.9, +59.3 (sign-off)
     - 0
     - +9.8, +10.0, +14.4 (FF, sign-off)
     - top 146 edges over the adjusted capacity, all with free tracks
     - 0
     - 3,656, 473, 3,633 (sign-off); top die 58,320 um2
     - ``release_1_1``
   * - interrupt ECO on release 1.1's routed top, first sign-off
     - ``uelzen_bin_eco``
     - ECO stage on the routed top, sign-off but for the bench checks;
       ``electrical`` failed on six ports that fed new cells beside their
       buffers
     - +59.3 (sign-off)
     - 0
     - +14.4 (FF, sign-off)
     - incremental route, 0 router violations
     - not run
     - 3,636 (sign-off); 37 cells added, 10 removed
     - ``release_1_2``
   * - release 1.2, clean build of ``e8dbfcc``
     - all three and the ECO
     - release 1.1's levels and the ECO to GDS, whole sign-off PASS at
       every level and on the ECO's configuration with the lock check, then
       ``--release`` PASS on all four; own checks passed but the summed IR
       check, fixed in ``fbd8710`` and passed on the same build
     - +33.9, +50.9, +59.3, +59.3 (sign-off)
     - 0
     - +9.8, +10.0, +14.4, +14.4 (FF, sign-off)
     - ECO: 0 router violations
     - 0
     - 3,656, 473, 3,633, 3,636 (sign-off); 34 cells added, 10 removed
     - ``release_1_2``
   * - release 1.2, clean build of ``341a8e1`` (release commit)
     - all three and the ECO
     - release 1.1's levels and the ECO to GDS, whole sign-off PASS at
       every level and on the ECO's configuration with the lock check,
       every own check and fault run passed, then ``--release`` PASS on
       all four; final DEFs equal to the build of ``e8dbfcc``
     - +33.9, +50.9, +59.3, +59.3 (sign-off)
     - 0
     - +9.8, +10.0, +14.4, +14.4 (FF, sign-off)
     - ECO: 0 router violations
     - 0
     - 3,656, 473, 3,633, 3,636 (sign-off); 34 cells added, 10 removed
     - ``release_1_2``
   * - 1.2 GHz grade: release 1.2's layouts at 0.833 ns
     - all three and flat
     - timing only, sign-off and flat
     - -48.1, -20.6, -34.0; flat -56.0
     - flat 310 endpoints
     - +9.8, +10.0, +14.4 (FF)
     - not run
     - not run
     - as release 1.2
     - ``grade_1200``
   * - 1.2 GHz grade, runs 1 and 2 (release settings, then no DC clock gates)
     - all three
     - GDS; sign-off slack
     - run 1 slice -32.0 (flow); run 2 +23.1, +28.1, +36.1 (sign-off)
     - run 1 -1,132
     - +9.6, +9.6, +14.1 (FF)
     - 0 router violations
     - not run
     - 3,667.8, 492.2, 3,814.6 (flow)
     - ``grade_1200``
   * - 1.2 GHz grade, runs 3 to 7 (RTL patch, top settings)
     - top
     - GDS; sign-off slack, then whole sign-off of all three
     - +0.7, +29.8, -23.7 (flow), -23.7 (flow), +11.9 (sign-off)
     - run 5 -240.5 (flow)
     - +13.9 (FF, run 7)
     - 0 router violations
     - 0
     - 3,618.3, 472.3, 3,720.9 (sign-off, run 7)
     - ``grade_1200``
   * - release 1.3 (grade), clean build of ``89c5c0a`` (release commit) beside release 1.2's
     - all three, and release 1.2's four configurations
     - GDS; whole sign-off PASS with the lock check at all seven
       configurations, every own check and fault run passed in both builds,
       then ``--release`` on the grade's three
     - +23.1, +28.1, +11.9 (sign-off)
     - 0
     - +9.6, +9.5, +13.9 (FF, sign-off)
     - 0 router violations
     - 0
     - 3,618.3, 472.3, 3,720.9 (sign-off); final DEFs equal to the working
       build of ``5497058``
     - ``grade_1200``
   * - spare cells and metal status fix, 1.2 GHz grade
     - all three, and the metal ECO
     - GDS; whole sign-off PASS at ``bin_slice_1200`` and
       ``front_end_1200``; the top's failed on a netlist name and was not
       run again; the ECO's equivalence failed
     - +19.2, +39.0, +38.7 (flow)
     - 0
     - +9.9, +11.2, +15.0 (FF, flow)
     - 0 router violations
     - 0
     - 3,698.1, 494.6, 3,943.0 (flow)
     - ``spares_1200``
   * - reset mends, 1.066 GHz
     - all three, the top laid out again
     - GDS; whole sign-off PASS at every level
     - +33.9, +50.9, +37.2
     - 0
     - +9.8, +10.0, +14.6 (FF)
     - 0
     - 0
     - 3,656.4, 473.1, 3,754.6
     - ``reset_mends``
   * - reset mends, 1.2 GHz grade with spare cells
     - all three, the top laid out again
     - GDS; whole sign-off PASS at every level
     - +18.5, +41.2, +24.4
     - 0
     - +9.7, +10.2, +13.5 (FF)
     - 0
     - 0
     - 3,640.2, 478.0, 3,844.8
     - ``reset_mends``
   * - clean build of ``bc816fe``, 1.066 GHz
     - all three, from an empty build folder
     - GDS; whole sign-off PASS at every level, layouts equal to the
       working build's
     - +33.9, +50.9, +37.2
     - 0
     - +9.8, +10.0, +14.6 (FF)
     - 0
     - 0
     - 3,656.4, 473.1, 3,754.6
     - ``clean_build``
   * - clean build of ``bc816fe``, 1.2 GHz grade with spare cells
     - all three, from an empty build folder
     - GDS; whole sign-off PASS at every level, layouts equal to the
       working build's
     - +18.5, +41.2, +24.4
     - 0
     - +9.7, +10.2, +13.5 (FF)
     - 0
     - 0
     - 3,640.2, 478.0, 3,844.8
     - ``clean_build``

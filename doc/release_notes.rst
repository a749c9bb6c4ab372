Release notes
=============

This page keeps what the README said of each release when it was current,
with the targets tables of release 1.2 and of release 1.3's clean build and
the open items listed at that time. The README gives the present state.

Releases 1.0 to 1.3
-------------------


Release 1.3, the 1.2 GHz grade of release 1.2, is commit ``89c5c0a``,
tagged ``v1.3``. It keeps release 1.2's function, registers, pins, outlines
and floorplan and runs ``clk`` at 0.833 ns, for SoCs with LPDDR5X-9600
(design plan, section on the grade). ``make signoff-1200`` builds it in
``build/grade_1200``. From one clean checkout of ``89c5c0a``, beside the
project's locked files, with an empty build folder, ``make signoff`` and
``make signoff-1200`` ran side by side and both ended with status 0:
SIGNOFF PASS with the lock check passed at release 1.2's four
configurations and at the grade's ``bin_slice_1200``, ``front_end_1200``
and ``uelzen_bin_1200``, and every check of the project's own passed on
the grade's final layouts and failed on its broken input.
``signoff run --release`` then passed on the grade's three configurations
(run record ``grade_1200``). The grade's layouts differ from release 1.2's
in cells and wires only: the DC clock gates are left out, the top prices
speed above area and routes the scan enable on M5 to M7, and the top
carries one RTL patch of the grade's own (``grade/rtl_1200.patch``) that
mends a fault of resets of one domain alone in ``test_mode``, which
release 1.2 keeps. Release 1.1's three final DEFs and the ECO's final top
DEF rebuild to their SHA-256 from the same checkout. Commits after
``89c5c0a`` add the records of these runs and no change to the design or
its build.

Release 1.2 is commit ``341a8e1``, tagged ``v1.2``, at 1.066 GHz. It adds two causes of
the interrupt, the overflow flag (``IRQ_EN[1]``) and the AXI error flag
(``IRQ_EN[2]``), as a functional ECO on release 1.1's routed top. The RTL
and bench changes stand as patches in ``eco/``, which ``make`` applies to a
copy, and a scripted stage brings the changed logic into release 1.1's
routed top: 28 logic cells, two flops and four hold buffers added, ten
cells of the old logic removed, no cell of release 1.1 moved or resized,
and the pins, outline, placement and clock tree kept. Release 1.1's RTL,
bench, constraints and flow scripts are unchanged, and ``make`` still
builds its three levels to their final DEFs (same SHA-256).

``make signoff`` from a clean checkout of ``341a8e1``, beside the
project's locked files, with an empty build folder, gave SIGNOFF PASS at
``bin_slice``, ``front_end``, ``uelzen_bin`` (release 1.1's top, the ECO's
start) and on the ECO's configuration ``uelzen_bin_eco``, with the lock
check passed at each, and every check of the project's own passed on the
final layouts with the ECO's top and failed on its broken input (139
minutes). ``signoff run --release`` then passed on all four
configurations of that build. The run record ``release_1_2`` holds the
reports. An earlier clean build of ``e8dbfcc`` had failed only the summed
IR check, whose script ``fbd8710`` corrected; the tag ``v1.2`` first stood
on ``fbd8710`` and was moved to ``341a8e1``, which differs from it in a
test script, a fault case and records. Later commits add the 1.2 GHz
grade: they make the build folder, the core period and the settings
parameters of the build and add the grade's own files, and with none of
them set release 1.2's build gives its final DEFs again (run record
``grade_1200``).

Release 1.1 is commit ``f7a6791``, tagged ``v1.1``, with the 270.000 x
216.000 um outline (run records ``top_outline`` and ``release_1_1``).
Release 1.0 is commit ``4b9766d``, tagged ``v1.0``, with the 66,362 um2
outline (run record ``release_1_0``). Each builds from its commit with
``make signoff``. The RTL is frozen at commit ``fdbc411``; a later change
is made as an ECO with its own patch and sign-off configuration.

Every figure of release 1.2 below comes from the clean build of
``341a8e1``: the ECO's configuration for the top and release 1.1's
partitions. The clean builds of ``e8dbfcc`` and of ``89c5c0a`` gave the
same final DEFs, and the figures in the table again. The grade's
figures come from the clean build of ``89c5c0a``. The
SRAM views are typical only, so the figures that rest on them (timing
through the SRAMs, power and IR drop) are estimates.

.. list-table:: Targets and measured results (release 1.2)
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Check
   * - Updates a cycle, sustained workload
     - 8
     - 8.000 (both passes)
     - sign-off bench, ``workload``
   * - Primitive accepted to ID in the buffer
     - 12 cycles
     - 9 cycles
     - sign-off bench, ``latency``
   * - Flag set to ``irq`` high
     - 16 ``pclk`` cycles
     - 3.8 to 7.1 (overflow), 3.7 to 6.4 (AXI error)
     - sign-off bench, ``overflow`` and ``axi_stress``
   * - ECO: cells added, and start cells moved or resized
     - 100, and 0 (the ECO's goals)
     - 34 added (10 removed), 0 moved, 0 resized; 109 nets with changed
       wires
     - sign-off frozen and goals
   * - Screen-sized boxes, pass-two rate
     - stated, no limit
     - 2.69 updates a cycle (two whole-screen boxes and one a tile smaller
       on each side)
     - sign-off bench, ``screen``
   * - Setup slack at SS, sign-off
     - 0 or better
     - +33.9 ps slice, +50.9 ps front end, +59.3 ps top
     - sign-off slack
   * - Hold slack, every corner, sign-off
     - 0 or better
     - +9.8 ps slice, +10.0 ps front end, +14.4 ps top (all at FF)
     - sign-off slack
   * - Flat timing across the levels, SS and FF
     - 0 or better
     - setup +49.0 ps, hold +32.1 ps (SS), +10.1 ps (FF)
     - ``check-flat-timing``
   * - Core skew across both levels
     - 100 ps
     - 56.0 ps SS, 29.6 ps FF
     - ``check-flat-timing``
   * - Partition ports against their budgets, flat
     - every port
     - 0 of 2,603 over, tightest the front end's ``scan_en`` at 63.2% of
       65%
     - ``check-flat-timing``
   * - Utilization on the final layout
     - 52% and 54%, within one point
     - 52.6% slice, 54.1% front end
     - own floorplan check
   * - Outlines
     - 9,161, 1,681 and 66,363 um2 (specification); top 59,700 um2 (own
       goal, 10% below release 1.0), 5:4 within 1%
     - 9,160.9, 1,680.3 and 58,320.0 um2; top 270.000 x 216.000 um (1.250)
     - sign-off goals, own floorplan check
   * - SLVT share
     - 35% a level
     - 10.2% slice, 0.2% front end, 6.4% top
     - own floorplan check
   * - Keep-out, plain channels, routing layers
     - no cells or M1 to M7 wires, 12 um, M6 and M7
     - 0 cells, 0 wires, widest 11.9 um (west band), M2 to M6 and M2 to M7
     - own floorplan check
   * - Static IR drop, each partition
     - 0.7% a rail
     - 0.349% / 0.356% slice, 0.354% / 0.419% front end (VDD / VSS)
     - sign-off ir
   * - Static IR drop, top with the partitions' current
     - 1.8% a rail
     - 0.659% / 1.293%
     - sign-off ir
   * - Static IR drop, top and worst partition
     - 2.5% a rail
     - 1.013% VDD, 1.712% VSS, or 7.09 and 11.99 mV against 15.75 mV
       (2.5% of 0.63 V); sign-off's figures added, the own estimate gives
       1.351% and 1.799%
     - ``check-ir-sum``
   * - Power at TT, workload run
     - measured
     - 61.09 mW slice, 19.98 mW front end, 268.8 mW whole block
     - sign-off power
   * - DRC and LVS
     - clean
     - 0 and 0 at every level; the ECO top's DRC also clean on eight
       further draws of windows, which with the first covered all 8
       windows that the ECO touched
     - sign-off drc and lvs
   * - Scan
     - 4 chains a partition, 25 at the top
     - every chain shifts, all 6,037, 829 and 29,684 scan flops
     - ``check-scan-*``
   * - Coverage, lines and branches
     - 90%
     - 99.8% and 99.8% (top bench)
     - sign-off coverage
   * - Mutants caught, all / control
     - 85% / 70%
     - 100% / 95% slice, 96.7% / 90% front end (86.7% / 90% by the top's
       bench alone), 93.3% / 95% top
     - sign-off mutants
   * - Cells at synthesis
     - 22,000 slice, 18,000 front end, 12,000 top (estimates)
     - 15,852 (``WCB_LINES`` = 32), 2,208, 12,337 (12,313 in release 1.1)
     - ``first_synthesis``, ``wcb_lines``

.. list-table:: Targets and measured results, 1.2 GHz grade (clean build of ``89c5c0a``)
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Check
   * - Setup slack at SS, 0.833 ns, sign-off
     - 0 or better
     - +23.1 ps slice, +28.1 ps front end, +11.9 ps top
     - sign-off slack of the ``_1200`` configurations
   * - Hold slack, every corner, sign-off
     - 0 or better
     - +9.6 ps slice, +9.5 ps front end, +13.9 ps top (all at FF)
     - sign-off slack
   * - Flat timing across the levels, SS and FF
     - 0 or better
     - setup +29.4 ps, hold +27.9 ps (SS), +10.1 ps (FF)
     - ``check-flat-timing``
   * - Core skew across both levels
     - 100 ps
     - 54.4 ps SS, 27.2 ps FF
     - ``check-flat-timing``
   * - Partition ports against their budgets at 0.833 ns, flat
     - every port
     - 0 of 2,603 over, tightest the front end's ``scan_en`` at 62.6% of
       65%
     - ``check-flat-timing``
   * - Updates a cycle and latency, bench at 0.832 ns
     - 8, and 12 cycles
     - 8.000 (both passes), 9 cycles
     - sign-off bench
   * - Utilization on the release's outlines
     - 52% and 54%, within one point
     - 52.0% slice, 54.0% front end
     - own floorplan check
   * - SLVT share
     - 35% a level
     - 14.2% slice, 0.3% front end, 6.8% top
     - own floorplan check
   * - Outlines, pins, macro and partition places
     - release 1.2's
     - same die and every macro and partition place
     - ``check-same-floorplan``
   * - Static IR drop, each partition
     - 0.7% a rail
     - 0.376% / 0.383% slice, 0.382% / 0.605% front end (VDD / VSS)
     - sign-off ir
   * - Static IR drop, top with the partitions' current
     - 1.8% a rail
     - 0.717% / 1.393%
     - sign-off ir
   * - Static IR drop, top and worst partition
     - 15.75 mV (2.5% of 0.63 V)
     - 7.69 mV VDD, 13.99 mV VSS
     - ``check-ir-sum``
   * - Power at TT, workload
     - measured
     - 65.47 mW slice, 21.54 mW front end, 288.7 mW whole block (268.8 mW
       at 1.066 GHz)
     - sign-off power
   * - DRC and LVS
     - clean
     - 0 and 0 at every level
     - sign-off drc and lvs
   * - Scan
     - every chain
     - all 6,037, 829 and 29,686 scan flops shift
     - ``check-scan-*``
   * - Mutants caught, all / control
     - 85% / 70%
     - 100% / 95% slice, 96.7% / 90% front end (86.7% / 90% by the top's
       bench alone, which the release run judges), 90% / 95% top
     - sign-off mutants


Open items at release 1.3 and during release 1.4
-------------------------------------------------


* Release 1.4, the grade with spare cells and the status fix as a
  metal-only ECO, is in progress and not signed off. In the working build
  the grade's slice and front end with spares gave SIGNOFF PASS
  (``bin_slice_1200``, ``front_end_1200``, recorded). The top with spares
  has no whole sign-off yet: the run on an earlier layout failed on a name
  shared by the scan enable's branch buffer and its net, which the flow no
  longer does, and was not run again. The metal ECO's sign-off ran
  ``lock``, ``structure`` and ``frozen`` (passed) and ``equiv``, which
  failed on 106 registers of the register block; the cause is not yet
  found, and the miss stands in ``signoff/pending``. The run record
  ``spares_1200`` holds these runs, and the pictures in
  ``doc/floorplan/grade_1200`` now show the grade's layouts with spares. The status case fails on release 1.3's RTL
  (``make GRADE=1200 metal-bench-fault``). Release 1.2's layouts were
  not rebuilt after the scan stitching script gained the grade's enable
  branch, which does nothing without the grade's setting.

* Release 1.2 loses a status request or command that is in flight when a
  reset of one domain alone comes in ``test_mode``, so ``STATUS`` can keep
  a stale value or a ``CMD`` write can wait for good. Its bench sees this
  at core periods of 0.926 ns and below; a unit bench of such resets fails
  102 of 157 cases on its reset control. Release 1.2 keeps its RTL. The
  grade mends it with its own patch, but a reset of one domain alone in
  ``test_mode`` shorter than 10 ns is still not covered, and no
  gate-level simulation with delays was run on the patch.
* A ``STATUS`` read whose setup comes on the second ``pclk`` edge after a
  core reset reaches the APB domain returns ``core_reset`` 1 with the
  status copies from before the reset, one cycle before they clear,
  while the specification says that the copies hold their reset values
  whenever ``core_reset`` reads 1. Both grades do this; no bench checks it.
* The grade's bench runs at 0.832 ns, because the simulator's 1 ps step
  holds half of 0.833 ns as 0.417 ns: at ``+period_ns=0.833`` its clock
  runs at 0.834 ns and its rate, divided by 0.833, reads 7.990.
* In the grade's top one more mutant survives: ``test_mode`` stuck at 1 at
  the inverter of the bypass in front of the capture flop of ``presetn``.
  The flop's value then changes only outside ``test_mode``, where the view
  does not read it, so no test at the ports can tell the two apart.
* The grade's top closes at +11.9 ps; its worst path is ``scan_en`` to the
  test enables of ``pclk`` registers, which the crossing bound of one core
  period constrains.
* The SRAM views are typical only and carry a 10% derate, so every figure
  that rests on them is an estimate. Flat timing reads the top's
  constraints alone, which give the SRAMs the 5% OCV of every other cell.
* The kit has no LVS deck: sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device. Its drc runs the deck on a sample of
  windows at the top (119 of 594 a draw; three draws ran).
* Sign-off's drop analysis draws a partition's current at the center of
  each of its supply pin shapes. The abstracts give the M6 straps as 2.7 um
  pieces so that the current spreads as the partition's own grid spreads
  it, and the top's figure rests on that model of the partitions.
* Surviving mutants. Each level meets its bars, and no survivor changes a
  top port under the specification. Each was simulated against the design
  at the top's ports in all twelve runs and in directed variants (a last
  record alone after a long gap, one lane alone, empty and whole-screen
  boxes), with no difference that the specification forbids:

  * front end 0: lane 0's output clock gate always enabled. The lane's
    data register loads every cycle, but every reader checks its valid bit
    first.
  * front end 7, 13, 18: terms of the front end's ``sts_drained`` (lane 3's
    full credit count, the start delay, the expander's window). The top
    waits for every slice to be idle for four cycles, so the top's bench
    sees at most a table burst two cycles early with equal data. The front
    end's drain bench, which drives the front end alone and counts in
    sign-off as an extra bench, catches all three; at a release only the
    top's bench counts.
  * front end 92, 100: the record FIFO's empty flag without the buffer
    term, which the expander's idle covers, and the link input's extra
    loads, which only happen while the register holds no valid record.
  * slice 96: the eviction port no longer alternates between the slice's
    two halves. The specification leaves that order free.
  * top 5, 29: a slice's lane FIFO and write-combining busy terms, whose
    one-cycle gaps the four-cycle idle hold covers.
  * top 100: a count bank read enable held on, whose extra reads are never
    used.

* The front end holds about a tenth of its estimated cells. The plan states
  the corrected estimate.
* The 5:4 outline still leaves the arm north of the keep-out without cells
  (largest empty region 45 x 52 um), and the west column north and south of
  the front end holds only lane stations and buffers.
* The smaller top routes with busier channels: the busiest cuts of the west
  band, the write-master band and the west channel use 77%, 76% and 74% of
  their tracks, and the AXI pins may stand on adjacent tracks, so the wires
  that meet them must be able to use every track.
* Sign-off's drop analysis of a first 1.1 layout gave 0.660% on VDD while
  the project's own estimate found 2.27% on an unstrapped rail beside the
  keep-out (run record ``top_outline``). The rows there are now cut, and
  both agree that the drop is within the limit, but sign-off's model did
  not see that rail.
* No scan pattern was generated and no capture was simulated. Chain 24
  changed with the ECO, so any patterns made for release 1.1 no longer
  apply to it.
* The ECO's comparison takes a register input as changed where random
  patterns of the common leaves differ or where its new cone reads a new
  register. A change that only a rare select shows and that reads no new
  register would be left out of the patch; sign-off's equivalence checks
  would then fail. They passed on release 1.2.
* The top's DRC samples windows, and the ECO touched 8 of them, 4 with
  changed cells. The clean build's draw covered 6; with eight more draws on
  the same layout all 8 were checked (run record ``release_1_2``). The
  windows that no draw reached, about two fifths of the die, had no DRC run.
* The bench holds the interrupt to its 16-cycle bound, while the delays it
  measured are at most 7.1 cycles, so a design several cycles slower would
  still pass. The status transfer that is discarded after a start could
  not be provoked from the ports: two mutants of that logic drawn with
  other seeds (``--seed 4`` and ``5``) survive, and the draw with seed 2
  catches 25 of 30 mutants, under the bar of 26. The default draw passes.
* Release 1.1's locked bench arms its APB-reset monitor (``irq`` high with
  ``IRQ_EN`` at 0, unknown APB outputs) in only 2 of its 12 runs, because
  its opening reset holds ``presetn`` for exactly the four edges it waits
  for. The ECO's bench arms it in all twelve.
* Release 1.1's route_eco stage reads the shift constraints for its last
  hold repair and then reports the shift mode's slack in
  ``route_eco.rpt``. Sign-off times the final layout in both modes, so no
  release figure rests on that report.

Release 1.2
===========

Release 1.2 is commit ``341a8e1``, tagged ``v1.2`` (the tag first stood on
``fbd8710``, whose check script it holds). It adds the overflow and AXI
error causes of ``irq`` (``IRQ_EN[2:1]``) as a functional ECO on release
1.1's routed top, as the design plan's section on the release 1.2
interrupt ECO describes. Release 1.1's RTL, bench, constraints and flow
scripts are unchanged; the RTL and bench changes stand in
``eco/rtl.patch`` and ``eco/bench.patch``, and the ECO stage is
``flow/eco.tcl`` with the comparison ``flow/eco_patch.py``.

The patch
---------

The RTL patch adds two enable flops to ``apb_regs``, widens the ``IRQ_EN``
read to bits [2:0] and ORs the three causes into ``irq``. The patched RTL,
synthesized with release 1.1's settings, has 12,337 cells against 12,313.
The comparison with release 1.1's routed netlist found::

    eco_patch: 3 changed points, 2 added, 2 new registers, 28 new cells, 2539 points with another structure and the same signature, kept
    eco_patch: u_apb_regs.apb_prdata[1]$_SDFFE_PP0P_/D
    eco_patch: u_apb_regs.apb_prdata[2]$_SDFFE_PP0P_/D
    eco_patch: u_apb_regs.irq$_SDFF_PP0_/D
    eco_patch: u_apb_regs.irq_axi_error_enable$_SDFFE_PP0P_/D
    eco_patch: u_apb_regs.irq_overflow_enable$_SDFFE_PP0P_/D

The ECO stage removed the ten cells of the old cones of those three inputs,
gave the 30 new cells 133 filler sites, joined the new flops to chain 24
after ``table_addr[38]`` and ``table_addr[35]``, and repaired the patch with
four hold buffers on the new flops' data inputs (two endpoints at the fast
corner)::

    eco: 10 cells of the old cones removed
    eco: 133 fillers give way to 30 new cells
    eco: 4 cells of repair: hold16403 hold16404 hold16405 hold16406
    eco: 65 nets routed anew

The router ended with no violation. Sign-off's frozen check counts 34 cells
added, 10 removed, none resized or moved, and 109 nets whose wires
changed, the 65 that the stage routed anew and neighbours that the router
moved.

Clean build
-----------

``make signoff`` ran once, from a fresh clone of ``e8dbfcc`` beside the
project's locked files, with an empty build folder. It rebuilt release 1.1's
three levels from synthesis to GDS (their final DEFs have release 1.1's
SHA-256, which the ECO's start gate checks), applied the patches, ran the
ECO and the whole sign-off of every level and of the ECO::

    SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS front_end: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uelzen_bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS uelzen_bin_eco: 31 passed; not applicable: antenna, rebuilt, faults

At each the lock check passed. The final DEFs of the three levels and of
the ECO's top have the same SHA-256 as in the working build (ECO top
``762d2cc2a865...``), so the layouts repeat exactly.

The project's own checks on the final layouts with the ECO's top passed
but one, and so did their fault runs, the hand-off views of release 1.2
(manifest ``source`` column: "release 1.2, interrupt ECO on release 1.1's
routed top") with their read-back, and the hand-off's fault run. The one
that failed was the summed IR check::

    FAIL ir_sum: cross-check: build/checks/ir/uelzen_bin_eco/drops.txt is missing

It looked for the own drop estimate under the name of the sign-off folder,
which for the ECO is its configuration's name, not the level's. Commit
``fbd8710`` finds the estimate by the report's design top and changes no
other file. On the same build it then gave::

    PASS ir_sum: sign-off's drops VDD 1.013% (top 0.659% + front_end 0.354%), 7.09 mV, VSS 1.712% (top 1.293% + front_end 0.419%), 11.99 mV against 2.5% on every rail, and 15.75 mV (2.5% of 630 mV)

and its fault run still caught all four broken inputs.

Clean build of the release commit
---------------------------------

``341a8e1`` holds ``fbd8710``'s check, a fifth fault case for it (a report
that names no design top), the DRC window script and records. ``make
signoff`` ran from a fresh clone of ``341a8e1`` beside the project's locked
files, with an empty build folder, in 139 minutes, and ended with status 0::

    SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS front_end: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uelzen_bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS uelzen_bin_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS ir_sum: sign-off's drops VDD 1.013% (top 0.659% + front_end 0.354%), 7.09 mV, VSS 1.712% (top 1.293% + front_end 0.419%), 11.99 mV against 2.5% on every rail, and 15.75 mV (2.5% of 630 mV)
    PASS scan_shift: 25 chains shift 96 bits each, lengths add up to all 29684 scan flops
    PASS readback gds: uelzen_bin with 5 partition copies

The lock check passed at each level and on the ECO's configuration. Every
check of the project's own passed on the final layouts with the ECO's top
(four-state reset on the patched RTL, the units' benches, drop of each
level and summed, flat timing at SS and FF with skew and the port table,
scan shift of every level, the floorplan checks, hand-off views with their
read-back), and each fault run caught its broken input. The final DEFs of
the three levels and of the ECO's top have the same SHA-256 as in the
build of ``e8dbfcc`` (release 1.1's top ``c12c3963dd8a...``, which the
ECO's start gate checks; ECO top ``762d2cc2a865...``), and every figure in
the four reports equals that build's but the simulators' run times.

Release runs
------------

``signoff run --release`` ran on all four configurations of each clean
build, one at a time, each in a folder of its own: on the build of
``e8dbfcc`` with the check script of ``fbd8710`` in the checkout (sign-off
reads none of the project's own check scripts), and on the build of the
release commit ``341a8e1``. Both gave, in the order run::

    SIGNOFF PASS front_end: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uelzen_bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS uelzen_bin_eco: 31 passed; not applicable: antenna, rebuilt, faults

with the lock check passed in each. Short excerpts of the release runs on
the build of ``341a8e1`` stand in ``signoff/reports/``. CI passed from
fresh clones of ``1360f85`` and ``341a8e1`` with an empty home (16 steps,
the ECO's bench among them, 12 minutes on four cores), and from a fresh
clone of ``3635a07``, which adds these records, in 18 minutes.

Release 1.1 against 1.2
-----------------------

Figures of the top from the two release builds; the partitions are release
1.1's. The SRAM views are typical only, so timing, power and drop figures
are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``f7a6791``)
     - Release 1.2 (``341a8e1``; ``e8dbfcc`` the same)
   * - Top cells at synthesis
     - 12,313
     - 12,337
   * - Top's own cell area (sign-off)
     - 3,633 um2
     - 3,636 um2
   * - Top wire length (sign-off)
     - 253,845 um
     - 254,100 um
   * - Top setup slack at SS, sign-off
     - +59.3 ps
     - +59.3 ps
   * - Top hold slack at FF, sign-off
     - +14.4 ps
     - +14.4 ps
   * - Flat setup slack at SS
     - +49.0 ps
     - +49.0 ps
   * - Flat hold slack at SS and FF
     - +32.1 ps and +10.1 ps
     - +32.1 ps and +10.1 ps
   * - Worst partition port against its budget (flat, SS)
     - the front end's ``scan_en``, 63.2% of 65%
     - the front end's ``scan_en``, 63.2% of 65%
   * - Core skew across both levels, SS and FF
     - 56.0 ps and 29.6 ps
     - 56.0 ps and 29.6 ps
   * - Top static drop with the partitions' current, VDD and VSS
     - 0.659% and 1.293%
     - 0.659% and 1.293%
   * - Top and worst partition, VDD and VSS
     - 1.013% and 1.712% (7.09 and 11.99 mV)
     - 1.013% and 1.712% (7.09 and 11.99 mV)
   * - Power at TT, workload run, whole block
     - 268.8 mW
     - 268.8 mW
   * - DRC and LVS of the top
     - 0 and 0
     - 0 and 0
   * - Scan flops of the top and chain 24
     - 29,682 and 296
     - 29,684 and 298
   * - Mutants of the top, all and control
     - 93.3% and 95%
     - 93.3% and 95%

The new logic is in the ``pclk`` domain and adds no path to the core clock,
so the flat figures, the skew and the port table are unchanged. The cell
area grew by the 34 cells less the 10 removed.

The bench
---------

The ECO's bench passes all twelve runs in sign-off's Verilator build and in
the four-state simulator, and fails in the five changed runs on release
1.1's RTL. Measured interrupt delays, in ``pclk`` cycles after the ``clk``
edge that sets the flag, against the bound of 16: overflow 3.8 to 7.1 (6
samples), AXI error 3.7 to 6.4 (3 samples). Coverage is 99.8% of lines and
branches, mutants 28 of 30 and 19 of 20, as in the ECO's sign-off.

The bench also found that release 1.1's opening reset holds ``presetn`` for
exactly four ``pclk`` edges, so its monitor that fails on ``irq`` high with
``IRQ_EN`` at 0, and on unknown APB outputs, never armed in 10 of its 12
runs. The ECO's bench arms it in all twelve; the release 1.1 bench is
locked and unchanged.

What failed on the way
----------------------

* The ECO's configuration with release 1.1's bench on the patched RTL
  failed the ``same_tile`` run, as expected (``IRQ_EN reads 00000007,
  expected 00000001``), before the bench patch existed.
* The comparison first took only points whose random patterns differ, and
  missed ``apb_prdata[2:1]``: the new bits are read only at one register
  address, which 8,192 patterns hit too seldom. Points whose new cone reads
  a new register are now changed too. Taking every point of ``apb_regs``
  whose structure differed instead rebuilt 610 cells and was dropped.
* The first stage runs stopped on a port net held against repair
  (ODB-0373), and on fillers held during repair (ODB-0362). Clearing a
  window around each new cell removed 828 fillers; the nearest run of
  fillers as wide as the cell takes 133.
* The first complete sign-off of the ECO failed ``electrical``: six new
  cells read ``apb_paddr`` and ``apb_pwdata`` bits on the ports' own nets,
  beside their port buffers. The patch now takes a port's buffered copy,
  and the check passed 13 of 13.
* The stage's summary after the shift-mode hold repair reported the
  shift mode's slack (4.15 ns), because reading the shift constraints left
  the func mode without a scene. Release 1.1's route_eco stage has the same
  order, so its ``route_eco.rpt`` after that point is not the func mode's.
  The ECO writes its summary before that repair, and sign-off gives the
  final figures.
* The specification first stated the overflow flag on the ninth ``clk``
  edge; a probe of the simulation found the tenth, and the review found
  that later windows come later still.

DRC of the touched windows
--------------------------

The clean build's sign-off ran the top's DRC with the default draw. On the
working build, whose ECO top has the same final DEF, it also ran with seeds
2 to 9. Each draw checks 119 of the 594 windows, and none of the nine found
a violation. ``tests/flow/eco_drc_windows.py`` compares the ECO's final DEF
with release 1.1's, lists the windows whose cells or wires changed, and
places each drawn window by the median centre of its clip's layers; a place
that two clips of one draw give is not counted::

    die 27 x 22 windows of 10.000 x 9.818 um; 1071 sampled window files over 349 windows, 0 more placed ambiguously and not counted
    changed: 109 nets, 8 windows touched (4 with changed cells)
    touched: 13,2 (wire) 13,3 (wire) 13,4 (cell+wire) 14,0 (wire) 14,1 (wire) 14,2 (cell+wire) 14,3 (cell+wire) 14,4 (cell+wire)
    covered: 8 of 8: 13,2 13,3 13,4 14,0 14,1 14,2 14,3 14,4

The clean build's own draw covered 6 of the 8 (not 13,4 and 14,0), and so
did the default draw of the clean build of ``341a8e1``, by the same
script::

    covered: 6 of 8: 13,2 13,3 14,1 14,2 14,3 14,4
    not covered: 2: 13,4 14,0

A first version of the script placed each clip by its smallest layer,
which put nine clips of one draw in a neighbouring window and reported
window 14,1 as never drawn; the median of the layers' centres gives 119
distinct windows for every draw but one, whose single clash is left uncounted.

Not checked
-----------

Scan patterns were not generated, and chain 24's change means that release
1.1's patterns for it no longer apply. The status transfer discarded after
a start could not be provoked from the ports (two mutants of that logic,
outside the default draw, survive). The kit has no device LVS.

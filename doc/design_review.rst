Uelzen-BIN design review
========================

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below came with a
failing case worked through the plan. R1 to R10 are from the first round and
were fixed in the plan before the RTL. R11 to R15 are from a second reading
of the plan and were fixed in the specification. R16 was found by the top's
first global route and changed the floorplan. R17 to R22 are from the review
of the smaller outline of release 1.1 (sections Floorplan and Die), by a
reviewer who read only the requirements and the revised plan, and from the
flat timing of its first routed top. R23 to R33 are from the review of the
release 1.2 interrupt ECO, by a reviewer who read only the requirements, the
changed sections of the interface specification and the plan's section on
the ECO. R34 to R39 are from the review of the 1.2 GHz
grade, by a reviewer who read only the requirements, the plan's section on
the grade and release 1.2's figures. R40 to R43 are from the review of the
grade's RTL patch, by a reviewer who read the requirements, the patch with
the RTL around it, the specification's sections on resets and the top's
constraints, and who simulated the crossings at 110 to 400 phases of each
reset. R44 to R48 are from the review of the reset mends in both grades, by
a reviewer who read the requirements, the changed RTL and the
specification's and plan's text on resets, and who simulated the crossings
and the whole top in ``test_mode``.

The last column names the testbench run (``+test=`` name), assertion or
layout run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Lists interleaved the four slices, so every list boundary split a
       64-byte line between slices. Eight tiles with 4 entries each gave 16
       beats for 32 IDs, 2 updates a cycle in pass two.
     - serious
     - Lists ordered by region (slice, write-combining half). Pass one keeps
       half totals and the scan keeps eight running sums.
     - ``workload`` (pass-two rate), and the committed coherent case whose
       lines inside a region must all leave full
   * - R2
     - Screen-sized boxes touch 256 tiles of a half between two IDs of one
       tile, so every ID misses and leaves in its own line (0.5 updates a
       cycle with two-beat lines).
     - serious
     - Not removable by any buffer of this size. Half-empty lines go out as
       one beat (about 1 update a cycle). The rate is measured and stated.
     - ``screen`` (prints its pass-two rate)
   * - R3
     - Eight credits a lane covered a 7-cycle loop only while no spare
       latency cycle held a station. With stations the loop reached 13
       cycles and the rate fell to 4.9 updates a cycle.
     - serious
     - Exactly one top station on lanes and on credit returns. 16 credits and
       16 FIFO entries a lane.
     - ``workload`` at full rate, with the front end's credit-counter
       assertion (never below 0, never above 16)
   * - R4
     - A miss with every line of a half busy either overwrote a slot of the
       victim before read-out or waited up to 8 cycles, past the 12-cycle
       bound. Nine one-tile records on nine lines of one half show it.
     - serious
     - Eviction ahead keeps one free line a half, so a miss allocates at
       once. The bound is stated for at most one miss in 8 cycles a half.
     - ``many_lines`` (latency and every list entry)
   * - R5
     - The overflow check needed base + count, but the word held only
       {cursor, count}. Read literally it flagged every correct list.
     - serious
     - Pass two decrements ``count`` as it increments ``cursor``. An update
       that finds ``count`` zero is dropped and flagged.
     - ``overflow`` (flag, ``DROPPED``, no write outside the tile's list)
   * - R6
     - A reset of one domain alone broke the toggle handshakes: an APB reset
       mid-pass looked like a new command, and a core reset replayed the
       last one.
     - serious
     - Each reset synchronized into the other domain, crossings held idle
       while either side is in reset, receivers load their edge detector
       from the synchronized toggle, and ``CMD`` writes during core reset end
       with ``apb_pslverr``.
     - ``core_reset`` and ``apb_reset`` (each reset alone in mid-traffic, an
       access in the first cycle after it ends)
   * - R7
     - A core reset in the middle of a burst dropped WVALID before its
       handshake and left the fabric one beat off.
     - serious
     - ``rst_n`` is the AXI interface's reset, shared with the fabric's port.
     - ``core_reset`` (reset during a burst with ``axi_wready`` low, then a
       full pass with the right burst count)
   * - R8
     - Macro power alone (79 mW) used up the top's 1.5% IR share with point
       feeds on a 40 um grid, and with the partitions' 1.0% the slices
       reached about 3.1%.
     - serious
     - Split 0.7% partition and 1.8% top. Each feed covers a 16 um length of
       its M9 strap.
     - the project's own static IR check of each level and its summed check
       (``check-ir-drop``, ``check-ir-sum``), since sign-off's ir stops on
       the partitions' locked macro powers; in the final runs the top drops
       1.292% (VDD) and 1.156% (VSS) against 1.8%, and summed with the worst
       partition 1.661% and 1.765% against 2.5% (run record
       ``final_signoff``). Sign-off's ir of the top passes.
   * - R9
     - Partitions sized before the scan swap ended at 55 to 56% against 52
       and 54%.
     - serious
     - Utilization defined on the final layout within one point, with every
       flop sized at scan-flop area.
     - the floorplan check on each placed partition
   * - R10
     - A 12 um band between the slice rows needed 384 to 535 east-west wires
       against 437 M4 and M6 tracks, because only M7 crosses a partition.
     - serious
     - Write master moved between slices 1 and 3, list and eviction pins on
       the slices' east edges, the west band carries only the lanes to slices
       1 and 3 (about 180 wires).
     - the top's global-route overflow and track use in the west band and
       the write-master region: 35 tracks over the adjusted capacity with
       none short of tracks; the west band uses 29% of its 741 tracks and the
       write-master region 49% of 1,866 (channel report, run record
       ``final_signoff``)
   * - R11
     - The east edge of slices 1 and 3, with 411 eviction and list pins each,
       faced a strip of about 3 um at the die edge (40 + 12 + 82 + 36 + 82 =
       252 of 255 um). The slice closes alone and the top fails to route.
     - serious
     - A plain east channel of up to 12 um (11.5 um as built), with the 5:4
       outline recomputed from the placed partitions.
     - the floorplan check (channel widths, pin sides), and the top's global
       route and track count per channel (run records ``top_route`` and
       ``final_signoff``). In the final run no signal wire runs along the
       east channel: the eviction and list pins stand at the slices' band
       corners, so their wires enter the write-master region directly.
   * - R12
     - A core reset of 4 cycles between two ``pclk`` edges was never seen by
       the APB domain, so a waiting ``CMD`` write was never answered and the
       bus hung.
     - serious
     - Each domain's internal reset is held until the other domain has
       sampled it and answered. Both ends of every crossing stay idle until
       then.
     - ``core_reset`` (a 4-cycle core reset while a ``CMD`` write waits)
   * - R13
     - The flush could run while IDs still waited in a slice's lane FIFO
       under AXI back-pressure, because ``last`` reached only the front end.
       Those IDs then sat in lines that nothing evicted.
     - serious
     - Slices report idle. The scan and the flush start only after the
       record with ``last`` is expanded, every credit is back and every slice
       has reported idle for four cycles.
     - ``axi_stress`` (back-pressure during pass two, every list entry
       checked)
   * - R14
     - The plan did not say when the core takes its copy of ``list_addr``.
       One reading lost it to a core reset, the other let an APB reset move
       a running pass to address 0.
     - serious
     - An accepted start copies every setting into the core, where it holds
       until the next start. A core reset clears the copies, and an APB reset
       leaves them.
     - ``apb_reset`` (APB reset during pass two, lists at the right
       addresses) and ``core_reset``
   * - R15
     - The tile-table entry was given both as ``{count, base}`` and as "base
       in the upper word", which disagree by Verilog's rules. A reader built
       outside the block could take either.
     - moderate
     - Entry defined by bit and byte position: count in [31:0] at offset 0,
       base in [63:32] at offset 4.
     - every run that checks the table against the reference model's
       expected table
   * - R16
     - Found at the top's first global route: with a 36 um arm the 30 um
       keep-out left 3.3 um on either side, level with the north slices'
       east-edge eviction and list pins, and the AXI pins spanned 40 um of a
       20 um write-master region. Global routing overflowed by 3,829 tracks
       (294% beside the keep-out) and failed after repair.
     - serious
     - The arm is 50 um wide, 10 um on either side of the keep-out, the
       write-master region 30 um tall with the AXI pins within 28 um of it.
       The die grew to 288.1 x 230.3 um and stays 5:4. The arm and region
       hold logic, so the 12 um rule for plain channels does not apply.
     - the top's global route (35 tracks over the adjusted capacity, all
       with free tracks) and its track count per channel
       (run record ``top_route``)

   * - R17
     - The write-master band, 18.8 um tall, read as a plain channel over the
       12 um limit: the plan named only pins and wires in it, and its busiest
       cut (about 960 wires) could not fit a 12 um band. The arm above the
       keep-out, 46 um wide, holds no cell either.
     - serious
     - The band holds the write master and its AXI port registers and the
       stations of the lanes to slices 1 and 3 (608 um2 of cells, 522 of the
       write master's 688 cells), now stated in the plan. The arm above the
       keep-out is no channel: no wire crosses it. It is left empty by the
       outline's height and the keep-out's place, and the floorplan check
       reports it as the largest region without a cell.
     - the floorplan check (channel widths, largest empty region) and the
       placement of the final top (run record ``top_outline``)
   * - R18
     - The plan turned the IR shares into millivolts at 0.7 V, but the
       specification states its targets at SS, 0.63 V. A partition at 4.8 mV
       and a top at 12.5 mV pass 4.9 and 12.6 mV, yet 17.3 mV is 2.75% of
       0.63 V.
     - serious
     - Sign-off's drop analysis stays at the typical corner. The summed IR
       check also adds the two levels' drops in millivolts and holds them to
       2.5% of 0.63 V (15.75 mV).
     - the summed IR check and its fault run on a sum of 2.38% of 0.7 V that
       is 16.66 mV (tests case ``ir_low_supply``)
   * - R19
     - The width sum left out the snapping of the partitions: the west column
       on the 0.432 um grid and the mirrored east column 0.024 um right of
       it, and each copy in y on the 0.192 um grid with 0.10 um of spare
       height in the east column.
     - minor
     - The plan gives the channels as placed (west channel 5.6 um, east
       channel 3.9 um, the east column 2.1 and 2.3 um from the die edges)
       and the track counts at those widths.
     - the floorplan check (channel widths, macros in the core) on the
       final top
   * - R20
     - Copies mirrored about X could not have both their M4 and M6 edge pins
       on the top's tracks, taking the kit's M6 track offset of 0.016 um.
     - none
     - No change. The project lays M4 and M6 tracks at one offset (0.012 um)
       at every level, so that a copy mirrored about X keeps its pins on the
       parent's tracks.
     - the floorplan check's pin-track test, 0 pin shapes off the tracks on
       all four slice copies and the front end
   * - R21
     - The scan ports, ``scan_en``, ``test_mode`` and the resets had no edge
       in the plan, and the check held no side for them.
     - minor
     - They stand on the south edge at the arm, and the floorplan check holds
       them there.
     - the floorplan check's pin sides on the final top
   * - R22
     - Found by flat timing of the first routed top of release 1.1: the
       placer put the stations of the lanes to slices 1 and 3 in the west
       band, near the front end, and the 180 um hop to the slices' lane pins
       at the east edge reached 65.5% of the cycle against the slice's input
       budget of 65%.
     - serious
     - The stations of those lanes stand in a placement region 20 to 50 um
       east of the arm in the write-master band. The top also keeps 15 ps of
       hold in hand, because flat timing measured a hold miss of 0.4 ps (SS)
       and 14.2 ps (FF) once the stations had moved.
     - flat timing at SS and FF with the port table (run record
       ``top_outline``)
   * - R23
     - A core reset while ``irq`` is high on the overflow flag: if the
       status copies were only masked while ``core_reset`` is 1, or the
       flags survived the core reset, the old DONE2 and ``overflow`` would
       raise ``irq`` again once the reset has ended.
     - serious
     - The specification now states that a core reset clears both flags,
       that the APB domain's copies are held at their reset values while
       ``core_reset`` reads 1, and that the next transfer carries a
       snapshot taken after the reset. The design already did so.
     - ``core_reset``: a core reset in mid-traffic with the overflow flag
       and its enable set; ``irq`` falls, stays low, and ``STATUS`` shows
       no flag
   * - R24
     - The fall of ``irq`` after ``rst_n`` falls had no bound, and the
       outcome of a ``CMD`` write just after the core reset ends was not
       stated.
     - serious
     - ``irq`` is low from the seventh ``pclk`` edge after ``rst_n``
       falls at the latest, and a ``CMD`` write whose setup phase comes while
       ``core_reset`` reads 1 ends with ``apb_pslverr``.
     - the bench's monitor (``irq`` low after six ``pclk`` edges of core
       reset, in every run); ``core_reset``: an access in the first cycle
       after the reset
   * - R25
     - After an APB reset in pass two, ``STATUS`` reads IDLE until the
       first status transfer arrives, against "a copy taken at most 16
       cycles earlier"; a snapshot from before the reset could arrive
       after it.
     - serious
     - The specification states that after either reset the copies hold
       their reset values until the first transfer after the reset, which
       carries a snapshot taken after it. A transfer in flight during an
       APB reset is absorbed by the receiver.
     - ``apb_reset``: an APB reset in mid-traffic with the overflow flag
       and its enable set, and an access in the first cycle after it
   * - R26
     - A status transfer that arrives on the edge that accepts a start
       could leave the old DONE in the copy and keep ``irq`` high.
     - serious
     - The start wins on that edge, the transfer is dropped, and the next
       one is discarded; the specification says so.
     - every start in every run, at drifting phases of the two clocks,
       with the bench's check that ``irq`` is low on the edge after the
       one that ends an accepted start
   * - R27
     - The overflow flag's timing ("ninth edge") held for a record's first
       window only and could not be seen at the ports.
     - serious
     - Measured in simulation, the flag is set on the tenth edge for an
       update in the first window, and k edges later in window k. The
       specification gives that, and the bench holds ``irq`` to the
       16-cycle bound from what the ports show: the record's acceptance
       and the B handshake.
     - ``overflow`` and ``axi_stress``: the bound from the port event, with
       the delays printed
   * - R28
     - Nothing seemed to prove the new synthesis against the patched RTL,
       so a synthesis fault would be copied into the patch and proved.
     - serious
     - Sign-off's rtl check proves the ECO's final netlist against the
       patched RTL, and its equiv check against the new synthesis, both
       register by register. The plan says so.
     - the ECO's sign-off, equiv and rtl
   * - R29
     - The top's DRC runs the deck on a sample of windows and may miss the
       few that the ECO touches.
     - serious
     - The router's check and sign-off's routing check cover the whole
       die; the run record lists the windows that the ECO touches and
       which of them the deck's samples covered.
     - the ECO's sign-off drc and routing; run record ``release_1_2``
   * - R30
     - The frozen table named neither the fillers that give way nor the
       clock and scan enable nets that gain the new flops, and moved or
       resized start cells were only recorded.
     - serious
     - Sign-off judges no filler; the new sinks are the clock tree's
       exceptions, and the two nets are routed again with their own rules;
       the ECO's goals now hold moved and resized start cells at 0.
     - the ECO's sign-off, frozen and goals
   * - R31
     - Only the top's DEF was tied to release 1.1, so a partition rebuilt
       differently would pass as release 1.1's, and the views that change
       were not named.
     - serious
     - The ECO starts only where all three final DEFs have release 1.1's
       SHA-256. The plan and the integration notes name the views that
       change (the top's GDS, netlist, parasitics and Liberty) and those
       that stay.
     - ``eco-start`` in ``make signoff``; the hand-off manifest
   * - R32
     - The order of the new flops in the chain and the nets that set a new
       cell's place were not stated, and chain 24's patterns change.
     - minor
     - The new flops join in name order after their nearest member; clock
       nets and nets of over 40 loads are left out of the mean position;
       the integration notes say that chain 24's patterns must be made
       again.
     - the scan shift check on the ECO's top (chain 24, 298 flops)
   * - R33
     - Wording: the fall of ``irq`` on a start or a cleared enable, the
       flags after a start, ``pclk`` in shift mode, scan data in ``irq``
       and ``IRQ_EN``, ``irq`` as a register in release 1.1, reserved bits,
       the access held after an APB reset, a repeatable rebuild, the
       reference model and metal fill.
     - minor
     - Each is stated in the specification or the plan.
     - none needed
   * - R34
     - The top timed with release 1.2's slice view at 0.833 ns fails its
       minimum period (0.889 ns), which no lever of the grade's plan named.
     - serious
     - The figure is the slice's own worst internal path as its timing view
       records it (-56 ps flat at 0.833 ns), not a macro's limit. The grade
       writes the slice's views from its own layout, closed at 0.833 ns.
     - sign-off slack of ``uelzen_bin_1200`` (minimum period at SS) with the
       grade's views
   * - R35
     - The slice had 0.4 points of utilization in hand (52.6% of 53%), and
       synthesis for 0.833 ns, upsizing and hold repair after SLVT had no
       area bound.
     - serious
     - Vt first, which keeps every footprint; the floorplan stage stops on a
       netlist 5% off the release's size; utilization checked on the final
       layout of each grade level.
     - own floorplan check on the grade's final slice and front end
       (``check-floorplan-final-*`` with ``GRADE=1200``)
   * - R36
     - ``scan_en`` and ``scan_in`` come from top pins with 40% of input
       delay, so the top keeps 25% (208 ps) for them, not 65%. Release 1.2's
       top used 218 ps on ``scan_en``. The plan also counted ``scan_in``
       (536 ps, within budget) among the misses.
     - minor
     - A budget row for pins that feed a partition (40%, 25%, 35%); the
       text corrected.
     - flat port budgets of the grade (every port, all four slice places)
   * - R37
     - The clock-gate lever was argued for the test enable alone, while on
       release 1.2's layout the slice's clock-gate group at -44.5 ps must be
       launched by registers on the functional enable.
     - minor
     - On the grade's own first layout the test enables were the worst
       group (-36 ps) and the functional enables next (-14 ps); removing
       the DC gates closed both, with the gates' clock lead taken from the
       grade's own tree.
     - sign-off slack of ``bin_slice_1200`` and flat timing of the grade
   * - R38
     - The plan's expected summed drop, about 1.9%, was a share of 0.7 V;
       against the specification's 0.63 V it is 13.5 mV or 2.14%, and 2.25%
       by the own estimate.
     - minor
     - The plan states the drops in mV against 15.75 mV; the summed check
       already holds the millivolt figure.
     - ``check-ir-sum`` on the grade, with the grade's own power
   * - R39
     - The bank read path figures (400 ps in hand, the -41.7 and -35.1 ps
       groups) rest on the typical-only SRAM view and were not marked.
     - minor
     - Marked as estimates in the plan; every figure through an SRAM stays
       an estimate in the records.
     - none beyond the label: no SS view of the macros exists in the kit
   * - R40
     - In ``test_mode`` a core reset alone of 2 to 6 ``clk`` cycles can fall
       between two ``pclk`` edges. A waiting ``CMD`` write then never ends,
       or ``STATUS`` keeps its value before the reset, and ``core_reset``
       never reads 1 (56 of 400 phases at 2 cycles, none from 7). Release
       1.2 fails the same cases more often.
     - serious
     - The specification asks for a reset of one domain alone in
       ``test_mode`` to last at least two ``pclk`` cycles. A stretch in RTL
       was tried and still froze ``STATUS`` in 23 of 400 phases.
     - ``check-test-mode-resets`` (157 cases of APB and core pulses from
       10 ns in ``test_mode`` at swept phases; its fault run on release
       1.2's reset control fails 102); no case under 10 ns
   * - R41
     - The first patch fed the raw pin to several flops of the other
       domain. On the routed top ``presetn`` reached the status sender's
       ``waiting`` 307 ps before its request toggle, so an APB reset
       released in that window froze ``STATUS`` again; ``rst_n`` had a
       257 ps spread in the command path.
     - serious
     - Each pin is taken once by a flop of the reading domain, which feeds
       the view. The reviewer's sweeps then passed in every phase.
     - ``core_reset`` at 0.800 to 0.998 ns, all twelve runs at 0.832 and
       0.938 ns, and ``check-test-mode-resets``; no gate-level run with
       delays was made
   * - R42
     - In the shift constraints the new pin paths into the other domain
       fall under the crossing exceptions, whose reason named only the
       synchronized toggles; the crossing entry's reason named only the
       reset synchronizers.
     - minor
     - Both reasons now name the test-mode capture flops.
     - sign-off sdc, exceptions and crossings of ``uelzen_bin_1200``
   * - R43
     - The specification's new text called the grade's test-mode behaviour
       that of functional mode, bounded release 1.2's fault by the period,
       gave no test-mode width and left the ``test_mode`` port row as it
       was.
     - minor
     - Rewritten as the findings give it.
     - none needed
   * - R44
     - In ``test_mode``, with the crossings following the reset handshake, a
       ``CMD`` write set up on the first ``pclk`` edge after an APB reset of
       10.5 ns was issued before the handshake had begun; the handshake then
       cleared its toggle, no answer came and the APB port hung.
     - serious
     - The crossing ends stay idle from the pin until the handshake has
       ended, and a ``CMD`` write waits until then.
     - test-mode unit bench, CMD after a short APB reset (48 cases);
       ``make check-test-mode-resets-fault``
   * - R45
     - In ``test_mode`` a core reset of 2.2 ``clk`` cycles across a ``CMD``
       write let the command receiver hand the command to the sequencer after
       the pin had risen and before the handshake began, so a pass ran after
       the write had ended with ``apb_pslverr``.
     - serious
     - As R44.
     - test-mode unit bench, short core reset across a CMD (80 cases)
   * - R46
     - In ``test_mode`` ``STATUS.core_reset`` follows its own synchronizer,
       so it reads 0 in the first two cycles after an APB reset inside a
       core reset, and a core pulse shorter than a ``pclk`` cycle may not
       show, while the copies are cleared.
     - minor
     - Stated in the specification (Resets of one domain); the locked
       bench's first read after both resets rules out clearing the view to
       "in reset".
     - test-mode unit bench, one reset within the other (16 cases)
   * - R47
     - The specification still gave the ``test_mode`` port row and the
       first access after an APB reset as they stood before, and no edge for
       the ports' valids during a core reset.
     - minor
     - Rewritten as the findings give it.
     - none needed
   * - R48
     - Leaving ``test_mode`` while a reset handshake is still under way resets
       the domain again with both pins high.
     - minor
     - Stated: a change of ``test_mode`` resets nothing once the last
       reset's handshake has ended.
     - test-mode unit bench, change of test_mode after a reset (6 cases)

The review also found sound: every full window gives each
slice two updates in different banks, halves and lanes; one forward covers
back-to-back updates to one tile; the bank cycle needs about 700 of 938 ps at
SS with the 10% SRAM derate; the latency table gives 9 of 12 cycles; 64-byte
bursts never cross 4 KB; macros, cell total and chain counts agree.

The review of release 1.1's outline found sound: the keep-out 72 um below
the north edge on the arm's center line with 8 um of routing on either side;
the 5:4 outline and the east column within its height; every slice clock pin
at the arm corner below the keep-out; the 25 chains; the 328, 281 and 328 ps
split of a cycle; the 0.024 um offset that puts a Y-mirrored copy's M5 pins on
the tracks. It noted that the smaller die has 35 bump sites against 48, so
release 1.0's IR figures could not carry over and the drop had to be analysed
again (run record ``release_1_1``).

The review of the ECO found sound: the 16-cycle bound with two- or
three-flop synchronizers (about 11.5 and 14.9 cycles in series); one
discarded transfer after a start; ``irq`` in normal operation and after its
enable is set; the new logic in the ``pclk`` domain alone, with no new
crossing and no lockup latch; the comparison's rule for changed points in
this change, where every changed input reads a new register; and the ECO's
rules of the requirements (unchanged RTL and scripts, patches in
``eco/``, its own configuration with the same limits, a frozen table and
targets).

The review of the 1.2 GHz grade found sound: the budgets at 0.833 ns (333,
458, 541 and 292 ps, 2.0 and 4.0 ns); 38.4 GB/s for eight IDs a cycle; the
lanes at 44.6% against 65% in every slice place; the credit loop and the
9-of-12 latency with no station added; the SLVT share and skew in hand; the
APB, shift and interrupt paths, which do not depend on the core period;
and power of about 293 mW with the macros' 79 mW held. It could not show a
hold miss at FF after the Vt changes from the figures, which the grade's
flat FF timing covers.

The review of the grade's RTL patch found sound: functional mode unchanged
(the reset control of release 1.2 and of the grade proven equal with
``test_mode`` at 0); the bypass cells kept as drawn after synthesis, so no
pin reaches the other domain in functional mode; resets of one domain alone
in functional mode; long core resets, near-simultaneous releases and
changes of ``test_mode`` in ``test_mode``; and scan shift.

The review of the reset mends found sound: in functional mode the ports
closed on the raw pin and kept closed until the internal reset has reached
the logic behind them, for pulses of two to seven cycles at every phase,
with a metastable first capture giving only a runt that no edge samples;
APB transfers shut from the third ``pclk`` edge after ``presetn`` falls;
``core_reset`` reading 1 only with masked copies; every pin entering the
other domain through two flops; and the status transfers across a core
reset, resets of both domains and changes of ``test_mode`` outside a
handshake in ``test_mode``.

Uelzen-BIN design plan
======================

Uelzen-BIN builds the per-tile primitive lists of the GPU's binning pass, one
block per geometry front end. The screen is 64 x 32 tiles of 32 x 32 pixels
(2,048 tiles). Pass one counts, for every tile, the primitives whose bounding
box covers it. The list-base scan turns the counts into contiguous list bases
and writes a tile table. Pass two writes every primitive ID at its tile's
cursor and increments the cursor. Lists leave through a 256-bit AXI4 write
master, and software runs the passes over APB. Ports, registers and the
behaviour seen at them are specified in the Uelzen-BIN interface document.

The block is built in ASAP7 at 1.066 GHz (0.938 ns). It is hierarchical: the
front end (one copy) and the bin slice (one netlist and one layout, four
copies) are hardened partitions placed by the top.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Cells (estimate)
     - SRAMs
     - Signal layers
   * - ``uelzen_bin`` (top)
     - 1
     - 12,000 of its own
     - none of its own
     - M1 to M7
   * - ``front_end``
     - 1
     - 18,000 (corrected: 2,300)
     - 2 x fakeregfile_128x64
     - M1 to M6
   * - ``bin_slice``
     - 4
     - 22,000 (corrected: 16,000)
     - 6 x fakeregfile_128x64
     - M1 to M6

The requirements estimate about 118,000 cells and 26 SRAM macros. The first
synthesis of the full design gave about 12,400 cells at the top, 2,300 in the
front end and 15,900 in each slice at 32 write-combining lines, about 78,000
in all, with 26 SRAMs. The front end holds exactly the plan's units and needs
no more cells than that, so its estimate is corrected rather than met. The
slice's line count was set to 32, the most the requirements accept, because
that brings it nearest its estimate. M8 and M9 carry power only.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - core
     - ``clk``
     - 0.938 ns
     - 10 ns
   * - APB
     - ``pclk`` (top only)
     - 5 ns, asynchronous to ``clk``
     - 10 ns, asynchronous to ``clk``

The core clock is one eighth of the memory data rate (two LPDDR5X-8533 x16
channels, 34 GB/s), so one 32-byte beat a cycle matches the write port. In
``shift`` the scan enable is 1 by case analysis, ``test_mode`` is 1, and
every scan flop shifts. Setup uncertainty is 28 ps and hold uncertainty 8 ps
for every clock in both modes, with 5% OCV early and late. Setup is signed off
at SS (0.63 V, 100 C), hold at SS and FF. The SRAM views are typical only, so
they carry a further 10% derate, and figures that rest on them are estimates.

Resets ``rst_n`` and ``presetn`` are asynchronous at the pins and are
synchronized into their own domains, and each into the other. A domain's
internal reset is held until the other domain has sampled it, so a short
pulse of one reset can't leave a crossing half done. All flops have a
synchronous reset or none, because the ASAP7 scan flops have no asynchronous
reset. The core reset reaches the partitions through a two-stage register
pipeline.

Units and pipeline
------------------

Front end (west). An input register with skid takes records on the
valid/ready link. A 256-record FIFO in the two 128x64 SRAMs (address bit 7
selects the SRAM) is bypassed when empty. The tile expander walks each box
in windows of 4 columns by 2 rows, one window a cycle, and gives each slice
at most two updates a window, on lane 0 (even local column) and lane 1 (odd).
Each lane has an output register and a credit counter.

Bin slice. Each lane has a 16-entry input FIFO, bypassed when empty, that
returns one credit per entry freed. Four count banks, each a 128x64 SRAM,
hold {cursor, count} of 128 tiles with a read-modify-write pipeline: read
address in one cycle, and in the next the read data, a forward from the update
still being written, the increment, the write-back and the result register.
The forward lets one tile take an update every cycle. Two counters hold the
totals of the two write-combining halves. The write-combining buffer has
``WCB_LINES`` = 32 lines of 64 bytes, 16 in each of two halves, each half one
128x64 SRAM with bit mask (8 words a line). With 8 or 16 lines a half would be
one 64x64 SRAM. Tags, slot masks and ages are
flops. Lines are evicted when full, at the flush, and ahead of need, so that a
miss always allocates at once.

Top. The scan engine reads the eight half totals, forms the region offsets,
and then in 512 steps reads the count of tile t of every slice, writes the
four bases back as cursors and sends the step's table beat. The center merge
in the arm joins the evictions of slices 0 and 2. The write master, between
slices 1 and 3, merges that stream with slices 1 and 3 and the table beats
(two grants in four for the merged stream) into AXI4 bursts of one or two
beats. The APB block holds the registers in the ``pclk`` domain and crosses
to the core by toggle handshakes with held data.

Latency
~~~~~~~

Pass two without contention, in ``clk`` edges after the edge that accepts a
record:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - record in the input register, FIFO bypassed
   * - 2
     - window and lane tiles registered in the expander
   * - 3
     - front-end lane output registers
   * - 4
     - top lane station (every slice, so that lanes stay aligned)
   * - 5
     - slice lane register, input FIFO bypassed
   * - 6
     - bank read address
   * - 7
     - bank data, forward and cursor register
   * - 8
     - tag compare and line select
   * - 9
     - ID written into the write-combining SRAM

The requirement is at most 12 edges, so three cycles are left for register
stations that layout may need. The bound holds while a half sees at most one
miss in 8 cycles, because eviction ahead keeps a free line.

Credit depth
~~~~~~~~~~~~

A lane's credit loop runs from the front-end lane register through the top
station, the slice input register and FIFO, the slice's credit register and
the top's credit station back to the counter: 6 cycles with the stations
above. One more station each way adds 2, and the three spare latency cycles
at most 3 more, so the loop stays within 11 cycles. With 16 credits and 16
FIFO entries a lane, a loop of up to 16 cycles keeps one update a cycle on
every lane, which leaves 5 cycles of margin over 11.

Throughput
~~~~~~~~~~

Pass one sustains eight updates a cycle when boxes fill whole windows,
because every bank and every lane takes one update a cycle. Pass two is bound
by the write port: eight IDs a cycle are 32 bytes, one AXI beat a cycle, so
it reaches eight only while every evicted line is full. Region ordering makes
that true for a stream of coherent small primitives, the normal binning
load. A stream of whole-screen boxes touches every tile of a half between
two IDs of one tile, so each ID leaves in a beat of its own and pass two
falls to about one update a cycle. Fewer boxes reach more, because one box then writes the IDs of several
neighbouring tiles into one beat. The testbench measures such a case and
reports it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per level
     - Total
   * - record FIFO
     - fakeregfile_128x64 (8.36 x 33.6 um)
     - 2 in ``front_end``
     - 2
   * - count banks
     - fakeregfile_128x64
     - 4 in ``bin_slice``
     - 16
   * - write-combining halves
     - fakeregfile_128x64
     - 2 in ``bin_slice``
     - 8

Each macro stands behind a wrapper (``sram_128x64``, and ``sram_64x64`` for
a buffer of 8 or 16 lines). A wrapper writes the bits that ``write_mask``
selects on the edge with ``write_enable``, and returns the addressed word on
the edge after ``read_enable``, holding it while ``read_enable`` is low. The
simulation models are the project's own and return X on a read that meets a
write to the same word in the same cycle, so the design never depends on that
case. Clock gates (ICGx1 with its test enable from ``scan_en``) and
synchronizers also stand behind wrappers.

Floorplan
---------

Data flows west to east: records enter on the west edge, lists leave on the
east edge, and APB is on the south edge. The clock, the resets, ``test_mode``
and the scan ports are on the south edge at the arm, beside the APB pins.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Size
   * - ``front_end``
     - west edge, centered
     - 21.2 x 79.4 um
   * - slices 0 and 2
     - west column, 0 north (R0), 2 south (MX)
     - 95.0 x 96.4 um each
   * - slices 1 and 3
     - east column, 1 north (MY), 3 south (R180)
     - 95.0 x 96.4 um each
   * - west channel
     - between the front end and the west column
     - 6 um
   * - west band
     - between slices 0 and 2
     - 11.8 um, lanes to slices 1 and 3
   * - arm
     - between the slice columns, full height
     - 46 um: keep-out, scan engine, center merge, list stations, reset and
       crossing logic, APB block at the south edge
   * - write-master band
     - between slices 1 and 3, out to the east edge
     - 18.8 um: write master and its AXI port registers, stations of the
       lanes to slices 1 and 3, AXI pins
   * - east channel
     - between slices 1 and 3 and the east die edge
     - 3.5 um, lane pins of slices 1 and 3
   * - keep-out
     - on the arm's center line, one third of the die height below the
       north edge
     - 30 x 30 um, no cells and no signal routing on M1 to M7

Only M7 (vertical) can cross a partition at the top, so every east-west top
wire runs in the west band, the arm or the write-master band. A slice's pins
sit near the corner where its band edge meets its west or east edge: update
lanes on the west edge, eviction and list ports on the east edge, and clock,
reset, control and scan on the band edge. Slices 2 and 3 are mirrored about
X, so that these corners face the band, and slices 1 and 3 are also mirrored
about Y, so that their eviction and list pins face the arm like those of
slices 0 and 2. All four eviction ports (326 wires each) and list ports (85)
thus meet the center merge, the write master and the scan engine at the arm's
band level, and only the lanes of slices 1 and 3 (88 wires each) and the AXI
port cross the east column. The write master stands in the band's west part,
next to the eviction pins of slices 1 and 3, and the stations of the lanes to
those slices stand 20 to 50 um east of the arm, so that neither hop of a lane
is longer than the other's budget allows. One layout serves all four places. A copy
mirrored about Y stands 0.024 um, half an M5 pitch, right of the 0.432 um
grid, so that its band-edge pins on M5 meet the top's M5 tracks.

Partition outlines
~~~~~~~~~~~~~~~~~~

Utilization is standard-cell area (taps included, fill and decap left out)
over core area less macro area, on the final layout: 52% in the slice and
54% in the front end, each within one point. Every flop is counted at
scan-flop area (SDFHx1, 0.365 um2, against 0.292 um2 for DFFHQNx1), because
scan is swapped in after the floorplan. At the first-cut outlines:

.. list-table::
   :header-rows: 1

   * - Level
     - Core
     - Macros
     - Free
     - Cell area at target
   * - ``bin_slice``
     - 82 x 90 = 7,380 um2
     - 4 x 280.9 + 2 x 234.1 = 1,592 um2
     - 5,788 um2
     - 3,010 um2 at 52%
   * - ``front_end``
     - 40 x 122 = 4,880 um2
     - 2 x 280.9 = 562 um2
     - 4,318 um2
     - 2,332 um2 at 54%

At the estimated cell counts this is about 0.137 um2 a cell in the slice and
0.130 in the front end. These first-cut outlines were replaced by outlines
derived from the synthesized netlists: the layout settings size each
partition's core from the netlist's cell area with every flop at scan-flop
area, over the target less the growth that scan, the clock tree and hold
repair brought in earlier runs (6 points in the slice, 8.5 in the front end),
plus the macros. The outlines that this gives, and the utilization reached
on the routed layouts of the final runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Utilization, final layout
   * - ``bin_slice``
     - 95.040 x 96.390 um = 9,160.9 um2
     - 8,752.1 um2
     - 52.6% against 52% (within one point)
   * - ``front_end``
     - 21.168 x 79.380 um = 1,680.3 um2
     - 1,467.8 um2
     - 54.1% against 54% (within one point)

The front end is narrow because it holds a tenth of the logic that the
requirements estimated: its two SRAMs stand stacked on its west edge and set
its height.

Die
~~~

The die is built up from the partitions' outlines and the channels between
them, each sized by the wires that must cross it. A channel is wide enough
when the global route of its busiest cut, taken every 2 um along the channel,
uses at most four fifths of the tracks that run across the cut: release 1.0's
busiest cuts reached 70 to 78% and routed without a violation (run record
``top_outline``). The figures below are the routed top's, at the channels'
widths as placed, after the partitions are snapped to the placement grid.

.. list-table:: Channel sizes
   :header-rows: 1

   * - Channel
     - Size
     - What crosses the busiest cut
     - Tracks given
     - Use
   * - west channel
     - 5.6 um
     - lanes from the front end's east edge to the lane pins of slices 0
       and 2, which face it within 14 um of the band, and the stations of
       those lanes
     - 361 (M3, M5, M7)
     - 74%
   * - west band
     - 11.9 um
     - lanes to slices 1 and 3, clock, reset and scan of the partitions
     - 740 (M2, M4, M6)
     - 77%
   * - arm beside the keep-out
     - 8 um on either side
     - eviction and list wires of slices 0 and 1 from their pins above the
       keep-out's south edge
     - 1,017
     - 68%
   * - arm at band level
     - 46 um
     - list, merge, scan and clock wires between the partitions
     - 2,944
     - 45%
   * - write-master band
     - 18.8 um
     - eviction wires of slices 1 and 3 and the merged stream into the
       write master, lanes to slices 1 and 3
     - 1,171 (M2, M4, M6)
     - 76%
   * - east channel
     - 3.9 um
     - lanes of slices 1 and 3, within 14 um of the band
     - 247
     - 44%

The arm is the keep-out's 30 um and 8 um of routing on either side. Beside the
keep-out it carries about 690 wires, most of them from the 30 um runs of
eviction and list pins on the north slices' arm edges, of which 14 um (slice
0) and 18 um (slice 1) lie above the keep-out's south edge. The write-master
band is set by the AXI port. Its 370 pins may stand on every M4 and M6
track, 36.5 pins a micron, and the pin placer spreads them over 18 um of the
east edge, so that 56% of those tracks carry a pin. At every second track the
pins would need 20.3 um, more than the 18.9 um that the height leaves for the
band. The band's fullest cut is its west end, where the eviction wires of
slices 1 and 3 and the merged stream enter the write master. The east
channel holds only the lanes of slices 1 and 3, and the west channel only
the short vertical runs between the front end's lane pins and those of
slices 0 and 2.

The die width is the sum of the core margin (1.08 um), the front end's
2.16 um space from the core edge, the front end (21.168 um), the west
channel, two slice columns of 95.04 um, the arm and the east channel,
269.988 um, rounded up to the 0.432 um placement grid. The height is 4/5 of
the width, rounded down to whole 0.27 um rows. It must hold the east column,
two slices and the write-master band with a core margin and a 1.08 um halo
at either end, 215.90 um; had it not, the arm would take the extra width.
The partitions are then snapped: the west column down to the 0.432 um grid,
the east column down to it and 0.024 um right, and each copy in y to the
0.192 um grid of the M4 and M6 tracks. As placed, the west channel is
5.6 um, the east channel 3.9 um, the band 18.8 um, and the east column
stands 2.1 um from the south edge and 2.3 um from the north edge.

.. list-table:: Die outline
   :header-rows: 1

   * - Release
     - Width
     - Height
     - Area
   * - 1.0
     - 288.144 um
     - 230.310 um
     - 66,362 um2
   * - 1.1
     - 270.000 um
     - 216.000 um
     - 58,320 um2

The project's own goal for the top's die area is 59,700 um2, 10% below
release 1.0, and the specification's goal of 66,363 um2 stays the ceiling.
The keep-out's center lies on the arm's center line, 72.0 um below the north
edge (one third of the die height).

The 5:4 outline still gives more height than the west column needs. The
front end is 79.4 um tall, and north and south of it the west column holds
only the stations and buffers of the lanes. The arm above the keep-out holds
no cell. The floorplan check reports the largest rectangle without a cell
outside the keep-out (run record ``release_1_1``).

Clock, power and test
---------------------

The ``clk`` pin is on the south edge at the arm. The top's tree runs up the
arm and feeds each partition's clock pin, balanced against the partitions'
own insertion delay, so that skew across both levels stays within 100 ps.
SRAM clock pins hang on the register tree. ``pclk`` feeds the APB block
alone.

Partitions carry their grid up to M6 and expose power pins on M6, with M5
straps across the SRAMs. The top adds M7 straps over the partitions' M6 pins
and an M8/M9 mesh over the die, crossing the keep-out. Rows within 0.1 um of
the keep-out are cut with it, because a rail on the keep-out's edge meets no
M5 strap and would be fed only from its ends. The supply is fed on
a 40 um bump grid that stands for the SoC's bumps, each feed covering a 16 um
length of its M9 strap. Both rails' bump columns are counted from the west
edge, so that a VDD column stands over the front end. A partition's abstract
gives each M6 supply strap as pieces of about 2.7 um, because the top's drop
analysis draws a hardened block's current at the center of each of its
supply pin shapes. With whole straps it put each slice's 87 mA on the one
top M7 strap that crosses the straps' centers. The static IR-drop limit of 2.5% per rail is split
0.7% inside a partition and 1.8% at the top, because the top's grid carries
the whole block's current over the thin M9. Sign-off's drop analysis runs at
the typical corner with the workload's power and gives each share in percent
of 0.7 V (4.9 mV and 12.6 mV). The specification states its targets at SS,
0.63 V, where 2.5% is 15.75 mV, so the project's summed check also holds the
two levels' drops added in millivolts to that figure. Macro power is taken as 3.5 mW per 128x64 and
2 mW per 64x64 macro. With 32 write-combining lines all 26 macros are
128x64, 91 mW in all.

Sign-off's DRC runs the kit's deck on a sample of the die's 10 um windows:
36 or a fifth of them, whichever is more. At the top that is 119 of 594
windows, about a fifth of the die, drawn afresh with each seed, and the
rest of the die is not checked by that run. Before the release the top's
drc also ran with seeds 2 and 3, each on another draw of 119 windows, and
found no violation (run record ``release_1_1``). The draws may overlap, so
the three runs together cover at most 357 of the 594 windows.

Scan flops are swapped in after the floorplan and stitched by location after
the first global placement, each chain within one clock domain, so that no
chain changes clock and none needs a lockup latch. Each partition has 4 chains. The top has 4 core
chains and 1 APB chain, and brings the partitions' 20 chains out on their
own ports (25 in all). Vt use is LVT for flops, clock buffers and most logic,
SLVT on critical paths (at most 35% of cells at each level), and RVT where
leakage can be recovered.

Budgets
-------

.. list-table:: Top port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``prim_``
     - ``clk``
     - 40%, 375 ps
   * - ``axi_``
     - ``clk``
     - 55%, 516 ps
   * - ``apb_``, ``irq``
     - ``pclk``
     - 40%, 2.0 ns
   * - every port in ``shift``
     - 10 ns
     - 40%, 4.0 ns

Ports are driven by BUFx4_ASAP7_75t_L. Loads are 5 fF, and 10 fF on
``axi_``. Every partition port is registered within the partition. A path
between partitions is split 35% in the launching partition, 30% on the top
and 35% in the capturing one (328, 281 and 328 ps). A partition input is
therefore constrained with an input delay of 65% of the period (610 ps) and a
partition output with an output delay of 65%. Flat timing with extracted
parasitics across both levels reports each partition port's arrival against
its budget in all four slice places.

Release 1.2 interrupt ECO
-------------------------

Release 1.2 adds the overflow and AXI error causes of ``irq`` (see the
interface specification, Interrupt) as a functional ECO on release 1.1's
routed top. The partitions, the top's pins, outline, placement and clock tree
stay those of release 1.1. Release 1.1's RTL, bench, constraints and flow
scripts are unchanged, so ``make`` still builds its databases, and the ECO
starts only where the final DEFs of all three levels have release 1.1's
SHA-256. The layout runs repeat exactly at their pinned thread count (four),
so the rebuilt DEFs match.

The RTL change is confined to ``apb_regs``. Two enable flops in the ``pclk``
domain, reset by the APB reset, give ``IRQ_EN[2:1]``, and the next state of
``irq`` ORs the three causes, each read from the status copies that
``STATUS`` returns. The flop of ``IRQ_EN[0]`` keeps its name, so every
register of release 1.1 is found again by name. The change and the bench's
tests stand as patches in ``eco/``, which ``make`` applies to a copy.

.. list-table:: ECO steps
   :header-rows: 1

   * - Step
     - What is done
   * - Synthesis
     - The patched RTL is synthesized with release 1.1's script and
       settings. The result is the reference of the ECO's equivalence check.
   * - Comparison
     - The routed netlist of release 1.1 and the new netlist share the names
       of registers, ports and partition pins. Every register input, output
       port and partition input is simulated on 8,192 random patterns of
       these common leaves. A point is changed where its patterns differ or
       where its new cone reads a new register (a rare select, such as one
       register address, can escape random patterns).
   * - Patch
     - The new cone of each changed point is copied down to the first net
       that the routed netlist already has with the same structure (the same
       cell functions on the same inputs, with buffers looked through, and a
       port's buffered copy in place of the port's own net). The old cone
       that nothing else reads is removed. New flops are scan flops of the
       same drive and Vt on the ``pclk`` leaf net and scan enable net of the
       flop of ``IRQ_EN[0]``, so no clock tree cell changes.
   * - Placement
     - Each new cell goes to the mean position of the cells it connects to
       (clock nets and nets of over 40 loads left out), into the nearest run
       of filler cells in a row that is as wide as itself. No start cell
       moves. The gaps that the runs leave are filled with filler cells at
       the end. The flow has no metal fill.
   * - Scan
     - The new flops, taken in name order, each join the ``pclk`` chain
       (chain 24) after the chain's flop nearest to it. The chain grows
       from 296 to 298 flops, and its patterns must be made again from the
       ECO's netlist.
   * - Repair
     - Every start cell and every net that the patch leaves alone are held.
       Design rules, then hold and setup in ``func`` with the top's margins,
       then hold in ``shift``, are repaired on the patch alone.
   * - Routing
     - The wires of every net whose pins changed are removed, and the
       incremental global route and the detailed router route them again.
       The router may also move neighbours' wires. Fill follows.

Points whose structure differs but whose patterns agree keep release 1.1's
logic. They come from resynthesis (about 2,500 points). Sign-off proves the
whole ECO netlist register by register against the new synthesis (equiv)
and against the patched RTL (rtl), so a difference that the patterns
missed, or a fault of the new synthesis, fails there. The reference model
carries no interrupt, so it needs no patch.

The ECO has its own sign-off configuration with the top's limits, a
``[frozen]`` table whose start is release 1.1's final DEF and which keeps
ports, pins, pin order, outline, placement and clock tree, and its own
targets: at most 100 cells added (logic, flops and repair buffers; fillers
are not counted), no start cell moved or resized, and the cells removed
and the nets routed again recorded. The frozen check judges no filler. The
exceptions are the cells of the old cones and the two new sinks, which
join the ``pclk`` leaf net and the scan enable net of the flop of
``IRQ_EN[0]``. Those two nets are routed again with their own routing
rules. The new logic is in the ``pclk`` domain (5 ns),
and the new flops take their data from the APB write data and their enables,
so setup has nanoseconds to spare and hold needs a few buffers at the fast
corner. ``make signoff`` signs off release 1.1's three levels, then the ECO,
and runs every own check on the ECO's top. Its hand-off views are the ECO's
top with release 1.1's partitions. The top's GDS, netlist, parasitics and
Liberty views change; its LEF and constraints and every partition view stay
those of release 1.1.

Sign-off's DRC of the top runs the deck on a sample of windows, and the few
windows that the ECO touches may fall outside it. The router's own check of
the routed layout and sign-off's routing check cover the whole die, and the
run record states which touched windows the deck's samples covered.

Release 1.3: the 1.2 GHz grade
------------------------------

Release 1.3 is a speed grade of release 1.2 for SoCs with LPDDR5X-9600:
``clk`` at 1.2 GHz (0.833 ns), so that eight updates a cycle, 256 bits,
still match the write port of two x16 channels at 9600 MT/s (38.4 GB/s). It
is a drop-in part. Function, register map, pins, outlines, pin places and
orders, macro places, keep-out and slice orientations are those of release
1.2 at every level, and one slice netlist and layout still serve all four
copies. ``pclk`` (5 ns), the shift clock (10 ns), the uncertainties, the
5% OCV and the corners are unchanged. Release 1.2 stays the 1.066 GHz grade.

The grade is built from release 1.2's RTL, the RTL with the ECO's patch at
every level, by a fresh synthesis and layout of all three levels at
0.833 ns. ``make signoff-1200`` runs the Makefile again with ``GRADE=1200``,
which gives the constraints ``CLOCK_PERIOD_PS=833``, reads the grade's
settings over the release's and builds in ``build/grade_1200``. The
configurations ``bin_slice_1200``, ``front_end_1200`` and ``uelzen_bin_1200``
include each level's limits unchanged and add the grade's period as a goal.
The bench is release 1.2's, run with ``+period_ns=0.833`` in all twelve
runs.

Gap
~~~

Release 1.2's final layouts were timed at 0.833 ns, each level by sign-off's
timing check and the whole block flat (run record ``grade_1200``).

.. list-table:: Release 1.2's layouts at 0.833 ns, SS
   :header-rows: 1

   * - Level
     - Worst setup
     - Failing endpoints
     - Worst group
   * - ``bin_slice``
     - -48.1 ps
     - 81 of 19,053
     - write-combining tag compare to the eviction address register
   * - ``front_end``
     - -20.6 ps
     - 4 of 5,156
     - record FIFO count to the expander's row registers
   * - ``uelzen_bin`` (partitions by their views)
     - -34.0 ps, and the slice view's minimum period 0.889 ns
     - 15 of 14,967
     - scan engine's half select to the running sums
   * - flat, both levels
     - -56.0 ps; hold +32.1 ps SS and +10.1 ps FF
     - 310
     - slice registers (-56.0), slice clock gates (-44.5), bank read
       enable (-41.7), top registers (-38.9), bank read data through the
       forward and increment to the write data (-35.1), front end (-31.8)

Hold, skew (56.0 ps SS, 29.6 ps FF) and the APB and shift paths do not
depend on the core period. Two partition ports exceed their budget flat: the
front end's ``scan_en`` and ``upd1_credit[1]``, each at 66.1% against 65%.

Where the picoseconds come from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every failing path misses by less than 7% of the period, so the grade is
closed by implementation. The levers, in the order used:

* Vt. Logic cells of every Vt share one footprint, so SLVT gains speed at
  no area. Release 1.2 uses 10.2% SLVT in the slice, 0.2% in the front end
  and 6.4% at the top, against 35% allowed at each level.
* Sizing and synthesis for 0.833 ns. The grade's own synthesis gives the
  repair less to do than the release's netlist at the shorter period.
* Clock gates. The scan enable reaches each clock gate's test enable from a
  partition input at 65% of the period, and the gate's clock comes about
  87 ps ahead of the registers' mean. The DC clock gates need 76 to 80 ps
  of setup on that pin at SS, the others 40 to 45 ps, so the grade uses no
  DC gate. On the grade's first slice layout the test enables were the
  worst group (-36 ps), and the functional enables of the eviction gates
  came next (-14 ps).
* Scan enable. In ``func`` the scan enable is timed at the core period as
  it stands, without exception, because no proof or bench assertion can show
  that an input holds its value. Its net is buffered as a tree whose first
  stages carry the clock gates.
* SRAM read path. A bank reads in one cycle and forwards, increments and
  writes back in the next. At 0.833 ns the read data has about 400 ps after
  the macro's 10% derate. No register is added, because the forward is what
  lets one tile take an update every cycle. This figure and the two bank
  groups of the gap table rest on the typical-only SRAM view, so they are
  estimates, and a slower SS macro would take its excess from this path.
* Lane stations. Every lane and credit path crosses the die through exactly
  one top station. No station is added, so the latency stays at 9 of 12
  cycles and the credit loop unchanged.

Budgets at 0.833 ns
~~~~~~~~~~~~~~~~~~~

.. list-table:: Budgets of the grade
   :header-rows: 1

   * - Ports
     - Share
     - At 0.833 ns
   * - ``prim_``, top
     - 40%
     - 333 ps
   * - ``axi_``, top
     - 55%
     - 458 ps
   * - ``apb_``, ``irq``
     - 40% of ``pclk``
     - 2.0 ns
   * - every port in ``shift``
     - 40% of 10 ns
     - 4.0 ns
   * - partition inputs and outputs
     - 65% outside (35%, 30%, 35%)
     - 541 ps outside, 292 ps inside
   * - top pin to a partition input (``scan_en``, ``scan_in``)
     - 40% outside the block, 25% on the top, 35% inside
     - 333, 208 and 292 ps

The split between partitions stays 35%, 30% and 35%, because the lanes,
the widest crossing, arrive at the slices by 44.6% of 0.833 ns on release
1.2's top. A top register that drives a partition input has the whole 65%.
Two inputs of the front end missed that on release 1.2's top at 0.833 ns:
the credit return of slice 1 from its station (551 ps) and ``scan_en``
(551 ps), and ``scan_in`` came within 5 ps (536 ps). The credit return is a
wire across the die, which the grade's top can buffer or shorten by
placement. ``scan_en`` and ``scan_in`` come from top pins with 40% of input
delay, so the top keeps 25% (208 ps) for them, and release 1.2's top used
218 ps on ``scan_en``. Only buffering can shorten that. The partitions'
configurations of the grade give these budgets, and flat timing checks every
one of the 2,603 ports against them in all four slice places.

Figures the closure must reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Grade target
   * - setup at SS, each level and flat
     - +33.9, +50.9, +59.3; flat +49.0 ps
     - 0 or better
   * - hold at FF, each level and flat
     - +9.8, +10.0, +14.4; flat +10.1 ps
     - 0 or better, after the Vt and sizing changes
   * - skew across both levels
     - 56.0 ps
     - 100 ps
   * - SLVT share
     - 10.2%, 0.2%, 6.4%
     - 35% at each level
   * - utilization, slice and front end
     - 52.6% and 54.1%
     - 51 to 53% and 53 to 55% on the release's outlines
   * - power at TT, workload
     - 268.8 mW
     - about 300 mW expected (cell power scales with the clock; macro power
       is the specification's and does not), recorded
   * - static IR drop, summed over the top and worst partition
     - 7.09 mV VDD, 11.99 mV VSS
     - 15.75 mV a rail (2.5% of 0.63 V); about 13.5 mV VSS expected with
       the cells' current scaled up by the clock (14.2 mV by the own
       estimate), within the levels' 0.7% and 1.8%
   * - latency and rate
     - 9 cycles, 8.000 updates a cycle
     - 12 cycles and 8, measured at 0.833 ns

Resets in test_mode
~~~~~~~~~~~~~~~~~~~

Both grades build from one RTL. In ``test_mode`` each domain's logic takes
its reset from its pin through the bypass wrapper, so that scan capture
controls it, while the crossings between the domains keep the reset
handshake of functional mode. Each pin reaches the other domain only
through that handshake, whose requests and answers cross in two-flop
synchronizers. A crossing's toggles clear only after the other side has
answered, so its receiver is idle before the change arrives, and both ends
of every crossing stay idle from the pin's fall until the handshake has
ended, because the logic leaves reset with the pin, before the handshake
has run. ``STATUS.core_reset`` takes ``rst_n`` through a synchronizer of its
own on ``pclk``, which the APB reset clears, so that it falls two ``pclk``
edges after the pin and a read in the first access after both resets shows
the core out of reset.

The core's internal reset reaches the write master on the fourth ``clk``
edge after ``rst_n`` falls and the partitions two edges later, while a
legal pulse lasts two cycles. The top therefore gates ``prim_ready`` and
the AXI valids with the raw pin, and with the synchronized pin and the
internal reset until the logic behind them is reset, and the APB block takes
no transfer from the synchronized ``presetn`` on. The raw pin reaches only
those gates and the first stages of its synchronizers.

Spare cells
-----------

The 1.2 GHz grade is built as it would go to tape-out. Every level
carries groups of spare cells in its base layers, so that a late fix can be
made in metal alone. The size of a group follows from the fixes that a team
expects. Release 1.2's interrupt change took 28 logic cells, two flops and
four hold buffers at the top, and a fix of the status read was mapped onto
one spare flop and three spare gates. A group holds two inverters, two buffers, two hold
buffers (``BUFx2`` RVT, the cell that hold repair uses), two NAND2, two
NOR2, one AOI21, one OAI21, one XOR2, one scan flop and one spare TIEHI,
all LVT but the hold buffers, with a TIELO that ties every input of the
group. Its area is 1.59 um2. The front end's group has one buffer, one hold
buffer, one NAND2 and one NOR2 (1.09 um2), because the front end has under
one point of its utilization to give.

.. list-table:: Spare groups by level
   :header-rows: 1

   * - Level
     - Pitch
     - Groups
     - Area
     - One point of utilization
     - Farthest logic cell, plan
   * - ``bin_slice``
     - 20 um
     - 22
     - 35 um2
     - 70.7 um2
     - 24 um
   * - ``front_end``
     - 26 um
     - 3
     - 3.3 um2
     - 9.1 um2
     - 25 um
   * - ``uelzen_bin``
     - 20 um
     - 57
     - 91 um2
     - no target
     - 30 um

The slice's spares take half a point and the front end's 0.4 point, which
leaves half a point and 0.6 point for the spread of repair between runs.
In the working build of this release's layouts the slice ended at 52.3% and
the front end at 54.6% (run record ``grade_1200``). A wire of 30 um on M2 or M3 adds about 5 fF and 1 kOhm, about
8 ps behind an x1 driver at SS, or 1% of the period. Logic cells here are
every placed cell but taps, fill, buffers and the spares themselves, since a
fix of a repeater chain is a new buffering and not a new function.

Groups are placed by ``flow/spares.tcl`` after global placement. The core is
cut into squares of the pitch, and in each square the group takes the free
place where the global placement left the least cell area within 3 um, with
a small pull towards the square's centre. A place is free when it lies 1 um
clear of every macro and partition, 2 um clear of every blockage and the
core edge, and inside a clear square of 6 um (7.5 um at the top). The plain
channels of the top (the west and east channels and the 8 um corridors
beside the keep-out) are narrower than that square, so no group stands in
them or in the keep-out. The spare gates carry ``dont_touch``. The spare
flops do not, because the clock tree builder must reach them. Each takes
the clock of the nearest working flop, and the top gives ``pclk`` to the
four groups nearest the middle of the APB block, whose registers are the
likeliest to change. The flops are stitched into the scan chains like any
other flop, so a flop that a fix uses stays in its chain.

A metal-only fix is made by two scripts outside the build. ``flow/eco_rewire.py``
finds which readers of a signal of the routed netlist must read a new
register, its OR with the signal or its AND, so that every register input
and output port equals the changed RTL's synthesis on random patterns, and
``flow/eco_metal.tcl`` maps that logic onto the nearest free spares, mends
hold with spare hold buffers alone, routes the touched nets again and stops
if any start cell was added, removed, moved, turned or resized.

Uelzen-BIN integration notes
============================

Uelzen-BIN is placed in the GPU as one hard block, ``uelzen_bin``, once for
each geometry front end. The block holds its own partitions, the front end
and four copies of the bin slice, so the GPU sees a single outline with
signal pins on three edges and supply bumps on M9. Its behaviour at the
ports is specified in the interface specification, and its floorplan and
clocking in the design plan. ``make handoff`` writes the views that the GPU
needs: the merged GDS, the LEF abstract, Liberty at SS, TT and FF, the
netlists and extracted parasitics of every level, the constraints of both
modes and a manifest with checksums.

Every figure below names the run that made it. The partitions are those of
release 1.1, whose final DEFs every build gives again. The top is built from
the RTL with the interrupt causes and the reset mends (run record
``reset_mends``); figures of the top that name the run record ``release_1_2``
were measured on release 1.2's top, which carried the interrupt change as an
ECO, and were not measured again where the record ``reset_mends`` gives no
new figure. Timing figures rest on SRAM
views that are typical only, so they are estimates, and so are the power
and IR-drop figures.

Release 1.2
-----------

Release 1.2 adds two causes of ``irq``: ``IRQ_EN[1]`` enables it on
``STATUS.overflow`` and ``IRQ_EN[2]`` on ``STATUS.axi_error``, both reset
to 0 (interface specification, sections Registers and Interrupt). Both
flags stay set until the next start, so a handler clears the interrupt by
clearing the enable or by starting a pass. A driver written for release 1.1
must write the reserved bits of ``IRQ_EN`` as 0, or it enables the new
causes. Software can tell the releases apart by writing ``IRQ_EN`` with 7
and reading it back (7 in release 1.2, 1 in release 1.1).

The pins, the outline, the LEF abstract and the constraints are those of
release 1.1, and so is every view of the partitions. The top's GDS,
netlist, parasitics and Liberty views change. The top is laid out again
with the reset mends, and its chains are stitched again on its placement, so
the top's scan patterns must be made from its present netlist.

The 1.2 GHz grade
-----------------

Release 1.3 is the same block with ``clk`` at 0.833 ns (1.2 GHz). Its pins,
outline, LEF abstract of the top, keep-out, power pins and bump plan are
those of release 1.2, so it drops into the same place. Its cells, wires,
netlists, parasitics, GDS and Liberty views are its own, and ``make
signoff-1200`` writes its hand-off views to ``build/grade_1200/handoff``,
with a manifest that names the grade. Its functional constraints are those
of release 1.2 with ``set clk_period 833.0``. ``pclk``, the shift clock, the
uncertainties and the derates are unchanged.

.. list-table:: Port timing of the 1.2 GHz grade in functional mode
   :header-rows: 1

   * - Ports
     - Input and output delay
   * - ``prim_*``, and ``scan_en``, ``test_mode``, ``scan_in[23:0]``,
       ``scan_out[23:0]``
     - 40%, 333.2 ps
   * - ``axi_*``
     - 55%, 458.2 ps
   * - ``apb_*``, ``irq``, ``scan_in[24]``, ``scan_out[24]``
     - 40% of ``pclk``, 2.0 ns

Power on the workload at TT rises with the clock, to 288.7 mW for the
whole block against 268.8 mW (65.47 mW a slice and 21.54 mW for the front
end, against 61.09 and 19.98 mW). The static drop at 0.7 V is
0.717% / 1.393% (VDD / VSS) at the top and 0.382% / 0.605% in the front
end, the worst partition, or 7.69 and 13.99 mV added, against 15.75 mV
(run record ``grade_1200``, clean build of ``89c5c0a``). Drop and timing
figures rest on the typical-only SRAM views and are estimates.

Two things differ for test and integration. Every scan chain was stitched
again on the grade's placement, so scan patterns must be made from the
grade's netlists. Each level of the grade also holds groups of spare
cells (design plan, section Spare cells), whose flops stand in the chains.

Outline and orientation
-----------------------

The die is 270.000 x 216.000 um (58,320 um2), which is the outline that the
design plan derives in its section Die, and the top layout's DEF holds
exactly this area. Release 1.0 was 288.144 x 230.310 um (66,362 um2), with
the same pins on the same edges. It is a 5:4 rectangle drawn for orientation R0, with
records entering on the west edge, lists leaving on the east edge and APB on
the south edge. The north edge has no pin.

The block routes signals on M1 to M7 and uses M8 and M9 for its own power
mesh. The LEF abstract obstructs every layer from M1 to M9 over the whole
outline except the keep-out, so no GPU wire may cross the block and every
connection is made at a pin.

.. include:: integration_tables.rst
   :start-after: .. part: outline
   :end-before: .. part: top pins

Keep-out
~~~~~~~~

A 30 x 30 um area is reserved for the SoC's thermal and process monitor,
which sits over the GPU's hot spot. Its centre lies on the centre line of
the arm between the slice columns, one third of the die height below the
north edge. The layout holds a placement blockage and routing blockages on
M1 to M7 there, so no cell and no signal wire of the block lies inside.
Only the block's M8 and M9 power straps cross it. The project's floorplan
check of the final layout found 0 cells and 0 wires on M1 to M7 in the
keep-out (run record ``release_1_2``).

The LEF abstract leaves the keep-out open on every layer below M8, so the
chip can place the monitor there and route to it on M1 to M7. M8 and M9
stay obstructed over it.

Signal pins
-----------

Each interface is placed within its own stretch of one edge. Inside that
stretch the router orders the pins for wire length, not by bit, so
neighbouring bits of a bus need not be adjacent. The LEF abstract gives the
position of every pin. Pins on the west and east edges are on M4 and M6,
and pins on the south edge on M5 and M7.

.. include:: integration_tables.rst
   :start-after: .. part: top pins
   :end-before: .. part: supply pins

The primitive link sits at the middle of the west edge, level with the front
end. The AXI4 pins sit at the middle of the east edge, beside the write
master in the band between slices 1 and 3. They stand 18 um apart at most
and may take every M4 and M6 track there, so the wires that meet them must
be able to use every track. APB, the clocks, the resets and the test
ports share the south edge where the arm meets it.

Power
-----

The block has one supply, ``VDD``, and its ground ``VSS``. Each partition
carries its grid up to M6 and presents its power pins there. The top adds
M7 straps over those pins (0.544 um wide at a 10.8 um pitch), M8 straps
(1.6 um at 10 um) and M9 straps (1.6 um at 20 um). M8 and M9 run out to the
die edge and cross the keep-out.

The supply enters through bump pins on the M9 straps, which stand for the
SoC's bumps. Each rail's pins lie on a 40 um grid, on every other M9 strap
of the rail, and each covers a 16 um length of its strap. Rows of ``VDD``
and ``VSS`` alternate 20 um apart, and both rails' columns are counted from
the west edge, so that a VDD column stands over the front end. Every bump pin must be connected,
because the IR-drop figures below take each one as an ideal source.

.. include:: integration_tables.rst
   :start-after: .. part: supply pins
   :end-before: .. part: scan chains

The static IR-drop limit of 2.5% per rail is split as 0.7% inside a
partition and 1.8% on the top. Sign-off measures each level at the typical
corner (0.7 V) with the power of the testbench's workload run. The top's
run takes each partition copy as a current source of its own run's power
(61.09 mW a slice, 19.98 mW for the front end), drawn at the centers of the
partition's M6 supply pin pieces, which the abstract gives about 2.7 um
long. The project's own check adds the top's drop and the worst partition's
on each rail. The SRAM views are typical only, so these figures are
estimates.

.. list-table:: Static IR drop and power from sign-off at 0.7 V (run record ``release_1_2``)
   :header-rows: 1

   * - Rail
     - ``bin_slice``
     - ``front_end``
     - Top with the partitions' current
     - Top and worst partition
   * - ``VDD``
     - 0.349%
     - 0.354%
     - 0.659%
     - 1.013% (7.09 mV)
   * - ``VSS``
     - 0.356%
     - 0.419%
     - 1.293%
     - 1.712% (11.99 mV)
   * - Limit
     - 0.7%
     - 0.7%
     - 1.8%
     - 2.5%
   * - Power
     - 61.09 mW
     - 19.98 mW
     - 268.8 mW for the whole block
     -

The block draws about 384 mA at 0.7 V. The worst VSS drop lies at the
front end, which has one VSS bump column over its west edge. The
specification states its targets at SS, 0.63 V, where 2.5% is 15.75 mV, and
the summed drops stay below that in millivolts too.

Clocks
------

The block generates no clock. Each clock has a tree of its own that starts
at its pin, with no divider or multiplexer between the pin and the
registers.

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional mode
     - Shift mode
     - Source
   * - ``clk``
     - 0.938 ns (1.066 GHz)
     - 10 ns (100 MHz)
     - GPU core clock
   * - ``pclk``
     - 5 ns (200 MHz), asynchronous to ``clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - APB bus clock

In shift mode both pins carry the tester's shift clock. Setup uncertainty
is 28 ps and hold uncertainty 8 ps for every clock in both modes. The core
tree feeds every register of the top and of the partitions from ``clk``,
with a skew of 56.0 ps at SS and 29.6 ps at FF across both levels in the
flat timing of the final layouts (``check-flat-timing``, run record
``release_1_2``). The same run found the clock at the core registers 266
to 322 ps after the ``clk`` pin at SS and 164 to 193 ps at FF. These figures
are estimates.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and asynchronous at the pins. Each is synchronized into its own
domain and into the other, and the core reset reaches the partitions through
a register pipeline. The following rules are specified in the interface
specification, section Clocks and resets:

* Both resets must be applied at power-up.
* Each reset must be held low for at least two cycles of its own clock.
* Both clocks must run while either reset is low and for 10 ``pclk``
  cycles after it rises, because each domain's internal reset is stretched
  until the other domain has sampled it.

.. list-table:: A reset of one domain alone, seen at the ports
   :header-rows: 1

   * - Reset
     - Ports during the reset
     - After the reset
   * - ``rst_n``
     - ``prim_ready``, ``axi_awvalid`` and ``axi_wvalid`` are low on every
       ``clk`` edge at which ``rst_n`` is low, and stay low after it rises
       until the reset has reached the logic behind them, so no transfer of
       the abandoned pass follows. A running pass is abandoned. APB registers keep their values and reads work. A
       ``CMD`` write that waits or arrives during the reset ends with
       ``apb_pslverr``.
     - ``prim_ready`` stays low and the AXI master offers nothing until a
       start is accepted and its clear sweep has ended.
   * - ``presetn``
     - From the third ``pclk`` edge after the fall no new transfer is
       taken, and from the fourth ``apb_pready`` and ``irq`` are low. APB registers return to their reset values. The
       core finishes a running pass with the settings it copied at the
       start.
     - An access that starts in the first ``pclk`` cycle after the rise is
       held with ``apb_pready`` low until the domain leaves its internal
       reset, then completes. No command is replayed or invented.

The full outcome of each case is specified in the interface specification,
section Resets of one domain. ``rst_n`` is also the reset of the AXI4
interface, so the fabric's port on it must be reset with ``rst_n``.

Test mode and scan
------------------

``test_mode`` must be 0 in functional mode, where the constraints hold it
at 0. At 1 it bypasses the reset synchronizers, so that ``rst_n`` and
``presetn`` drive the resets of their domains' logic directly, while the
crossings between the domains keep the reset handshake. A change of
``test_mode`` while both reset pins are high resets nothing once the last
reset's handshake has ended, 10 ``pclk`` cycles after it. ``scan_en`` must be 0 in
functional mode. At 1 every scan flop shifts and every clock gate is
enabled. It is timed in functional mode too, since it reaches the test
enable of every clock gate, and with ``scan_in`` it has the smallest
margins of the partition ports (see `Partition budgets`_).

The block has 25 chains, one for each bit of ``scan_in`` and ``scan_out``.
Bits 0 to 19 pass through the top to the partitions' own chains, and bits
20 to 24 hold the top's flops. Chain 24 holds the APB domain and shifts on
``pclk``. Every other chain shifts on ``clk``. No chain leaves its clock
domain, so none holds a lockup latch. The chains are stitched in layout,
and ``scan_out`` is driven low in the RTL, so patterns must be made from
the layout netlists of the hand-off. An inverted chain returns each bit
inverted at ``scan_out``.

.. include:: integration_tables.rst
   :start-after: .. part: scan chains
   :end-before: .. part: bin_slice budgets

The longest chain has 1,510 flops, so one load takes 1,510 shift cycles,
15.1 us at 100 MHz. The table is traced from the top layout and the three
levels' chain records, and matches the project's scan shift simulation of
the final layouts, in which all 25 chains shifted 96 bits with these
lengths and inversions (``check-scan-uelzen_bin``, run record
``release_1_2``).

Port timing
-----------

The constraints assume the following outside the block. Every input is
driven by BUFx4_ASAP7_75t_L, and every minimum delay is 0. The percentages
are the specification's. Input and output delays are counted from the mean
clock arrival at the block's registers, not from the clock pin, so they
hold where the GPU's registers at the far end see the clock at about the
same time. The GPU's tree must therefore reach the block's clock pins
earlier by about the block's insertion delay (see `Clocks`_). The Liberty
views of the hand-off time each port from its clock pin with that delay
included.

.. list-table:: Port constraints in functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Load
   * - ``prim_valid``, ``prim_data``, ``prim_ready``
     - ``clk``
     - 40%, 375.2 ps
     - 5 fF
   * - ``axi_*``
     - ``clk``
     - 55%, 515.9 ps
     - 10 fF
   * - ``apb_*``, ``irq``
     - ``pclk``
     - 40%, 2.0 ns
     - 5 fF
   * - ``scan_en``, ``test_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - ``clk``
     - 40%, 375.2 ps
     - 5 fF
   * - ``scan_in[24]``, ``scan_out[24]``
     - ``pclk``
     - 40%, 2.0 ns
     - 5 fF
   * - ``rst_n``, ``presetn``
     - none
     - at most 0.938 ns to the first synchronizer stage, no hold check
     - none

In shift mode ``scan_en`` and ``test_mode`` are 1 by case analysis, and
every port, the reset pins included, has 40% of its 10 ns clock (4.0 ns)
with the same drivers and loads.

.. list-table:: Timing of the final layouts (estimates)
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup slack at SS, flat across both levels
     - +49.0 ps
     - ``check-flat-timing``, ``release_1_2``
   * - Hold slack, flat, at SS and FF
     - +32.1 ps and +10.1 ps
     - ``check-flat-timing``, ``release_1_2``
   * - Setup slack at SS, sign-off of the top with the partitions by their
       Liberty views
     - +59.3 ps
     - ``release_1_2``
   * - Hold slack at FF, sign-off of the top
     - +14.4 ps
     - ``release_1_2``

Partition budgets
-----------------

Every partition port except ``evict_ready`` is registered inside its
partition. A path between two partitions gives 35% of the period to the
launching partition, 30% to the top and 35% to the capturing partition, so
each partition port has 65% of the period outside it. An input may therefore arrive at its first
cell inside the copy up to 65% of the period after the mean clock arrival
at the copy's registers, and an output must reach the first cell outside by
35%. The front end's ``prim_`` ports meet the top pins, where 40% lies
outside the block and 25% on the top, which gives the same 65%.

The flat timing check reports each port of every copy against its budget.
The tables below give, for each port, the worst arrival at SS over all its
bits and copies. The timed bits are counted against all bits of every copy.
The bits without a timed path are the reserved record bits
``prim_data[63:55]`` and bits 0 and 9 of each lane's ``tile``, which are
unread or constant. No port is over its budget. The tightest are the scan
inputs (``scan_en`` and ``scan_in``) of both partitions, the front end's
credit inputs from slices 1 and 3, whose lanes now run to the die's east
edge, and the slices' ``evict_ready``, which reaches the handshake flops
without a register.

These figures come from ``check-flat-timing`` in the run record
``release_1_2``, which wrote the port tables. They are estimates.

.. include:: integration_tables.rst
   :start-after: .. part: bin_slice budgets
   :end-before: .. part: front_end budgets

.. include:: integration_tables.rst
   :start-after: .. part: front_end budgets
   :end-before: .. part: end

What was not run
----------------

* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device. The partitions inside the top were
  traced to their pins and not checked inside.
* Sign-off's DRC of the top ran the deck on a sample of windows, 140 of
  the die's 696, and two more draws of 140 (seeds 2 and 3) found no
  violation either. The draws may overlap, so at most 420 windows were
  checked.
* The SRAM views are typical only. The partitions' constraints derate them
  by 10%, but the flat timing reads the top's constraints alone and gives
  the SRAMs the 5% OCV of every other cell.
* Flat timing across the levels is the project's own script, not a
  sign-off check. Sign-off times the top with the partitions by their
  Liberty views, and those figures rest on an abstract.
* One set of RC rules serves the slow and the fast corner, and the kit has
  no antenna rules.
* Sign-off's power takes its activity from a run without cell delays, so
  glitch power is left out, and the SRAMs' power is the specification's
  3.5 mW a macro.
* No scan pattern was generated and no capture was simulated.

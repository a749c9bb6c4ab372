Uelzen-BIN interface
====================

Uelzen-BIN counts, for every 32 x 32 pixel tile of a 64 x 32 tile screen, the
primitives whose bounding box covers it (pass one), turns the counts into
contiguous list bases and writes a tile table (the scan), and then writes each
primitive ID into its tiles' lists (pass two). Records arrive on the primitive
link, lists and the table leave through the AXI4 write master, and software
runs the passes over APB.

This document gives what is seen at the ports and registers of every level.
All three levels share one core clock ``clk``. Only the top has ``pclk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Level
     - Description
   * - ``clk``
     - all
     - Core clock, 0.938 ns in functional mode, 10 ns in shift mode.
   * - ``pclk``
     - top
     - APB clock, 5 ns in functional mode, 10 ns in shift mode,
       asynchronous to ``clk``.
   * - ``rst_n``
     - all
     - Core reset, active low. Asynchronous at the top pin. At a partition
       it is synchronous to ``clk`` (driven by the top's reset pipeline).
   * - ``presetn``
     - top
     - APB reset, active low, asynchronous at the pin.

Each reset must be held low for at least two cycles of its own clock, and
both must be applied at power-up. Both clocks must run while either reset is
applied and for 10 ``pclk`` cycles after it is released, because each
domain's reset is stretched until the other domain has sampled it (see
`Resets of one domain`_). At other times either clock may be stopped. While
one is stopped, a ``CMD`` write waits and the status copies are not renewed.

Every flop has a synchronous reset or none. In ``test_mode`` the pins drive
the reset of each domain's logic directly, without synchronizers. The
crossings between the domains keep the reset handshake of functional mode, so
what the other domain sees of a reset is the same in both modes (see `Resets
of one domain`_).

``prim_ready``, ``axi_awvalid`` and ``axi_wvalid`` are low on every ``clk``
edge at which ``rst_n`` is low, and after it rises they stay low until the reset has reached the logic
behind them: the AXI valids until the core's internal reset has ended, and
``prim_ready`` until a start has been accepted and its clear has ended. A
pulse of any legal width therefore leaves no transfer of the abandoned pass at
either port. An APB transfer whose setup phase is sampled from the third
``pclk`` edge after ``presetn`` falls waits (``apb_pready`` low) until the APB
domain is out of its internal reset. From the fourth ``pclk`` edge after
``presetn`` falls, ``apb_pready`` and ``irq`` are low, and they stay low
until that reset has ended. In ``test_mode`` the APB logic takes its reset from
the pin, so ``apb_pready`` and ``irq`` are low from the first ``pclk`` edge
after ``presetn`` falls, and accesses other than ``CMD`` writes complete
without wait states from the first edge after it rises. A change of
``test_mode`` while both reset pins are high and no reset handshake is under
way (10 ``pclk`` cycles after the last reset) resets nothing.

Top level ports (``uelzen_bin``)
--------------------------------

Primitive link (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``prim_valid``
     - in
     - 1
     - A record is offered.
   * - ``prim_data``
     - in
     - 64
     - The record (see `Record format`_).
   * - ``prim_ready``
     - out
     - 1
     - The block takes the record on a rising edge of ``clk`` with
       ``prim_valid`` and ``prim_ready`` both high.

``prim_ready`` is low during core reset, before a pass has been started,
during the clear sweep of pass one, and from the edge that accepts a record
with ``last`` set until the next pass is started. A pass counts as started
when the core takes the command, which can be before the ``CMD`` write ends,
so records of pass two may be taken before ``apb_pready`` rises.
``prim_valid`` and ``prim_data`` must stay stable while ``prim_valid`` is
high and ``prim_ready`` is low.

AXI4 write master (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The master writes lists and the tile table. It never reads. ``rst_n`` is the
reset of this interface and of the fabric's port on it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - Write address handshake.
   * - ``axi_awaddr``
     - out
     - 40
     - Burst start address, 32-byte aligned.
   * - ``axi_awlen``
     - out
     - 8
     - 0 or 1 (one or two beats).
   * - ``axi_awsize``
     - out
     - 3
     - Constant 5 (32 bytes a beat).
   * - ``axi_awburst``
     - out
     - 2
     - Constant 1 (INCR).
   * - ``axi_awid``
     - out
     - 4
     - Constant 0, so bursts complete in order.
   * - ``axi_awlock``
     - out
     - 1
     - Constant 0.
   * - ``axi_awcache``
     - out
     - 4
     - Constant 4'b0011 (normal, non-cacheable, bufferable).
   * - ``axi_awprot``
     - out
     - 3
     - Constant 0.
   * - ``axi_awqos``
     - out
     - 4
     - Constant 0.
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - Write data handshake.
   * - ``axi_wdata``
     - out
     - 256
     - Beat data. Bytes whose strobe is low carry no defined value.
   * - ``axi_wstrb``
     - out
     - 32
     - Byte strobes.
   * - ``axi_wlast``
     - out
     - 1
     - Last beat of a burst.
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - Write response handshake. ``axi_bready`` is high whenever the core
       is out of reset.
   * - ``axi_bid``
     - in
     - 4
     - Not used.
   * - ``axi_bresp``
     - in
     - 2
     - Any value other than OKAY (0) sets ``STATUS.axi_error``.

Write data may be offered before, with or after its address. No beat of a
burst is offered before every beat of the earlier burst.

APB (south edge)
~~~~~~~~~~~~~~~~

AMBA APB with ``pready`` and ``pslverr``, in the ``pclk`` domain.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - Transfer control.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid with ``apb_pready``.
   * - ``apb_pready``
     - out
     - 1
     - Ends the access phase. Low throughout APB reset.
   * - ``apb_pslverr``
     - out
     - 1
     - Error response, valid with ``apb_pready``.
   * - ``irq``
     - out
     - 1
     - Level interrupt in the ``pclk`` domain (see `Interrupt`_).

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers: each domain's logic takes its
       reset from its pin (see `Resets of one domain`_).
   * - ``scan_in``
     - in
     - 25
     - Chain inputs.
   * - ``scan_out``
     - out
     - 25
     - Chain outputs. Driven low in the RTL. The chains are stitched in
       layout.

.. list-table:: Chain assignment
   :header-rows: 1

   * - Bits
     - Chains
   * - [3:0]
     - ``front_end``
   * - [7:4], [11:8], [15:12], [19:16]
     - slices 0, 1, 2, 3
   * - [23:20]
     - top core domain
   * - [24]
     - top APB domain

Record format
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [31:0]
     - ``id``
     - Primitive ID, written to the lists in pass two.
   * - [37:32]
     - ``x_min``
     - First tile column, 0 to 63.
   * - [43:38]
     - ``x_max``
     - Last tile column.
   * - [48:44]
     - ``y_min``
     - First tile row, 0 to 31.
   * - [53:49]
     - ``y_max``
     - Last tile row.
   * - [54]
     - ``last``
     - Final record of the pass.
   * - [63:55]
     - reserved
     - Must be zero. Ignored.

A box with ``x_min > x_max`` or ``y_min > y_max`` is empty. It updates no tile,
but it is counted in ``RECORDS`` and its ``last`` bit ends the pass.

Tile mapping and list layout
----------------------------

Tile (x, y) belongs to slice s = {y[0], x[0]}. Its local coordinates are
lx = x[5:1] and ly = y[4:1], and its local index is t = {ly, lx} (9 bits).
Within the slice it lives in count bank lx[1:0] at word {ly, lx[4:2]}, and in
write-combining half h = lx[0], which is also the lane that carries it.

The lists are ordered by region. Region r = 2s + h holds the tiles of slice s
with lx[0] = h, in increasing order of t. A tile's list base is the sum of
the counts of every tile ahead of it in this order (an entry index, starting
at 0). Entry n of the lists is at byte address ``list_addr`` + 4n. The IDs of
one tile are written in the order in which the records that cover it were
accepted in pass two.

The tile table has one 8-byte entry a tile at ``table_addr`` + 8(4t + s).

.. list-table:: Tile table entry
   :header-rows: 1

   * - Bits
     - Byte offset
     - Field
   * - [31:0]
     - 0
     - count: primitives that covered the tile in pass one
   * - [63:32]
     - 4
     - base: the tile's list base (entry index)

The entries of one scan step t (slices 0 to 3) form one 32-byte beat, slice s
in bits [64s+63:64s]. Each step is written as a one-beat burst at
``table_addr`` + 32t, with every strobe set. (In Verilog the entry is
{base, count}.)

Expansion
---------

The front end walks a box in windows of 4 columns by 2 rows, one window a
cycle, starting at (``x_min``, ``y_min``). Windows go left to right, then the
next pair of rows. A window at (x0, y0) covers x0 to x0 + 3 and y0 to y0 + 1,
clipped to the box. It gives each slice at most two updates, at local
columns lx and lx + 1 of one row, on lane 0 (lx[0] = 0) and lane 1
(lx[0] = 1). A window is issued only when every lane that it uses holds a
credit.

Operation
---------

Software runs the block through the ``CMD`` register.

1. ``CMD`` = 1 (start pass one) is accepted in the states IDLE, DONE1 and
   DONE2. It copies ``LIST_ADDR`` and ``TABLE_ADDR`` into the core. The
   slices clear every count, cursor, half total and overflow flag and empty
   their write-combining buffers (128 cycles). ``prim_ready`` rises at most
   150 ``clk`` cycles after the ``pclk`` edge that samples the setup phase of
   the accepted write (for a write held after an APB reset, after the hold
   has ended, at most ten ``pclk`` cycles after ``presetn`` rises). Records
   are then accepted and counted, until a record with ``last`` is accepted.
2. When pass one has drained, the scan runs. It reads the eight half totals,
   forms the region offsets, then in 512 steps reads the counts of tile t in
   all four slices, writes their bases as cursors and writes the table beat of
   step t. When every table burst has its response, the state is DONE1, at
   most eight ``clk`` cycles after the handshake of the pass's last response
   and after the flags that its responses set.
3. ``CMD`` = 2 (start pass two) is accepted in DONE1 only. It copies the
   settings again. Records are accepted, and each update writes its ID at its
   tile's cursor, increments the cursor and decrements the count. When a
   record with ``last`` has been accepted and the pass has drained, every
   buffered line is flushed. When every burst has its response, the state is
   DONE2, after the flags that its responses set. A ``STATUS`` read that
   shows DONE1 or DONE2 therefore also shows the pass's ``axi_error``.

A pass has drained when the record with ``last`` has been expanded, every
lane holds all 16 credits, and every slice has reported idle for at least
four consecutive cycles after that. A slice is idle when its lane FIFOs, its
bank pipelines and its write-combining write stage are empty and it has no
clear, flush or eviction in progress. The scan and the flush start only after
drain, so no update reaches a bank or a buffer after them.

In pass two an update that finds its tile's count already zero is dropped. It
writes nothing, and it sets ``STATUS.overflow`` and counts in ``DROPPED``.
Entries of a tile that pass two covers fewer times than pass one are never
written (their strobes are never set).

Latency
~~~~~~~

In pass two without contention, an ID is written into its write-combining
SRAM on the ninth ``clk`` edge after the edge that accepts its record (at most
12, measured 9 by the testbench's ``latency`` run). The bound holds while each write-combining half sees at most one miss in
8 cycles.

.. list-table:: Latency by level
   :header-rows: 1

   * - Edges after acceptance
     - Level
     - Stage
   * - 1 to 3
     - ``front_end``
     - input register, expander, lane output register (drives ``updS_``)
   * - 4
     - top
     - lane station
   * - 5 to 9
     - ``bin_slice``
     - lane input register, bank read address, bank data and cursor, tag
       compare, write-combining SRAM write

Write-combining and eviction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice buffers lines of 64 bytes (16 entries), half of ``WCB_LINES`` in
each half. A line is evicted when all 16 of its entries are written, at the
flush, and ahead of need: when a half is down to one free line, its oldest
line is evicted even if partly filled. A line goes out as one burst: two
beats, or one beat at the line's lower or upper 32 bytes when the other half
of the line holds no entry. Strobes are set for exactly the entries written.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Back-to-back updates to one tile
     - Both take effect, one a cycle. Pass one counts both. Pass two writes
       them at consecutive entries in arrival order. The second update takes
       the first one's result by forwarding, never from the SRAM.
   * - Two lanes on one 64-byte line
     - Lanes never share a half. Two halves (of one slice or of neighbouring
       slices) share a line only at a region end. Each half then sends its own
       burst to that line with disjoint strobes. Their order is free.
   * - Both halves of one slice with a line to evict
     - The slice's eviction port sends one line at a time, with its beats
       back to back. Which half goes first is free. The slice alternates
       between its halves, but neither memory nor the lists depend on that
       order.
   * - Eviction against a new write to its line
     - Once a line's read-out has begun, no entry is written into it. An ID
       for that line allocates a new line and leaves in a later burst with
       disjoint strobes.
   * - The scan or flush against pass traffic
     - Both start only after drain (see `Operation`_). ``prim_ready`` is low
       from the record with ``last`` until the next start is accepted.
   * - Two eviction sources on the write master
     - The merged stream of slices 0 and 2 gets two grants in four, slices 1
       and 3 one each. A grant is one burst. While all three sources wait,
       bursts go in the repeating order merged stream, slice 1, merged
       stream, slice 3. A burst's beats are never interleaved with another's.
       The order of bursts from different slices is free.
   * - APB write to ``CMD``
     - ``apb_pready`` stays low until the core has answered. It has at most
       four wait states while neither reset is applied. A rejected
       command, or one issued while the core is in reset, ends with
       ``apb_pslverr`` and changes nothing.
   * - APB read of core status
     - Returns a copy of the core state taken at most 16 ``pclk`` cycles
       before the edge that ends the read's setup phase. After either reset
       it returns the reset values until the first status transfer after the
       reset arrives (see `Registers`_).

Registers
---------

32-bit registers in the ``pclk`` domain, at word addresses. An access to an
address not listed ends with ``apb_pslverr``, reads 0 and has no effect.
Reserved bits read 0. A write to a read-only register is ignored and ends
without error. APB transfers have no wait states except on ``CMD`` writes
and on an access held after an APB reset (see `Resets of one domain`_).
Reserved bits must be written as 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5542494E
     - Block identifier.
   * - 0x004
     - ``CMD``
     - WO
     - 0
     - [1:0] command: 1 starts pass one, 2 starts pass two. Values 0 and 3
       end with ``apb_pslverr``. Bits [31:2] are ignored. Reads 0.
   * - 0x008
     - ``IRQ_EN``
     - RW
     - 0
     - [0] enables ``irq`` on DONE1 and DONE2, [1] on ``STATUS.overflow``,
       [2] on ``STATUS.axi_error``. Bits [31:3] read 0. Release 1.1 has
       bit [0] alone, and its bits [2:1] read 0.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [2:0] state, [4] overflow, [5] axi_error, [8] core_reset.
   * - 0x010
     - ``LIST_ADDR_LO``
     - RW
     - 0
     - [31:6] list address bits [31:6]. Bits [5:0] read 0.
   * - 0x014
     - ``LIST_ADDR_HI``
     - RW
     - 0
     - [7:0] list address bits [39:32].
   * - 0x018
     - ``TABLE_ADDR_LO``
     - RW
     - 0
     - [31:6] table address bits [31:6]. Bits [5:0] read 0.
   * - 0x01C
     - ``TABLE_ADDR_HI``
     - RW
     - 0
     - [7:0] table address bits [39:32].
   * - 0x020
     - ``RECORDS``
     - RO
     - 0
     - Records accepted since the last accepted start.
   * - 0x024
     - ``BURSTS``
     - RO
     - 0
     - Write responses received since the last accepted start.
   * - 0x028
     - ``DROPPED``
     - RO
     - 0
     - Updates dropped for overflow since the last accepted start.

``RECORDS`` and ``BURSTS`` count a record or a response within four ``clk``
cycles of its handshake. ``DROPPED`` counts an update within eight ``clk``
cycles of the edge on which the core would set ``overflow`` for it (see
`Interrupt`_).

.. list-table:: ``STATUS.state``
   :header-rows: 1

   * - Value
     - State
   * - 0
     - IDLE (after core reset)
   * - 1
     - PASS1: clear sweep, counting, drain
   * - 2
     - SCAN: scan and table writes
   * - 3
     - DONE1
   * - 4
     - PASS2: writing, drain
   * - 5
     - FLUSH: flush and outstanding responses
   * - 6
     - DONE2

``overflow`` and ``axi_error`` are cleared by an accepted start and by a
core reset, and are sticky otherwise. From the end of an accepted ``CMD``
write, ``STATUS`` shows the new pass, both flags read 0 and the counters
read 0. A status transfer that arrives on the edge that ends the write is
dropped, and so is the next one, because its snapshot may predate the
start. ``core_reset`` is 1 while the APB domain sees the core in reset,
that is, from the seventh ``pclk`` edge after ``rst_n`` falls at the latest
until at most ten ``pclk`` cycles after it rises. While it is 1 the APB
domain's copies of the core status are held at their reset values, so every read that shows
``core_reset`` 1 shows them too. The next transfer after it carries a
snapshot taken after the core's reset. After an APB reset the copies hold their reset values
until the first transfer arrives, which carries a snapshot taken after the
reset.

Interrupt
~~~~~~~~~

In release 1.2, ``irq`` is registered on ``pclk`` from three causes:

.. list-table::
   :header-rows: 1

   * - Cause
     - Enable
     - Condition
   * - Pass done
     - ``IRQ_EN[0]``
     - ``STATUS.state`` is DONE1 or DONE2
   * - Overflow
     - ``IRQ_EN[1]``
     - ``STATUS.overflow`` is 1
   * - AXI error
     - ``IRQ_EN[2]``
     - ``STATUS.axi_error`` is 1

``irq`` is a register in both releases. On each ``pclk`` edge it takes the
OR of the enabled causes. Each cause is read from the same copy of the core
status that ``STATUS`` returns, so a read of ``STATUS`` after ``irq`` rises
shows the cause. ``irq`` falls on the ``pclk`` edge that ends the write that
accepts the next start (which clears both flags and leaves DONE), or the
write that clears the enable of every cause that holds, and when either
reset is applied: from the fourth ``pclk`` edge after ``presetn`` falls, and
from the seventh after ``rst_n`` falls at the latest. Setting an enable while its cause
holds raises ``irq`` on the edge that ends the write. In shift mode ``irq`` and
``IRQ_EN`` carry scan data, so both resets must be applied after scan and
before functional use.

``irq`` rises at most 16 ``pclk`` cycles after the ``clk`` edge at which the
core sets a flag or enters DONE1 or DONE2. The bound covers a status transfer that has just missed the
flag, the first transfer after an accepted start (discarded, because its
snapshot may predate the start), the transfer that carries the flag and the
register, with one more cycle for each synchronizer. The core sets
``axi_error`` on the ``clk`` edge after the B handshake that carries an error
response. It sets ``overflow`` on the tenth ``clk`` edge after the edge that
accepts the record whose update is dropped, when the update is in the
record's first window and meets no contention (the record FIFO empty, and
the lanes and banks idle): the slice's status register, the top's status
register and the flag follow the bank data of edge 7 (see `Latency`_). An
update in the record's window k comes k edges later.

Release 1.1 has the pass done cause alone: ``irq`` is registered from
``IRQ_EN[0]`` and (state is DONE1 or DONE2), and it falls when the next
start is accepted, when ``IRQ_EN[0]`` is cleared, or when either reset is
applied. A driver written for release 1.1 that sets reserved bits of
``IRQ_EN`` enables the new causes in release 1.2.

Resets of one domain
--------------------

Each reset is synchronized into its own domain and also into the other
domain. A domain's internal reset is stretched until the other domain has
sampled it and answered, so a pulse of any legal width is seen on both sides.
While either domain is in reset, both ends of every crossing are held idle. A
receiver loads its edge detector from the synchronized toggle when it leaves
reset, so a reset of one domain alone neither replays nor invents a command.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Core reset alone
     - The running pass is abandoned, state returns to IDLE, and the core
       copies of the settings are cleared. The AXI master drops its valids
       (the fabric's port is reset with it). ``prim_ready`` is low. APB
       registers keep their values. The core's ``overflow`` and
       ``axi_error`` clear, and the APB domain's status copies are held at
       their reset values while ``core_reset`` reads 1, so no cause of
       ``irq`` holds. ``RECORDS``, ``BURSTS`` and ``DROPPED`` read 0 until
       the next accepted start. A ``CMD`` write that is waiting, or whose
       setup phase comes while ``core_reset`` reads 1, ends with
       ``apb_pslverr``. A write whose
       command the core accepted just before the reset reached it may end
       with OKAY or ``apb_pslverr``, and the reset abandons that pass either
       way. Reads work.
   * - APB reset alone
     - APB registers return to their reset values, ``irq`` is low and
       ``apb_pready`` stays low. The core carries on with the settings
       it copied at the start, so a running pass completes at the right
       addresses. No command is replayed or invented when APB reset ends.
       A ``CMD`` write that the reset cuts after its setup phase starts its
       pass once or not at all. The APB master must drop its transfer when
       ``presetn`` falls, as a master reset with the domain does. A transfer
       held across the reset has no specified outcome.
   * - First access after core reset
     - ``prim_ready`` stays low until a start is accepted and its clear has
       ended. The AXI master offers nothing until then.
   * - First access after APB reset
     - An access that starts in the first ``pclk`` cycle after ``presetn``
       rises is held (``apb_pready`` low) until the domain is out of its
       internal reset, at most ten ``pclk`` cycles after ``presetn`` rises,
       then completes normally.

In ``test_mode`` the table holds with these differences, because each
domain's logic leaves reset with its pin while the crossings keep the reset
handshake:

* Both ends of every crossing stay idle from the pin's fall until the
  handshake has ended, at most ten ``pclk`` cycles after the pin rises. A
  ``CMD`` write waits (``apb_pready`` low) until then and then completes as
  at other times. Other APB accesses complete at once.
* ``STATUS.core_reset`` follows ``rst_n`` through a synchronizer of its own,
  from the second or third ``pclk`` edge after each edge of the pin, and reads
  0 in the first two ``pclk`` cycles after an APB reset. A core reset of at
  least two ``pclk`` cycles shows in it, and a shorter one may not. A ``CMD`` write that is
  waiting when ``rst_n`` falls ends with ``apb_pslverr`` by the fifth ``pclk``
  edge after the fall.
* After a reset of either domain alone, or of both, ``STATUS`` shows the
  core's state again once the handshake has ended.

The two grades behave alike at every port. The 1.2 GHz
grade runs ``clk`` at 0.833 ns, and every figure in cycles above
(latency, rate, reset widths and delays) is the same in ``clk`` cycles.

Partition ports
---------------

Every partition port is registered within the partition. Quasi-static
``ctl_`` settings change only while the partition is idle.

``front_end``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Core clock and synchronous reset.
   * - ``prim_valid``, ``prim_data``, ``prim_ready``
     - in, in, out
     - 1, 64, 1
     - As at the top.
   * - ``updS_valid`` (S = 0 to 3)
     - out
     - 2
     - Update valid, bit l for lane l of slice S.
   * - ``updS_tile``
     - out
     - 18
     - Local tile index t, lane l in bits [9l+8:9l].
   * - ``updS_id``
     - out
     - 64
     - Primitive ID, lane l in bits [32l+31:32l].
   * - ``updS_write``
     - out
     - 2
     - 1 in pass two (write the ID), 0 in pass one (count).
   * - ``updS_credit``
     - in
     - 2
     - One-cycle pulse a freed lane FIFO entry, bit l for lane l.
   * - ``ctl_start``
     - in
     - 1
     - One-cycle pulse: a pass begins. Every lane's credits are 16 then.
   * - ``ctl_pass2``
     - in
     - 1
     - 1 for pass two. Stable from ``ctl_start`` to the end of the pass.
   * - ``sts_accept``
     - out
     - 1
     - One-cycle pulse for each record accepted.
   * - ``sts_drained``
     - out
     - 1
     - The record with ``last`` has been accepted and expanded, the FIFO
       and the expander are empty, and every lane holds 16 credits. Cleared
       by ``ctl_start`` and by reset.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan. ``scan_out`` driven low in the RTL.

``prim_ready`` at the front end is high only between ``ctl_start`` and the
record with ``last``, while the input register can take a record.

``bin_slice``
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - Core clock and synchronous reset.
   * - ``upd_valid``, ``upd_tile``, ``upd_id``, ``upd_write``
     - in
     - 2, 18, 64, 2
     - Update lanes, as at the front end.
   * - ``upd_credit``
     - out
     - 2
     - One-cycle pulse when an entry of the lane's FIFO is freed (also when
       an update passes the empty FIFO).
   * - ``list_rd_valid``
     - in
     - 1
     - Read request.
   * - ``list_rd_total``
     - in
     - 1
     - 1 reads the total of half ``list_rd_tile[0]``, 0 reads the count of
       tile ``list_rd_tile``.
   * - ``list_rd_tile``
     - in
     - 9
     - Local tile index.
   * - ``list_count``
     - out
     - 32
     - The value read, on the third rising edge after the edge that samples
       the request, for one cycle. A read every cycle is allowed.
   * - ``list_wr_valid``, ``list_wr_tile``, ``list_wr_base``
     - in
     - 1, 9, 32
     - Sets the tile's cursor to ``list_wr_base`` and leaves its count. A
       write every cycle is allowed.
   * - ``evict_valid``, ``evict_ready``
     - out, in
     - 1, 1
     - Eviction beat handshake. The beats of one line are consecutive.
   * - ``evict_addr``
     - out
     - 35
     - Byte address bits [39:5] of the beat.
   * - ``evict_data``, ``evict_strb``
     - out
     - 256, 32
     - Beat data and byte strobes.
   * - ``evict_last``
     - out
     - 1
     - Last beat of the line.
   * - ``ctl_clear``
     - in
     - 1
     - One-cycle pulse: zero every word and total, clear the overflow flag
       and empty the buffer (128 cycles, ``sts_idle`` low meanwhile).
   * - ``ctl_flush``
     - in
     - 1
     - One-cycle pulse: evict every line that holds an entry.
       ``sts_idle`` is low until the last beat has been taken.
   * - ``ctl_list_addr``
     - in
     - 34
     - List address bits [39:6], quasi-static during a pass.
   * - ``sts_idle``
     - out
     - 1
     - The slice is idle (see `Operation`_).
   * - ``sts_overflow``
     - out
     - 1
     - An update was dropped since the last clear.
   * - ``sts_drop``
     - out
     - 2
     - One-cycle pulse per dropped update, bit l for lane l.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan. ``scan_out`` driven low in the RTL.

The list port is used only while the slice is idle and no pass is running.
A count reaches at most 2^32 - 1, and it is not checked for wrap.
``list_count`` holds its last value between reads. A read and a write of the
same tile sampled on the same edge return an undefined count, because the
bank SRAM returns X for a read that meets a write to its word. The top never
issues them together.

``evict_ready`` is the one partition input that is not sampled into a
register first, because a beat moves on the edge where valid and ready are
both high. Inside the slice it reaches only the handshake flops and the
output register's clock-gate enable. ``ctl_clear`` and ``ctl_flush`` are
defined only while the slice is idle.

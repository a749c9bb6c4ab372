Slice clock tree and SRAM clocks
================================

The first routed run of the slice (32 write-combining lines, six 128x64
SRAMs) took the SRAM clock pins off the clock net while the tree was built and
then joined each SRAM to the nearest leaf net of the register tree. The
leaf buffers were sized for about 24 flops and now also drove two clock pins
of 25 fF each, some 40 um away, so the SRAMs were clocked well after the flops
that launch their inputs::

    87.92          network latency g_lane[1].u_wcb.low_address[3]$_DFFE_PP_/CLK
           311.89  network latency g_lane[0].u_bank_pipe.u_bank0.u_macro/rclk
    0 | ... | -94.559 | -19618.753 | g_lane\[0\].u_bank_pipe.u_bank0.u_macro/waddr_in[0]
    [INFO RSZ-0032] Inserted 3619 hold buffers.

The 50 ps hold time of the SRAM inputs came on top of that lateness, so hold
repair put buffers on almost every SRAM input and utilization reached 54.8%
after the tree, above the 52% target before routing had begun.

Each SRAM now gets a clock buffer of its own (BUFx12f), driven from the net
two tree levels above its nearest leaf, so that it is clocked somewhat before
the flops rather than after them. Hold at the SRAM inputs then needed about
30 buffers in all, and the SRAMs are the earliest clock pins of the slice
(123 ps against 181 ps for the latest flop at SS, derates included).

.. list-table::
   :header-rows: 1

   * - Figure, after the tree
     - SRAMs on leaf nets
     - SRAMs on own buffers
   * - Worst hold before repair
     - -94.6 ps (SRAM waddr_in)
     - -49.8 ps (lane input flop)
   * - Hold buffers
     - 3,654
     - 2,609
   * - Of these at SRAM inputs
     - most
     - about 30
   * - Utilization
     - 54.8%
     - 53.9%

Most of the remaining hold buffers were on the scan chains, which the record
``slice_scan_order`` covers. Skew figures printed by the tree stage at that
time mixed the fast corner's earliest and the slow corner's latest arrival,
so they are left out here.

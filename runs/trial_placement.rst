Trial placement
===============

Each level was placed on its designed floorplan with scan flops swapped in
after the floorplan, clock gates in place, 5% OCV and 28 ps uncertainty, at
the slow corner. The slice had 16 write-combining lines at this run.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells with taps
     - Utilization
     - SLVT
     - WNS after global placement
     - WNS after detailed placement
   * - ``bin_slice``
     - 15,197
     - 46.8%
     - 7.2%
     - +23.9 ps
     - +45.5 ps
   * - ``front_end``
     - 3,045
     - 44.2%
     - 0.5%
     - +51.6 ps
     - +55.8 ps
   * - ``uelzen_bin``
     - 24,260
     - 16.5% (no target)
     - 3.0%
     - +23.8 ps
     - +37.3 ps

Utilization is below the final targets on purpose: the outlines are sized so
that repair, the clock tree and about five hold buffers on every SRAM input
bring the final layout to 52% and 54%.

The top first missed by 96 ps after global placement. Its worst paths ran
through the scan engine's adders, and a setup repair at the end of global
placement brought it to +24 ps. The slice's worst path is the bank's
read-modify-write loop (SRAM read data, forward mux, increment, write-back):

::

  g_lane[1].u_bank_pipe.u_bank1.u_macro/rdata_out[0] ->
  g_lane[1].u_bank_pipe.u_bank1.u_macro/wdata_in[31]       45.50

The placement-stage IR estimates of the first grids were over their shares
(1.55% in the slice against 0.7%, 2.67% at the top against 1.8%). Denser M5
straps over the SRAMs, M5 at a 2.7 um pitch in the partitions and M8 at
10 um at the top brought them to 0.32%, 0.30% (front end) and 0.96%. These
are estimates of the flow's own analysis at 0.7 V with default activity, not
sign-off figures.

The top showed one combinational path between partitions, from the eviction
valid of slice 1 to the ready of slice 3 through the write master (+57 ps).
The write master now decides its grants a cycle ahead, so that no slice's
valid reaches another slice's ready. The next placement of the top is the
first on that RTL.

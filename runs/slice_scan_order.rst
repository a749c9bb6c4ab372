Slice scan chain order
======================

Stitched in plain snake order by location, each of the four chains ran
through flops of many clock-gated branches in turn: the lane FIFO entries and
write-combining lines each have a gate of their own, and placement mixes
their flops. A link from one gated branch to another sees the difference of
the two branches at the fast corner, and with the 8 ps hold uncertainty and
the 5 ps margin nearly every such link missed hold by a few picoseconds::

    13.51   90.83 ^ g_lane[0].u_fifo.g_entry[14].u_gate.u_icg/GCLK (ICGx6p67DC_ASAP7_75t_L)
    ...
    14.88  112.48 ^ g_lane[0].u_fifo.g_entry[6].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
    28.95  135.19 v g_lane[0].u_fifo.g_entry[14].value[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    18.74  153.93 v hold5132/Y (BUFx4_ASAP7_75t_R)

Of 2,609 hold buffers after the tree, 1,942 drove a scan input (SI) and 174 a
data input.

The chains are now stitched with the flops of each clock gate in a row, in the
order in which the snake first meets the gate, so that links cross from one
branch to another only once per gate. Chain lengths stay 1,509 to 1,510 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Snake order
     - Grouped by clock gate
   * - Hold buffers after the tree
     - 2,609
     - 676
   * - Utilization after the tree
     - 53.9%
     - 51.5%
   * - Utilization, final layout
     - 54.1%
     - 52.1%
   * - Worst setup after the tree, SS
     - +11.5 ps
     - +16.8 ps

The chain order and the inversion of each flop are written to
``build/bin_slice/scan_chains.tsv`` at stitching and again from the final
layout. The shift simulation reads the final copy.

First synthesis
===============

Every level was synthesized at full size at the slow corner with the 0.938 ns
clock, registers kept, clock gates kept and flops without a scan twin barred.
The top was synthesized with both partitions as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - SLVT
     - Plan estimate
   * - ``bin_slice`` (16 lines)
     - 13,034 and 6 SRAMs
     - 5,052
     - 5.7%
     - 22,000
   * - ``front_end``
     - 2,255 and 2 SRAMs
     - 829
     - 1.4%
     - 18,000
   * - ``uelzen_bin`` (own logic)
     - 15,100
     - 4,862
     - 1.4%
     - 12,000

The front end is eight times smaller than its estimate. Its function is the
plan's in full (input register with skid, the 256-record FIFO in two SRAMs
with bypass, the window expander, eight lane registers with credit
counters), and it holds no more logic than that, so the estimate was wrong,
not the design. Nothing was added. The slice is 40% under its estimate at the
planned 16 lines, which the write-combining line count was then set against
(record ``wcb_lines``). The top's own logic was later cut to 12,412 cells by
splitting its counters and moving the scan's add one cycle later, which also
removed its longest paths.

The synthesis slack figures are the synthesis tool's layout-aware estimates,
so they are not listed as results. Placed timing is in ``trial_placement``.

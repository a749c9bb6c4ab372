Write-combining lines
=====================

The specification accepts 8 to 32 write-combining lines a slice and asks for
the count that brings the slice nearest its planned 22,000 cells. The slice
was synthesized at 8, 16 and 32 lines from the same RTL and script.

.. list-table::
   :header-rows: 1

   * - Lines
     - Cells
     - Registers
     - SLVT
     - SRAMs a half
   * - 8
     - 11,210
     - 4,699
     - 1.0%
     - fakeregfile_64x64
   * - 16
     - 12,723
     - 5,111
     - 1.2%
     - fakeregfile_64x64
   * - 32
     - 15,852
     - 6,037
     - 1.4%
     - fakeregfile_128x64

32 lines come nearest, so ``WCB_LINES`` is 32. Each half is then one
128x64 SRAM, the slice holds six 128x64 SRAMs, and the block still holds 26.
The worst estimated path at 32 lines is the bank's read-modify-write loop, as
at 16, so the larger tag compare did not become critical. The slice stays
about 28% under its estimate, which the plan now states as its corrected
estimate.

The bench's latency check was kept valid for 128x64 halves by having both
SRAM models report their writes with their instance path.

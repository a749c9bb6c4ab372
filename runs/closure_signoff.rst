Closure: partitions' power and IR, the top's drop with their current
=====================================================================

The limits were copied again. The partitions' macro power now lists only
the 128x64 macro, which is the only one that either partition holds, and
every level has a goal on its die area. The configurations dropped the
64x64 macro, and the pending list was emptied.

Partitions
----------

The whole sign-off of each partition ran on the layouts of the final round
(unchanged since) with the new limits. Power and ir ran and passed at both.
The only miss was ``record``, because ``power_mw`` had never been measured
before. It was recorded with ``--only power --record``, and the next whole
runs passed.

.. list-table:: Partitions' power and static IR drop from sign-off (TT, workload run)
   :header-rows: 1

   * - Level
     - Power
     - VDD drop
     - VSS drop
     - Limit
     - Verdict
   * - ``bin_slice``
     - 61.09 mW
     - 0.349%
     - 0.356%
     - 0.7%
     - SIGNOFF PASS
   * - ``front_end``
     - 19.98 mW
     - 0.354%
     - 0.419%
     - 0.7%
     - SIGNOFF PASS

The front end's drain bench now counts in sign-off as an extra bench of the
front end. In the two-state simulator it first failed at the sixteenth
edge::

    %Error: fe_drain_tb.sv:105: ... edge 16, pass 1: lane 0 gave tile 0 id 00000000 where tile 290 id 00001001 was due

The bench drove the record on the clock edge, and the input register behind
its clock gate took the new value on the edge that launched it. The bench
now drives its inputs 0.1 ns after the edge and passes in both simulators.
Its three mutant runs still fail it. With the bench counted, sign-off's
mutation figure of the front end is 96.7% of all mutants (survivor 0 only)
and 90% of control mutants. At a release only the top's bench counts, which
gives 86.7% and 90%.

The top's drop with the partitions' current
-------------------------------------------

The top's configuration now gives each partition's power from its own run
(``macro_mw`` of 61.09 mW for the slice and 19.98 mW for the front end), so
that the top's static drop carries 264.3 mW of blocks. The first run of the
top's power and ir with these figures failed on the layout of the final
round::

    fail drop/VDD: 3.7459 % (at most 1.8), 26.2 mV at g_slice[3].u_slice (228.96, 51.534)
    fail drop/VSS: 4.2771 % (at most 1.8), 29.9 mV at g_slice[2].u_slice (83.808, 60.75)

The current map showed the cause. Sign-off's drop analysis draws a
hardened block's current at the center of each of its supply pin shapes.
A slice's abstract gave its 18 VDD straps as whole M6 shapes, 92.9 um long,
so all of a slice's 87 mA entered the top's grid at the middle of the
slice, through the one M7 strap near it (up to 6.8 mA through a single
M6-M7 connection), and then along M8. The slice's own grid spreads that
current over its whole width.

.. list-table:: Attempts, on the final round's routed top (power and ir only)
   :header-rows: 1

   * - Attempt
     - VDD
     - VSS
     - Worst place
   * - whole M6 straps in the abstracts, VDD bumps counted from the east
     - 3.746%
     - 4.277%
     - slice centers
   * - straps as 5.4 um pieces
     - 2.208%
     - 1.823%
     - front end
   * - 2.7 um pieces and VDD bumps counted from the west
     - 0.777%
     - 1.356%
     - clock buffer at the east edge (VDD), front end (VSS)

With pieces alone, the front end's 28.5 mA came from the nearest VDD bump
column 20 um east of it, since VDD's columns were counted from the east and
the short side of its grid fell on the west edge. Counting them from the
west puts a column over the front end and leaves the columns at 214 and
254 um over slices 1 and 3. The last two attempts moved the bump pins in a
copy of the routed DEF and gave sign-off copies of the abstracts. The flow
now writes the pieces in ``flow/abstract.tcl`` and counts both rails'
columns from the west in the top's settings, and the top was rebuilt.

The summed IR check now takes sign-off's figures of both levels. It also
requires the top's drop to carry every partition copy's power, and prints
the own estimate beside the sum for comparison only.

On the rebuilt top, in the clean build that the run record ``release_1_0``
describes, sign-off's top drop is 0.982% on VDD and 1.360% on VSS, and the
summed check reads::

    PASS ir_sum: sign-off's drops VDD 1.336% (top 0.982% + front_end 0.354%), VSS 1.779% (top 1.360% + front_end 0.419%) against 2.5% on every rail
    INFO ir_sum: the top's drop carries 264.34 mW of blocks (4 x bin_slice 61.09 mW, 1 x front_end 19.98 mW)
    INFO ir_sum: own estimate, for comparison only: VDD 1.472%, VSS 1.766%

The worst VSS drop lies at the front end, which has one VSS bump column
over its west edge. The figures rest on typical-only SRAM views and on the
drop analysis's model of a partition as current drawn at its pin pieces,
so they are estimates.

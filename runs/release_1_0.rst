Release 1.0
===========

Release 1.0 is commit ``4b9766d``. Two clean builds led to it, each from a
fresh clone with an empty build folder.

First clean build (commit ``24c22a2``)
--------------------------------------

``make signoff`` rebuilt every level and signed off the partitions, both
SIGNOFF PASS. The top failed on one item::

    FAIL  record       20 of 21 items passed, 0 s
            fail power_mw: 269.02, recorded as 4.3736 (within 0.0875)
    SIGNOFF FAIL uelzen_bin (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

The recorded power was that of the top's logic alone, from before the top's
configuration gave it the partitions' power. The project's own checks, their
fault runs, the hand-off and its fault run all passed in the same build. The
power was recorded from that build (``--only power --record``) in commit
``4b9766d``, which changed nothing else that the build reads.

Second clean build (commit ``4b9766d``)
---------------------------------------

``make signoff`` rebuilt every level; its layouts equal the first build's
(every level's final DEF has the same SHA-256). Every step passed::

    SIGNOFF PASS bin_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS front_end: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uelzen_bin: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clone outside the project's folder, which
has no copy of the locked limits beside it; ``signoff lock`` in the project
folder at the same commit passed (3 of 3 files equal).

.. list-table:: Sign-off figures of the release build
   :header-rows: 1

   * - Figure
     - ``bin_slice``
     - ``front_end``
     - ``uelzen_bin``
   * - Setup slack, SS
     - +33.9 ps
     - +50.9 ps
     - +46.0 ps
   * - Hold slack, FF
     - +9.8 ps
     - +10.0 ps
     - +9.7 ps
   * - Power, TT, workload run
     - 61.09 mW
     - 19.98 mW
     - 269.02 mW
   * - Static drop, VDD / VSS
     - 0.349% / 0.356%
     - 0.354% / 0.419%
     - 0.982% / 1.360%
   * - Cell area
     - 3,656.4 um2
     - 473.1 um2
     - 3,459.4 um2
   * - Die area (goal)
     - 9,160.9 (9,161) um2
     - 1,680.3 (1,681) um2
     - 66,362.4 (66,363) um2
   * - Mutants, all / control
     - 100% / 95%
     - 96.7% / 90%
     - 93.3% / 95%
   * - DRC and LVS
     - 0 / 0
     - 0 / 0
     - 0 / 0

The project's own checks on the final layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, SS
     - setup +49.0 ps, hold +30.5 ps, skew 42.0 ps, 0 of 2,603 partition
       ports over budget (tightest a slice's ``scan_in`` at 63.1% of 65%)
   * - Flat timing, FF
     - hold +10.0 ps, skew 26.8 ps, 0 of 2,603 ports over budget
   * - Summed static drop
     - VDD 1.336%, VSS 1.779% against 2.5%
   * - Scan shift
     - 4, 4 and 25 chains shift 96 bits, through all 6,037, 829 and 29,682
       scan flops
   * - Reset check
     - 15 control outputs known at all 759 samples after reset
   * - Floorplan, final layouts
     - utilization 52.6% and 54.1%, SLVT 10.2%, 0.2% and 8.3%, outlines
       within their goals, channels at most 11.88 um, 0 cells and 0 wires
       in the keep-out, largest region without a cell 49 x 62 um
   * - Hand-off
     - every view written and read back; an emptied Liberty view and a cut
       GDS fail the read-back

Every fault run of the project's checks failed as it should. In that build
the flat timing's fault run overwrote the slow corner's port table, which
the integration notes read. The tables were written again from a fresh
slow-corner run on the release layouts, and later commits give each run a
table of its own.

Further DRC draws
-----------------

Sign-off's drc of the top checks 140 of the die's 696 windows. On the top's
GDS of the first clean build, whose layout the second build repeats, the
drc check also ran with seeds 2 and 3, each on another draw of 140 windows::

    PASS  drc          3 of 3 items passed, 2055 s
            note: the deck ran on 140 of the die's 696 windows; --seed draws others

Neither found a violation. The draws may overlap, so at most 420 windows
were checked.

Release runs
------------

``signoff run --release`` ran at every level on the second build, partitions
first, each in a folder of its own::

    SIGNOFF PASS front_end: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bin_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uelzen_bin: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

At a release only each level's own bench counts for coverage and mutants.
The front end's mutation figure is then 86.7% of all mutants (26 of 30,
against 85%) and 90% of control mutants, since its drain bench does not
count there. Short excerpts of these three reports stand in
``signoff/reports/``.

CI from a fresh clone of ``4b9766d`` with an empty home folder passed all
15 steps in 943 s.

After the release, a reading of the change found that the floorplan check's
outline test had not been seen to fail. The final layouts' fault run now
also grows each outline by 10 um, and the check fails it at every level
(bin_slice 10,124.8 um2 against 9,161, front end 2,474.1 against 1,681, top
68,665.5 against 66,363) on the main build's layouts; the same check
passes the unbroken layouts.

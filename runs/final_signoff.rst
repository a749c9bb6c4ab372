Final runs and whole sign-off
=============================

Every level was rebuilt from synthesis to GDS and views from one tree,
then signed off whole, partitions first, and the project's own checks ran on
the final layouts. The tree was that of commit 1e5751a for the partitions and
3f776bb for the top, whose only change since is the grid and bump placement
described below. The RTL is that of commit fdbc411 throughout.

Partitions
----------

Both partitions passed every check that ran and are OPEN on power and ir
alone::

    OPEN  power        0 of 1 items passed
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    SIGNOFF OPEN bin_slice (not signed off): 26 passed; open: power, ir

The locked limits give a power of 2 mW to fakeregfile_64x64. The slice
holds six 128x64 macros at 32 write-combining lines, which the plan allows,
and the front end holds two, so neither has a 64x64 macro, and sign-off
refuses to start power while a listed macro is missing. The same holds with
sign-off 1.6d. The rows stand in the pending list with a ``tool:`` reason,
and the project's own power and static IR estimate stands in for both.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bin_slice``
     - ``front_end``
   * - Setup slack, SS (sign-off)
     - +33.9 ps
     - +50.9 ps
   * - Hold slack, SS / TT / FF (sign-off)
     - +31.6 / +17.6 / +9.8 ps
     - +24.3 / +17.1 / +10.0 ps
   * - Clock skew, port register skew at SS
     - 30.2 ps, 16.4 ps (limit 46.9)
     - 7.9 ps, 5.6 ps (limit 46.9)
   * - Global route overflow, router and DRC violations
     - 0, 0, 0
     - 0, 0, 0
   * - Utilization, final layout (own check)
     - 52.6%
     - 54.1%
   * - SLVT share (own check)
     - 10.2%
     - 0.2%
   * - Static IR drop VDD / VSS (own estimate, activity 0.2)
     - 0.369% / 0.409%
     - 0.302% / 0.609%
   * - Mutants caught, all / control
     - 100% / 95%
     - 86.7% / 90%

Top grid and bumps
------------------

The first top of this round passed every check but the project's IR
estimate, which adds each partition's power to the top's grid::

    FAIL drop/VDD       17.60 mV, 2.514% of 0.7 V, against 1.8% (12.60 mV), worst at g_slice\[1\].u_slice
    PASS drop/VSS       9.64 mV, 1.377% of 0.7 V, against 1.8% (12.60 mV), worst at g_slice\[3\].u_slice

A map of the drop showed VDD worst along the north edge over slice 1 and
VSS along the south edge. The M9 straps stopped over the core, so only five
rows of bumps of each rail fitted, and they started from the south edge: the
last VDD row stood 50 um below the north edge and the first VSS row 40 um
above the south edge. VDD has 14 straps against 15 of VSS, so its bumps,
taken on every other strap from the west, also left 34 um at the east edge,
where slices 1 and 3 draw their current.

M8 and M9 now run out to the die's edge, the grid builder's pins at the edge
are removed so that the bumps alone feed the grid, the rows of both rails
are centred on the straps' length (six VDD rows and five VSS rows, each
within about 15 um of an edge), and VDD's bumps are counted from the east
edge, which leaves its short side at the west edge over the front end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bumps VDD / VSS
     - 35 / 40
     - 42 / 40
   * - Top drop VDD / VSS (own estimate, limit 1.8%)
     - 2.514% / 1.377%
     - 1.292% / 1.156%
   * - Summed with the worst partition, VDD / VSS (limit 2.5%)
     - 2.883% / 1.986%
     - 1.661% / 1.765%
   * - Setup slack SS, final report
     - +50.9 ps
     - +50.8 ps

The worst drop now lies at the front end on both rails. Sign-off's own ir
of the top reads 0.441% and 0.435%, because it takes the partitions as
blocks without their power.

Top sign-off
------------

The whole run of the top passed 28 checks, drc and lvs among them::

    PASS  drc          3 of 3 items passed, 1702 s
            note: the deck ran on 140 of the die's 696 windows; --seed draws others
    OPEN  levels       0 of 2 items passed
    FAIL  record       19 of 21 items passed
            fail cell_area_um2: 3434.3, recorded as 3360.4 (within 67.2)
            fail setup_slack_ns: 0.051424, recorded as 0.016917 (within 0.0188)

The record held the figures of the previous round's top, so they were
recorded anew from this layout (``--only size,placement,slack,routing
--record``). A second whole run on the same layout then passed 29 checks,
record among them, and is OPEN on levels alone, which stays open behind the
partitions' own OPEN runs. The drc check runs the deck on a sample of
windows of the die, 140 of 696 in the first run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``uelzen_bin``
   * - Setup slack, SS (sign-off, partitions by their views)
     - +51.4 ps
   * - Hold slack, SS / TT / FF
     - +30.6 / +15.9 / +9.8 ps
   * - Global route overflow
     - 35 tracks on 35 gcell edges over the adjusted capacity, none short of tracks
   * - Router and DRC violations
     - 0, 0
   * - Power at TT on the workload (sign-off, top logic alone)
     - 4.38 mW
   * - Coverage, lines and branches
     - 99.8%, 99.8%
   * - Mutants caught, all / control
     - 93.3% / 95%

Channel use at global route, from the channel report:

.. list-table::
   :header-rows: 1

   * - Channel
     - Tracks
     - Nets
     - Use
   * - west band
     - 741
     - 215
     - 29.0%
   * - arm, band level
     - 3,219
     - 605
     - 18.8%
   * - arm, beside the keep-out
     - 1,293
     - 302
     - 23.4%
   * - write-master region
     - 1,866
     - 916
     - 49.1%
   * - east channel
     - 749
     - 0
     - 0.0%

No signal wire runs along the east channel at slice level: the eviction and
list pins stand at the slices' band corners, so their wires enter the
write-master region directly.

Flat timing and own checks
--------------------------

Flat timing across the hierarchy, with every level's extracted parasitics
and the four slice places, passed at both corners. At SS, setup +49.0 ps,
hold +30.7 ps and core skew 44.3 ps over 29,386 registers. At FF, hold
+10.1 ps and skew 26.0 ps. No partition port is over its budget (the worst,
the front end's ``scan_en``, at 61.9% of 65%).

The floorplan check's endpoint item had listed the two reset synchronizers'
first stages of the top, which only the raw resets' ``set_max_delay``
bounds. It now counts an endpoint as constrained when a path delay exception
gives it a timed path, and the broken slice still fails it with 367 open
outputs. Every own check passed on the final layouts, and each failed on its
broken input in the same round: reset to known outputs, scan shift through
all 4, 4 and 25 chains, floorplan of each level, IR drop of each level and
summed, and flat timing.

Clean rebuild
-------------

``make signoff`` was then run from a clean clone, with an empty build
folder. Its first attempt stopped at the top's first stamp, which hashed
the partitions' views before any rule had built them; with the views made
prerequisites of that stamp (commit ``0abe086``), the second attempt built
every level, signed off all three (OPEN, OPEN and, for the top, OPEN on
levels alone), ran every own check and its fault run, and wrote the
hand-off views in 47 minutes. Every figure of the three sign-off reports
equalled that of the round above, bench run times aside. Sign-off's lock
check had nothing to compare in that clone.

The summed IR check then read 0.810% on VDD, because it took sign-off's
drop of the top (0.441%), which leaves out the partitions' power, wherever
a report held one. It now takes the larger of sign-off's drop and the
project's estimate on each rail (1.661% VDD and 1.765% VSS here), and a new
fault case with a low sign-off drop and a high estimate fails it.

CI from a clean clone with an empty home folder passed all 11 steps in
about 16 minutes, and all 13 in about 17 minutes once the front end's drain
check and its fault run had joined them (commit ``7d4422f``), and all 15
in about 19 minutes with the unit benches and their fault run (commit
``345d89d``).

Surviving mutants
-----------------

Each survivor of the three mutation runs was simulated against the design
at the top's ports, in all twelve runs and in directed variants (a last
record alone after a long gap, one lane alone, empty and whole-screen
boxes). None changed a top port in a way that the specification forbids.
Three of the front end's (7, 13 and 18) change its own ``sts_drained``,
which the top's four-cycle idle hold hides. A bench of the front end alone
now checks that status every cycle and fails on each of the three:

::

  PASS fe_drain: 14 passes, 3033 updates, sts_drained at most 4 cycles after drain (bound 8)
  mutant 7:  FAIL fe_drain: edge 123, pass 1: sts_drained high while lane 1 holds 15 of 16 credits
  mutant 13: FAIL fe_drain: edge 166, pass 2: sts_drained high 2 edges after the edge that took ctl_start, before the record with last was accepted (0 records accepted)
  mutant 18: FAIL fe_drain: edge 121, pass 1: sts_drained high while lane 1 still has 1 of its updates to issue

The project's unit benches under ``tests/unit`` had not been run by any
target, and the front end's no longer built, since its file list lacked the
SRAM probe package that the SRAM model imports. With the list mended all
five pass, and they now run in CI and in ``make signoff``. The front end's
unit bench fails on mutants 7 and 13 as well (30 and 1 errors), though not
on 18.

The fault run applies mutant 7 to the full-credit flag of every lane, since
one module serves all eight; a copy with lane 3 alone mutated also failed
(pass 3, where lane 3's credits are held back). Sign-off's mutation figures
are unchanged, since they count the top's bench alone.


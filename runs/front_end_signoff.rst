Front end sign-off
==================

The first whole sign-off run of the routed front end passed every check that
ran, and stopped in power and IR::

    ERROR power        0 of 1 items passed, 286 s
            error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
    PASS  slack        36 of 36 items passed, 244 s
    PASS  clocks       10 of 10 items passed, 324 s
    PASS  drc          3 of 3 items passed, 411 s
    SIGNOFF FAIL front_end (not signed off): 25 passed; failed: power, ir

The locked limits give a power to fakeregfile_64x64, which the front end has
never held, and sign-off refuses a macro power for a macro that is not in the
layout. Power and static IR drop are therefore unmeasured. Both stand in the
pending list until the limits drop that line; no layout change can mend them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup slack, SS (scan_en to a lane register's SE)
     - +54.1 ps
   * - Hold slack, SS / TT / FF
     - +31.4 / +15.7 / +8.1 ps
   * - Clock latency at SS, skew
     - 116 ps, 10.7 ps
   * - Port register skew at SS
     - 7.1 ps (limit 46.9 ps)
   * - Clock slew at TT
     - 23.9 ps (limit 60 ps)
   * - Router violations, DRC beyond stock markers
     - 0, 0
   * - Mutants caught
     - 86.7% (26 of 30)
   * - Run time
     - about 8 minutes on two cores

The worst hold path runs from prim_data[46] to the link input's skid
register, at 8.1 ps against the 4 to 6 ps that flat timing takes from a
partition. The run was not repeated once the pending rows were written.

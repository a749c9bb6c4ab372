Clean build of the reset mends
==============================

The reset mends had been signed off on a working build (run record
``reset_mends``). Commit ``bc816fe``, whose RTL, bench, constraints and flow
are those of that build, was cloned afresh beside the project's locked
files, with an empty build folder, and both grades were built and signed
off from that one checkout, side by side on cores of their own::

    make signoff PNR_CPUS=0-6 SYNTH_CORES=0-6 SIM_CORES=0-6 EQUIV_CORES=0-6 \
        EXPORT_CORES=0-6 CHECK_CORES=0,1 SIGNOFF_CORES=0-6 SIGNOFF_JOBS=6
    make signoff-1200 PNR_CPUS=7-12 SYNTH_CORES=7-12 SIM_CORES=7-12 EQUIV_CORES=7-12 \
        EXPORT_CORES=7-12 CHECK_CORES=7,8 SIGNOFF_CORES=7-12 SIGNOFF_JOBS=5

The six whole sign-off runs took the build folder's lock in turn. Both
targets ended with status 0, release 1.2 in 194 minutes and the grade in
251. The core pinning is now one setting (``CORES``, commit
``cbcafcb``).

Results
-------

Every level gave SIGNOFF PASS, with the lock check comparing the project's
locked files::

    SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS front_end: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uelzen_bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bin_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS front_end_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uelzen_bin_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each of the six final DEFs has the SHA-256 of the working build's, and the
1.066 GHz partitions keep release 1.1's (``66433588...`` for the slice and
``9b0f4537...`` for the front end). Sign-off's record check compared each
level's figures with those recorded from the working build in
``runs/signoff.csv``, within its tolerances, and passed at all six. Every
figure of the six reports, run times aside, equals that of the working
build's reports, so the targets tables of the README and the runs table
hold for this build. The report excerpts in ``signoff/reports/`` come from this build.

Every own check and its fault run passed on both grades' final layouts, with
the figures of the working build:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.066 GHz
     - 1.2 GHz grade
   * - Flat setup at SS
     - +39.7 ps
     - +20.2 ps
   * - Flat hold at SS and FF
     - +32.1 ps, +10.1 ps
     - +28.4 ps, +9.9 ps
   * - Core skew at SS and FF
     - 49.0 ps, 28.5 ps
     - 39.9 ps, 31.2 ps
   * - Partition ports over budget
     - 0 of 2,603
     - 0 of 2,603
   * - Summed IR drop, VDD and VSS
     - 7.57 mV, 11.99 mV
     - 8.17 mV, 12.44 mV
   * - Scan shift
     - every chain
     - every chain, spare flops included
   * - Reset to known outputs, test-mode resets
     - 15 outputs known, 307 cases
     - 15 outputs known, 307 cases

The reset cases failed, as they must, on the reset logic of releases 1.2 and
1.3 in both targets (``make bench-fault``), and the grade's floorplan equalled
the release's in die, pins, macro and partition places. The hand-off views
of both grades were written and read back, and the read-back failed on an
emptied Liberty view and a cut GDS.

What was not run
----------------

No release run (``signoff run --release``) was made. The own check
``check-mutant-equal`` and the bench's later cases came after ``bc816fe``
and were not part of this build.

The 1.2 GHz grade
=================

Release 1.3 is the 1.2 GHz grade of release 1.2: the same function,
register map, pins, outlines and floorplan, with ``clk`` at 0.833 ns at
every level, as the design plan's section on the grade describes. It is
built by ``make signoff-1200`` in ``build/grade_1200`` and signed off on the
configurations ``bin_slice_1200``, ``front_end_1200`` and
``uelzen_bin_1200``.

Gap
---

Release 1.2's final layouts (the build of ``d7a31a1``, whose final DEFs have
release 1.2's SHA-256) were timed at 0.833 ns: each level by sign-off's
timing check on the grade's configuration (``--only timing``, with the
grade's build folder pointed at release 1.2's layouts), and the whole block
by ``check-flat-timing`` with ``CLOCK_PERIOD_PS=833``::

    bin_slice_1200  fail setup/func/SS: -0.048085 ns, g_lane[1].u_wcb.read_tag[0]$_DFFE_PP_/QN to
                    g_lane[1].u_wcb.read_line_address[30]$_DFF_P_/D; 81 of 19053 endpoints miss
    front_end_1200  setup_slack_ns=-0.020598 hold_slack_ns=0.01001
    uelzen_bin_1200 fail setup/func/SS: -0.033988 ns, u_scan_engine.advance_half$_DFFE_PP_/QN to
                    u_scan_engine.g_slice[2].even[31]$_DFF_P_/D; 15 of 14967 endpoints miss
                    fail min_period/func/SS: -0.055973 ns, g_slice[0].u_slice/clk
    flat, SS        FAIL setup worst -56.0 ps; PASS hold worst 32.1 ps
                    FAIL port_budgets 2 of 2603 ports over budget, worst u_front_end/upd1_credit[1] at 66.1% of 65%
    flat, FF        PASS hold worst 10.1 ps; PASS clock_skew 29.6 ps

The flat paths under 0 ps, grouped by ``report-flat-paths`` (310 endpoints),
had their worst in the slice's registers (-56.0 ps), the slice's clock
gates (-44.5), the banks' read enables (-41.7), the top's registers
(-38.9), the banks' read data through the forward and increment to the
write data (-35.1) and the front end (-31.8). The top's minimum period is
the slice view's own worst internal path, which the view records.

Runs
----

Run 1, the release's settings at 0.833 ns. All three levels were
synthesized again at 0.833 ns and laid out with release 1.2's settings. The
front end closed at the flow's final timing (+30.4 ps). The slice ended at
-32.0 ps (TNS -1.13 ns), and its worst endpoints were all clock gates'
test enables, fed from ``scan_en``::

    g_lane[1].u_fifo.g_entry[13].u_gate.u_icg/SE (ICGx6p67DC_ASAP7_75t_L)  832.08  868.08  -36.00 (VIOLATED)
    ...
    input external delay 541.5; scan_en through five SLVT buffers 123.2;
    clock at the gate 116.0 against 203.4 at the registers; library setup time -89.0

The repair had sized the gates up to the DC kinds, whose test-enable setup
at SS is 76 to 80 ps against 40 to 45 ps for ICGx1 to ICGx5.

Run 2, no DC clock gates. The grade's settings add the DC gates to the
cells that the layout may not use. The slice closed (+24.1 ps at the flow's
final timing, sign-off slack +23.1 ps setup and +9.6 ps hold, 13.0% SLVT,
52.0% utilization), the front end too (+28.5 ps, sign-off +28.1 and
+9.6 ps), and the top (+43.5 ps, sign-off +36.1 and +14.1 ps). Flat timing
passed at both corners: setup +29.4 ps, hold +32.1 ps at SS and +10.1 ps at
FF, skew 63.3 and 39.7 ps, no partition port over its budget (worst the
front end's ``scan_in[2]`` at 62.6% of 65%). The floorplan comparison found
the die and every macro and partition place of release 1.2.

Sign-off of the slice then failed its bench: ``core_reset`` stopped with
``STATUS state 0 ... expected 6`` after an APB reset pulse in
``test_mode``. Run at other core periods, release 1.2's RTL fails that run
at every period from 0.800 to 0.926 ns and passes from 0.933 ns on. The
cause and the grade's RTL patch are in the design plan's section on the
grade. With the patch the run passes at every period from 0.800 to
0.996 ns, and all twelve runs pass at 0.833 and 0.938 ns. The same run
showed the workload rate as 7.990: the simulator's 1 ps step holds half of
0.833 ns as 0.417 ns, so the bench's clock ran at 0.834 ns while its rate
divides by 0.833. The grade's bench therefore runs at 0.832 ns, whose half
is exact, and gives 8.000 (the timing target stays 0.833 ns).

Run 3, the patch. Only the top's RTL changed. Its new synthesis and layout
ended at +1.9 ps at the flow's final timing and +0.7 ps at sign-off, on
``scan_en`` to the test enable of ``u_apb_regs.cmd_hold_list_addr[31]``,
a ``pclk`` register, which the crossing bound of one core period
constrains. The repair had stopped with 12,000 um2 of the top free, because
it weighs area against slack.

Run 4, speed priced higher at the top. The grade's top settings set the
repair's price of area per period higher (``set_opt_config
-area_per_period 20``), because the top has no utilization target.
The top then closed at +29.8 ps at sign-off (+14.3 ps hold), with 400 more
cells (3,893.9 um2 of cells against 3,858.2), and flat timing passed
(+29.4 ps setup, +32.1 and +10.1 ps hold, skew 54.9 and 39.6 ps). The
whole sign-off of ``uelzen_bin_1200`` passed (power 288.4 mW), with the
partitions signed off before it.

Run 5, the second form of the RTL patch. The review of the patch showed
that the raw pin reached several flops of the other domain 307 ps apart,
which can freeze ``STATUS`` again, and that core pulses shorter than one
``pclk`` cycle can fall between its edges. The patch now takes each pin in
one flop of the reading domain, and the specification asks for 10 ns. The
top's new layout ended at -23.7 ps at the flow's final timing: ``scan_en``
to the front end's ``scan_en`` pin through nine repeaters in series::

    scan_en (in)                                       688.5
    rebuffer2430 ... load_slew13678, nine BUFx6f/x12f   878.8   19 ps each, fanout 1
    u_front_end/clk, less the view's setup time 92.9   855.1   slack -23.7

Run 6, wider wires for long late nets (``-wide_late_nets 2``): the same
layout, cell for cell, so the option found nothing to do there.

Run 7, the scan enable on M5 to M7. The settings give the ``scan_en`` net
the layers M5 to M7 before the first repair, and the repeaters take them
over: six repeaters, +14.6 ps at the front end's pin. The top closed at
+11.9 ps setup and +13.9 ps hold at sign-off; flat timing gave +29.4 ps
setup, +27.9 and +10.1 ps hold, skew 54.4 and 27.2 ps, and every partition
port within its budget, the tightest the front end's ``scan_en`` at 62.6%
of 65%. The top's sign-off then failed only its levels check, because the
partitions' runs predated the patch's second form; all three ran again.

Result
------

All three configurations ran whole, one at a time, with ``--record`` on the
working build of ``5497058``::

    SIGNOFF PASS bin_slice_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS front_end_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS uelzen_bin_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS ir_sum: sign-off's drops VDD 1.099% (top 0.717% + front_end_1200 0.382%), 7.69 mV,
         VSS 1.999% (top 1.393% + front_end_1200 0.605%), 13.99 mV against 2.5% on every rail, and 15.75 mV

The own checks passed on those layouts, each with its fault run: the
four-state reset check, the unit benches, the drain check, the drop of
each level, flat timing at SS and FF, scan shift of all chains (6,037, 829
and 29,686 flops), the floorplan checks, the test-mode reset bench, the
floorplan comparison with release 1.2's final layouts and the hand-off
views with their read-back. The record check was not judged, because these
runs wrote ``runs/signoff.csv``. Release 1.2's build with every change of
the grade's build in place gave release 1.1's three final DEFs and the
ECO's top at their SHA-256 (``c12c3963...``, ``66433588...``,
``9b0f4537...``, ECO ``762d2cc2a865...``), from 49 layout runs.

.. list-table:: Release 1.2 against the grade, both from the clean build of the release commit ``89c5c0a`` (the grade's figures equal the working build's of ``5497058``)
   :header-rows: 1

   * - Figure
     - Release 1.2, 0.938 ns
     - Grade, 0.833 ns
   * - setup at SS: slice, front end, top
     - +33.9, +50.9, +59.3 ps
     - +23.1, +28.1, +11.9 ps
   * - setup at FF: slice, front end, top
     - +141.3, +165.1, +217.4 ps
     - +111.7, +129.7, +169.6 ps
   * - hold at SS: slice, front end, top
     - +31.6, +24.3, +37.9 ps
     - +31.6, +23.9, +37.6 ps
   * - hold at FF: slice, front end, top
     - +9.8, +10.0, +14.4 ps
     - +9.6, +9.5, +13.9 ps
   * - flat setup; hold SS, FF
     - +49.0; +32.1, +10.1 ps
     - +29.4; +27.9, +10.1 ps
   * - worst partition port, SS
     - front end ``scan_en`` 63.2% of 65%
     - front end ``scan_en`` 62.6% of 65%
   * - skew SS, FF
     - 56.0, 29.6 ps
     - 54.4, 27.2 ps
   * - SLVT share: slice, front end, top
     - 10.2%, 0.2%, 6.4%
     - 14.2%, 0.3%, 6.8%
   * - cell area (sign-off): slice, front end, top
     - 3,656.4, 473.1, 3,636.0 um2
     - 3,618.3, 472.3, 3,720.9 um2
   * - utilization: slice, front end
     - 52.6%, 54.1%
     - 52.0%, 54.0%
   * - cells at synthesis: slice, front end, top
     - 15,852, 2,208, 12,337
     - 15,779, 2,201, 12,400
   * - cells placed (sign-off): slice, front end, top
     - 19,715, 2,947, 26,320
     - 20,127, 2,944, 27,247
   * - wire length: slice, front end, top
     - 131,166, 18,833, 254,100 um
     - 131,580, 18,056, 260,122 um
   * - power at TT: slice, front end, block
     - 61.09, 19.98, 268.8 mW
     - 65.47, 21.54, 288.7 mW
   * - IR VDD / VSS: slice, front end, top
     - 0.349/0.356, 0.354/0.419, 0.659/1.293%
     - 0.376/0.383, 0.382/0.605, 0.717/1.393%
   * - IR summed VDD, VSS
     - 7.09, 11.99 mV
     - 7.69, 13.99 mV
   * - DRC, LVS
     - 0, 0
     - 0, 0
   * - mutants caught, all / control: slice, front end, top
     - 100/95, 96.7/90 (86.7/90 by the top's bench alone), 93.3/95%
     - 100/95, 96.7/90 (86.7/90 by the top's bench alone), 90/95%
   * - latency, rate
     - 9 cycles, 8.000
     - 9 cycles, 8.000 (bench at 0.832 ns)

The release column's top is the ECO's configuration ``uelzen_bin_eco``.
Until ``89c5c0a`` this table gave release 1.2's slice and front-end cell
area and wire length as ``runs/signoff.csv`` holds them (3,647.8 and
478.4 um2, 131,046 and 18,785 um). Those rows were written at ``c82798c``
by a sign-off run before release 1.0, and the record checks of release
1.2's release runs and of this clean build passed against them; they are not the
clean build's figures, which its reports give above. The rows were left as
they stand, since rewriting them needs ``--record`` runs of release 1.2's
configurations.

The front end's VSS drop rose from 0.419% to 0.605%, more than its power
(8%), because the grade's placement put a clock buffer of the SRAMs at the
worst point; it stays within 0.7%. The top's mutant score fell from 93.3%
to 90% with one new survivor, which no test at the ports can catch (README,
open items). No gate-level simulation with delays was run on the RTL patch.

CI from a fresh clone of ``51adc82`` with an empty home failed the grade's
step: the early sign-off of ``uelzen_bin_1200`` found no patched bench file
(16 of 17 steps, 938 s). With the early runs waiting for the patched copies
(``8d31fc0``), CI from a fresh clone of that commit passed all 17 steps in
961 s (16 minutes), the grade's syntheses, early sign-off and test-mode
reset bench included.

CI from a fresh clone of ``89c5c0a`` with an empty home passed all 17
steps in 878 s.

Release 1.3
-----------

The release commit is ``89c5c0a``. It was cloned afresh beside the
project's locked files, with an empty build folder, and ``make signoff``
(release 1.2) and ``make signoff-1200`` (the grade) ran side by side from
that one checkout, the grade on cores of its own::

    make signoff
    make signoff-1200 PNR_CPUS=1-4 SYNTH_CORES=1-4 SIM_CORES=1-4 EQUIV_CORES=1-4 \
        EXPORT_CORES=1-4 CHECK_CORES=1,2 SIGNOFF_CORES=1-4 SIGNOFF_JOBS=4

The whole sign-off runs of both took the build folder's lock in turn, one
at a time. Both ended with status 0, release 1.2 in 224 minutes and the
grade in 154::

    SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS front_end: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uelzen_bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS uelzen_bin_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS ir_sum: sign-off's drops VDD 1.013% (top 0.659% + front_end 0.354%), 7.09 mV,
         VSS 1.712% (top 1.293% + front_end 0.419%), 11.99 mV against 2.5% on every rail, and 15.75 mV

    SIGNOFF PASS bin_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS front_end_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uelzen_bin_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS ir_sum: sign-off's drops VDD 1.099% (top 0.717% + front_end_1200 0.382%), 7.69 mV,
         VSS 1.999% (top 1.393% + front_end_1200 0.605%), 13.99 mV against 2.5% on every rail, and 15.75 mV

The lock check passed in all seven runs, and the record check in each
(the grade's runs against the rows that the working build wrote). On the
grade's final layouts every own check passed and each fault run caught its
broken input: the four-state reset check, the unit benches, the drop of
each level and summed, flat timing at SS and FF at 0.833 ns (setup
+29.4 ps, hold +27.9 and +10.1 ps, skew 54.4 and 27.2 ps, 0 of 2,603
partition ports over budget, the tightest the front end's ``scan_en`` at
62.6% of 65% at SS and 53.7% at FF), scan shift through every chain
(6,037, 829 and 29,686 flops), the floorplan check with utilization
(52.0%, 54.0%) and SLVT share, the test-mode reset bench (157 cases; 102
fail on release 1.2's reset control), the comparison of the grade's
floorplan with release 1.2's final layouts of the same checkout, and the
grade's hand-off views with their read-back and manifest. Release 1.2's
own checks passed in the same way on its layouts.

Both builds are the ones already recorded, file for file: release 1.1's
three final DEFs (``c12c3963dd8a...`` top, ``66433588e856...`` slice,
``9b0f45379044...`` front end) and the ECO's final top
(``762d2cc2a865...``) have their SHA-256, and the grade's final DEFs
(``28668e5c395f...`` slice, ``63b1377348ca...`` front end,
``a081486e8c3a...`` top) are those of the working build of ``5497058``.
Every figure in the grade's three reports equals that build's but the
simulators' run times.

Release runs
------------

``signoff run --release`` then ran on the grade's three configurations of
that build, one at a time under the same lock, each in a folder of its own
(``--out build/release_runs/NAME``), on four cores::

    SIGNOFF PASS bin_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS front_end_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uelzen_bin_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the lock and record checks passed in each. Their figures equal the
whole runs' but the simulators' run times and the front end's mutant score,
which the release run takes from the top's bench alone: 86.7% (26 of 30)
against 85%, 90% of the control mutants, as in release 1.2. The report
excerpts of the grade in ``signoff/reports/`` come from these runs.

Release 1.2 itself was not changed: its release runs stand in the run
record ``release_1_2``, and this build gave its four configurations SIGNOFF
PASS again with the same final DEFs.

CI from a fresh clone of ``c9037f7``, which adds these records, with an
empty home passed all 17 steps in 1,128 s (19 minutes).

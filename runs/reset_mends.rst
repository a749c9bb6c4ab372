Reset mends in both grades
==========================

Three faults of the reset logic stood in release 1.2 and release 1.3: a
short core reset left the ports serving the abandoned pass, ``STATUS``
could read ``core_reset`` 1 with the old status copies, and in
``test_mode`` the status and command handshakes could wait for good after a
reset. The RTL was mended once for both grades, with release 1.2's
interrupt change folded into it, and the top of each grade was laid out
again; the partitions were not changed. These runs were made on the working
build of the commits from ``c4440ed``.

Causes
------

The core's internal reset passes the pin's synchronizer and the
``core_reset`` register, so it reaches the write master on the fourth
``clk`` edge after ``rst_n`` falls and the partitions, through their reset
pipeline, two edges later. A legal pulse of two cycles ends before that, and
the ports then carried on with the pass that the reset abandons. The bench
case ``core_reset_short`` shows it on both old forms of the RTL::

    ERROR at 1549.436 ns: prim_ready 0 awvalid 1 wvalid 1 0.010 ns after rst_n fell,
    expected all low while rst_n is low (rst_n fell at 1549.426 ns for 2.20 clk cycles)

``STATUS[8]`` came straight from the APB domain's view of the core reset,
while the copies cleared on the next ``pclk`` edge, so a read sampled on
that edge returned the new bit with the old copies (``status_reset``:
``STATUS reads 00000103 with core_reset 1, expected 00000100``).

In ``test_mode`` release 1.2 held both views at 0, so the other domain was
not told of a reset of one domain alone, and release 1.3 took each pin into
the other domain with one flop. In both, a toggle that one side changed at
the start of its idle could reach the other side's edge detector after that
side had left reset, and a late answer was then taken for a new request
(``test_mode_handshakes`` on release 1.3: ``STATUS reads 00000002 30 pclk
cycles after all 512 table responses were received, expected 00000003``).

Mends and the review
--------------------

The ports are gated at the top by the raw ``rst_n``, and by the synchronized
pin with the internal reset until the logic behind them is reset; the APB
block takes no transfer from the synchronized ``presetn`` on. The read mux
returns the copies' reset values whenever ``core_reset`` shows. In
``test_mode`` the crossings follow the functional reset handshake, each pin
reaching the other domain only through two-flop synchronizers, while each
domain's logic still takes its reset from its pin. The locked bench's
``test_mode_frame`` then failed on wait states: its first reads after a
reset in ``test_mode`` must complete at once (``APB read of 00c took 4 wait
states``), so in ``test_mode`` only ``CMD`` writes wait for the handshake,
and ``STATUS.core_reset`` follows ``rst_n`` through a synchronizer of its
own that an APB reset clears.

A review of that form found two serious faults in ``test_mode``: a ``CMD``
write set up on the first edge after a short APB reset was issued before
the handshake had begun and hung the APB port, and a short core reset let
the command receiver hand a command to the sequencer after the pin had
risen, so a pass ran after its write had ended with ``apb_pslverr``. Both
came from the logic leaving reset with its pin before the handshake had
begun. The crossing ends now stay idle from the pin until the handshake has
ended. The test-mode unit bench, brought to the present text with four new
case groups, fails 28 of its 307 cases on that form and passes on the
mended RTL.

Layouts
-------

The partitions' RTL did not change. The 1.066 GHz part's slice and front
end rebuilt to release 1.1's final DEFs (SHA-256 ``66433588...`` and
``9b0f4537...``, as in ``eco/start.sha256``), and the grade's partitions
with spare cells to the layouts of the spare-cell runs. Each top was laid
out again from the mended RTL: the flow's last stage read setup +34.9 ps
and hold +40.5 / +15.3 ps (SS / FF) at 1.066 GHz, and +34.0 ps and
+36.8 / +15.2 ps in the grade. The raw ``rst_n`` path to the three gated
ports stays inside its bound of one core period with the ports' output
delay, and sign-off's crossings check passed on both tops once the reset
entry named the APB reset as the clear of the STATUS synchronizer
(``gated_by``); before that it failed with ``logic between stage 1
(u_reset_control.u_core_pin_view_sync.stage1) and ...stage2 takes
u_reset_control.apb_reset``.

The grade top's floorplan check first failed ``spare_places``: five spares
of group 35 at x 266.2 to 267.0 um and y 110.2 to 110.7 um stood east of
slice 1's and slice 3's east edge. That place is the east end of the
write-master band, which runs out to the east edge; the check had drawn
the east channel as one box over both slices and the band. It now draws a
strip east of each slice, and the check passes.

The partitions' whole sign-off first failed its bench: the partitions'
configurations read the plain locked bench, which expects the single
``IRQ_EN`` enable of release 1.1 (``same_tile: IRQ_EN reads 00000007,
expected 00000001``), while ``rtl/top`` now carries the interrupt causes.
Every configuration now reads the patched bench.

Results
-------

.. list-table:: 1.066 GHz, release 1.2 (clean build of ``341a8e1``) against the mended build
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Mended
   * - Sign-off
     - PASS at four configurations (top as an ECO)
     - PASS at ``bin_slice``, ``front_end``, ``uelzen_bin``
   * - Top setup / hold at SS, hold at FF
     - +59.3 ps / not in the table, +14.4 ps
     - +37.2 / +39.8 ps, +14.6 ps
   * - Flat setup, hold SS, hold FF
     - +49.0, +32.1, +10.1 ps
     - +39.7, +32.1, +10.1 ps
   * - Skew SS / FF
     - 56.0 / 29.6 ps
     - 49.0 / 28.5 ps
   * - Tightest partition port
     - front end ``scan_en`` 63.2% of 65%
     - front end ``scan_en`` 62.9% of 65%
   * - Top cells at synthesis, registers
     - 12,337, not in the table
     - 12,352, 4,713
   * - Top SLVT share
     - 6.4%
     - 5.9%
   * - Top wire length
     - 254,100 um
     - 260,775 um
   * - Power at TT, workload
     - 268.8 mW
     - 269.4 mW
   * - IR drop, top and worst partition
     - 7.09 / 11.99 mV
     - 7.57 / 11.99 mV
   * - Scan flops
     - 29,684
     - 29,690
   * - Top mutants, all / control
     - 93.3% / 95%
     - 93.3% / 90%
   * - Rate, latency, screen rate
     - 8.000, 9, 2.69
     - 8.000, 9, 2.69

.. list-table:: 1.2 GHz grade, release 1.3 (clean build of ``89c5c0a``) against the mended build with spare cells
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Mended, with spares
   * - Sign-off
     - PASS at three configurations
     - PASS at ``bin_slice_1200``, ``front_end_1200``, ``uelzen_bin_1200``
   * - Setup at SS: slice, front end, top
     - +23.1, +28.1, +11.9 ps
     - +18.5, +41.2, +24.4 ps
   * - Hold at FF: slice, front end, top
     - +9.6, +9.5, +13.9 ps
     - +9.7, +10.2, +13.5 ps
   * - Flat setup, hold SS, hold FF
     - +29.4, +27.9, +10.1 ps
     - +20.2, +28.4, +9.9 ps
   * - Skew SS / FF
     - 54.4 / 27.2 ps
     - 39.9 / 31.2 ps
   * - Tightest partition port
     - front end ``scan_en`` 62.6% of 65%
     - front end ``scan_en`` 63.4% of 65%
   * - Utilization, slice and front end
     - 52.0%, 54.0%
     - 52.3%, 54.6% (spare groups counted)
   * - SLVT share, slice, front end, top
     - 14.2%, 0.3%, 6.8%
     - 10.8%, 1.1%, 8.9%
   * - Top cells at synthesis, cell area, wire length
     - not in the table
     - 12,411, 3,844.8 um2, 264,122 um
   * - Power at TT, workload
     - 288.7 mW
     - 289.0 mW
   * - IR drop, top (VDD / VSS)
     - 0.717% / 1.393%
     - 0.786% / 1.394%
   * - Scan flops
     - 29,686
     - 29,839 (spare flops in the chains)
   * - Top mutants, all / control
     - 90% / 95%
     - 93.3% / 90%

Checks
------

On the 1.066 GHz build every own check and fault run passed
(``make checks check-faults``): reset unknowns, the test-mode reset bench
(307 cases) and its fault run, the unit benches, the front end's drain
check and mutants, the drop of each level and the summed drop (VDD 1.080%,
VSS 1.713%), flat timing at SS and FF, scan shift through all 25 chains,
and the floorplan check of each level with its broken input. ``make
bench-fault`` built the patched bench against release 1.2's and release
1.3's reset logic and each reset case failed on both. On the grade's build
the same checks and fault runs passed, with the summed drop at VDD 1.168%
(8.17 mV) and VSS 1.778% (12.44 mV), the floorplan check's spare figures
(22, 3 and 58 groups, reach 19.0, 21.6 and 22.7 um), scan shift through all
29,839 scan flops with the spare flops in their chains, and the comparison
of its floorplan with the 1.066 GHz part's; the summed drop had first
failed only because it ran before the grade's top had a sign-off report. The hand-off views of
both builds were written and read back.

CI from a fresh clone of ``5657378`` with an empty home passed all 18 steps
in 40 minutes, twice its aim: the bench and mutant step alone took 34
minutes (mutants 1,528 s), because the two runs that carry the reset cases
take 16 s of the bench's 25 s, and the grade's top sign-off ran beside it on
the same machine. CI now gives that step twelve cores (``CI_SIGNOFF_CORES``),
and CI from a fresh clone of ``0db686b`` with an empty home passed all 18
steps in 17 minutes.

Open
----

Two mutants of the new reset logic survive the top's bench. ``apb_reset``
stuck at 0 in the APB port's gate changes nothing: in functional mode the
APB logic's own reset already holds every transfer, so the term is
redundant and the mutant equal to the design. The own check
``check-mutant-equal``, added after these runs, proves the mutated top
equal to the design. ``core_cross_started`` inverted ends the
crossings' idle before the handshake in ``test_mode``; the top bench has no
short core reset across a ``CMD`` write in ``test_mode``, which the
test-mode unit bench has and which its fault run shows failing, so the top
bench's case is still to be written.

Top routing
===========

The top was taken from its placement through scan stitching, the clock tree,
global and detailed routing, a hold repair on the extracted layout, fill and
the GDS merge. It was first run on views written from the placed partitions,
which have no clock tree and no routing, to judge the channels, and then on
the partitions' routed views (the front end's final run and the slice's
routed run of the same hour).

Channels on placed partition views
----------------------------------

With the planned 36 um arm, the 30 um keep-out left 3.3 um on each side of
it. The north slices' eviction and list pins sit on their east edges within
30 um of the band corner, so about half of them face the keep-out, and their
wires had to turn south through those gaps. The AXI pins spanned 40 um of the
east edge against a 20 um write-master region. Global routing overflowed
before repair and failed after it:

::

  [INFO GRT-9011] Tightest area ... 294% near (127.7, 135.7) um
  [ERROR GRT-0232] Routing congestion too high.

The arm was widened to 50 um, which leaves 10 um on either side of the
keep-out, the write-master region was made 30 um tall and the AXI pins were
kept within 28 um of it. The die grew from 273.5 x 218.7 um to 288.1 x
230.3 um and stays 5:4. Every plain channel and die margin stays within 12 um.

On the same views, detailed routing then stopped after 16 minutes with 9
violations, all on M6 where VSS straps of the top's core grid ended 0.1 um
from the slices' west edges, beside the update-lane pins. The macro grid now
takes a 1 um halo at the top, so the core straps stop short of the
partitions. A later placement put the front end flush with the core, 1.3 um
from the die's own link pins, and global routing failed in the gcells between
them (GRT-0116, no horizontal capacity). The front end now stands 2.16 um in
from the core.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow, first route
     - After repair
     - Detailed route
   * - 36 um arm, 20 um region, 40 um AXI span
     - 3,829 tracks
     - 15,743, route failed
     - not run
   * - 50 um arm, 30 um region, 28 um AXI span
     - 585, all with free tracks
     - 1,287, all with free tracks
     - 9 violations after 16 min
   * - as above, grid halo 1 um, front end flush
     - 54
     - route failed (GRT-0116)
     - not run
   * - as above, front end 2.16 um in
     - 331, all with free tracks
     - routed
     - not run on these views

Overflow counts tracks over the adjusted capacity (20% taken off every
layer). Where all gcells had free tracks no real track was overfull.

Routed partition views
----------------------

On the partitions' routed views (the front end's and the slice's final runs)
the top routed globally with 35 tracks over the adjusted capacity after the
first route and 73 after repair, all with free tracks (tightest 109% at the
corner of the write-master region and the east channel). Detailed routing
took 24 s and ended with no violation. The hold repair on the extracted
layout added 46 buffers in func and 6 in shift, and its second detailed
route also ended clean. The whole top, synthesis included, ran to GDS in
2 minutes on 4 threads.

Track use per channel, from the global routes (review item R11). Each channel
is cut across its run: the west band and the write-master region by a
vertical line, the arm and the east channel by a horizontal one. Tracks are
those of the signal layers that cross the cut, less any under the keep-out.

.. list-table::
   :header-rows: 1

   * - Channel
     - Cut
     - Tracks
     - Nets
     - Use
   * - West band
     - x = 83.8 um, 11.9 um wide
     - 741 (M2, M4, M6)
     - 196
     - 27%
   * - Arm at the band
     - y = 115.0 um, 50.1 um wide
     - 3,219 (M3, M5, M7)
     - 626
     - 19%
   * - Arm beside the keep-out
     - y = 140.5 um, 50.1 um wide
     - 1,293
     - 298
     - 23%
   * - Write-master region
     - x = 229.0 um, 29.9 um tall
     - 1,866
     - 915
     - 49%
   * - East channel
     - y = 178.4 um, 11.7 um wide
     - 749
     - 0
     - 0%

The write-master region is the fullest, because the four eviction streams
and the AXI port meet there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - Hold WNS SS
     - Hold WNS FF
     - Cells
   * - Clock tree
     - +31.9 ps
     - +24.1 ps
     - +5.8 ps
     - 22,002
   * - Global route, before repair
     - +18.8 ps
     - +15.3 ps
     - -2.3 ps
     - 22,002
   * - Global route
     - +15.2 ps
     - +26.5 ps
     - +8.0 ps
     - 29,507
   * - Final, extracted
     - +17.3 ps
     - +31.0 ps
     - +10.1 ps
     - 29,559

TNS is 0 at both corners after each repair. Repair on the global routes added
6,918 buffers on nets into and over the partitions for their slew.

Clock and timing across both levels
-----------------------------------

The tree reaches the partitions' clock pins early by the insertion delay
that their timing views carry. The project's flat timing check, with all
three netlists and their extracted parasitics, gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
     - Core skew, both levels
     - Late clock arrival (top, front end, slices)
     - Ports over budget
   * - SS
     - +10.0 ps
     - +31.0 ps
     - 38.5 ps over 29,386 registers
     - 289 to 315, 295 to 305, 282 to 320 ps
     - 0 of 2,603
   * - FF
     - judged at SS
     - +10.1 ps
     - 24.7 ps
     - 177 to 193, 181 to 189, 174 to 199 ps
     - 0 of 2,603

Sign-off without the decks
--------------------------

The first sign-off run without drc and lvs failed six checks:

::

  FAIL  structure    fail unread_input: 6 unread inputs not listed ...: apb_paddr[0], apb_paddr[1], axi_bid[0] ...
  FAIL  crossings    fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
  FAIL  slack        fail hold/shift/SS: -0.032591 ns, rst_n to u_reset_control.u_core_pin_sync.u_sync.stage1$_DFF_P_/D
  FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: presetn, rst_n
  FAIL  constrained  fail endpoints/func: 8 endpoints are unconstrained: g_slice[0].u_update_station.out_tile[0]$_DFF_P_/D ...
  FAIL  levels       fail bin_slice: no run of its own has judged this GDS

The unread APB byte offset and AXI BID are now allowed with their reason,
and the crossing entry for shift mode, which sign-off does not search, was
removed. Setup repair after the clock tree had taken out the port buffers of
``rst_n`` and ``presetn``, so the nets from the data inputs to their buffers
are now kept. In shift mode the raw resets are clocked inputs with a hold
check into their synchronizers' first stages, which func does not time; the
routed hold repair now also runs in shift mode and mended that endpoint with
five buffers. The unconstrained endpoints were the update stations' lane
bits, which the top's RTL now drives as constants. ``levels`` waits for the
partitions' own sign-off runs.


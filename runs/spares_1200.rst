Spare cells and the metal status fix in the 1.2 GHz grade
=========================================================

The grade's three levels were built again with spare groups placed after
global placement (design plan, section on spare cells), on the working build
of the commits that added them. The runs below decided the group size, the
places and the top's scan enable, and took the status fix onto the routed
top in metal.

Group size and places
---------------------

The first slice run placed 25 groups on an 18 um grid, and its final layout
read 51.3% with setup +0.5 ps, where release 1.3's had read 52.0% and
+24.1 ps: repair added 1,460 cells fewer at global route. The first front
end run with full groups on a 26 um grid ended at 55.1% and a leaner mix at
55.2%, both over the 55% bound. The cell count against release 1.3 showed
that the spares themselves were 3 to 5 um2 and that 64 more hold buffers
came from the placement that the groups had disturbed, since the groups
stood in the dense column beside the SRAMs. Each group then took the place
of its grid square where the global placement had left the least cell area,
and the front end ended at 54.6% and the slice (20 um grid, 22 groups) at
52.3%.

.. list-table::
   :header-rows: 1

   * - Level and run
     - Groups
     - Utilization
     - Setup, SS (flow)
     - Hold, FF (flow)
   * - slice, 18 um grid, grid points
     - 25
     - 51.3%
     - +0.5 ps
     - +9.5 ps
   * - slice, 20 um grid, least-filled places
     - 22
     - 52.3%
     - +19.2 ps
     - +9.9 ps
   * - front end, full groups, grid points
     - 3
     - 55.1%
     - +45.5 ps
     - +6.9 ps
   * - front end, lean groups, grid points
     - 3
     - 55.2%
     - +27.1 ps
     - +5.6 ps
   * - front end, lean groups, least-filled places
     - 3
     - 54.6%
     - +39.0 ps
     - +11.2 ps

Whole sign-off with ``--record`` then passed on ``bin_slice_1200`` and
``front_end_1200``.

Top
---

The first top with 57 groups missed by 3.3 ps at the flow's last stage::

    scan_en (input)  u_apb_regs.dropped_copy[9]$_SDFFE_PP0P_/SE  -3.26

The path runs through seven BUFx12f repeaters of the enable tree, 160 ps,
where release 1.3's had five. The pclk registers' test enables now get a
branch of their own from the pin's buffer (303 enables), and the top's last
stage read setup +38.7 ps and hold +15.0 ps, with the worst enable of that
branch at +58.5 ps. The first whole sign-off of the top with spares failed
because the branch's buffer and its net had the same name, which the
netlist reader of sign-off refuses; the buffer was renamed and the layout
rebuilt, and the top's whole sign-off has not been run again.

Metal fix
---------

On release 1.3's routed top, the patch finder took 24 s on 8,192 random patterns and moved eight
readers, none of them to the delayed copy, because a read of ``STATUS``
with the signal and its delayed copy apart came in no pattern. With
524,288 patterns it moved nine there and on the top with spares, ``STATUS[8]``'s reader to the spare flop.
The metal stage on the rebuilt top used ``spare_g07``'s flop (pclk), NAND2,
inverter and NOR2, 11 to 14 um from the readers, moved nine readers and
routed nine nets again (116.7 um of wire, no router violation). Hold at the
flop's data input was +80.5 ps, so no spare hold buffer was needed. Every
one of the 452,643 start cells kept its master and place.

Sign-off ``--only lock,frozen,equiv,structure,goals`` on the ECO: lock,
structure and frozen passed; equiv failed::

    fail registers: 106 of 4737 registers' next states differ from the
    synthesised netlist: u_apb_regs.apb_prdata[0], ...

The cause is not yet found, and the 106 registers are those that the patch
finder's random patterns found equal. The patched bench passed its 16
items, and the status case failed on release 1.3's RTL (10 errors, ``STATUS
reads 00000114 with core_reset 1``).

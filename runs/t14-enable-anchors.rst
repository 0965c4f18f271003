Trial t14: macro control registers fixed beside their macros, judged at global route
====================================================================================

Run r13's only setup miss after two further ECO rounds is bank 3's macro
enable register, placed in the south band while its macro's pins face the
north band (runs/r13-signoff.rst). The placement scripts fixed a register
beside its macro before global placement only when its output drove macro
pins alone. The enable, write and read enable registers of each bank reach
``A_MEN``, ``A_WEN`` and ``A_REN`` through the two gates that block them in
test mode (an inverter and a NOR), so they were placed freely.
The trial changed flow/place_anchors.tcl to follow a register's output
through up to two gates, and to fix the register beside its macro pins
when every load on the way is a gate or a macro input.

The trial is ``make grt FLOW_CORES=12`` on a clean clone of commit 81d431f
with that change to flow/place_anchors.tcl, in an empty build folder,
started at 22:23 (a first start, at 22:18, was stopped in global placement
because a one-gate version of the change fixed no additional register).
The script fixed 1,262 registers, against 1,238 in run r13. The 24 more
are the enable, write enable and read enable registers of the eight banks,
and after detailed placement each of them stood in the row next to its
macro's pin edge (bank 3's ``mem_enable`` at y = 998 um, against 529 um in
run r13).

The flow's own reports, setup in mode func at the slow corner, worst and
total negative slack in ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - r13 (commit 2f10a51)
     - t14
   * - global placement
     - +0.053, 0
     - +0.128, 0
   * - detailed placement
     - -0.043, -0.25
     - +0.047, 0
   * - clock tree
     - -1.138, -34.9
     - -1.283, -35.5
   * - global route, after repair
     - -0.106, -0.11
     - -0.346, -0.59
   * - hold at global route
     - -0.031
     - -0.051

Placement came out better than in run r13, but global route came out worse:
the worst path there runs from ``u_datapath.u_lanes/by_product.lane[5].b_is_iy``
to ``partial_q[58]``, in the lane products in the east strip, at -0.35 ns,
where run r13 read -0.11 ns on a path of the same unit. The bank paths that
the change is for do not appear among the failing endpoints at global
route, but they did not in run r13 either, since their detour shows only
after detailed routing. The lane product path was not read further.

The change is not committed. Whether the lane products' loss comes from the
change or from the placer's response to 24 more fixed cells has not been
found, and the trial was not routed.

Run r12: scrubber registers beside their banks, stopped in the ECO
==================================================================

Run r12 was meant as the fifth attempt on the setup target: ``make signoff
FLOW_CORES=12 SIGNOFF_ARGS=--record`` on a clean clone of commit 01d5356
with an empty build folder and an empty pending list, started at 12:27. Its
one change against run r11 (commit 9c79b9b) fixed each bank's scrubber
registers (state, word pointer and lane exclusion, 120 in all) at the centre
of that bank's address pins before global placement, so that bank 1's scrub
word would no longer cross the north band twice (runs/r11-signoff.rst). A
first start from 9c79b9b itself was stopped in global placement, because its
pending list still held run r11's row, which fails once its item passes.

The placement hook reported::

    place_anchors: 120 scrubber registers go beside their bank's address pins
    place_anchors: 1284 registers fixed beside their macro pins

Figures by stage
----------------

Setup in mode func at the slow corner, worst and total negative slack in ns.
Placement and global route are the flow's own reports (both corners in one
session, placement parasitics or global-route estimates); the routed rows
come from OpenSTA on the routed database with the run's own slow-corner SPEF
(flow/extract.tcl), the same reading that the ECO prints.

.. list-table::
   :header-rows: 1

   * - Stage
     - r11 (commit 0656199)
     - r12 (commit 01d5356)
   * - global placement
     - +0.110, 0
     - -0.137, -6.99
   * - clock tree
     - -1.060, -34.3
     - -1.044, -28.6
   * - global route, after repair
     - -0.374, -1.32
     - -0.947, -7.99
   * - detailed route, before the ECO
     - -0.604
     - -1.268, -106.5
   * - after ECO round 1, extracted
     - -0.728
     - -2.740, -36.7

Detailed routing took 1 h 15 min (r11: 1 h 59 min). The first ECO round
changed 631 nets (r11: 354) and took 1 h 20 min (r11: 31 min), 53 min of it
in its first detailed routing, which ended in stubborn-tile passes on one
thread, and the rest in the routing after its antenna repair.

Diagnosis
---------

Before the ECO, the worst paths were the BIST din port to band 1's input
register (-1.27 ns, the port's net driven by an sg13g2_buf_2 at 0.82 pF and
2.56 ns slew), the south banks' tag compare into the align unit (-1.11 ns),
and the address registers of banks 1 and 3 (-0.89 ns), reached from the
hazard unit through the scrubber logic that now sat beside bank 3, and from
the restart register. After the first round the worst 16 endpoints were
the scrubber's own lane exclusion and state registers, up to -2.740 ns::

    restart$_DFF_PN0_/Q                      0.142 pF  0.730 ns   3.884
    u_window/u_scrubber/c92_/Y  (inv_1)      0.108 pF  0.750 ns   4.819
    fanout31193/X               (buf_1)      0.648 pF  4.062 ns   9.229
    u_window/u_scrubber/c1010_/Y (nand2_1)   0.100 pF  1.662 ns  12.784
    u_window/u_scrubber/exclude[0]$_DFFE_PN0P_/D                 13.657  slack -2.740

With the registers beside their banks, every net that the scrubber shares
among the banks (restart, the event's centre word and bank, the start of a
slot, the end of a pass) runs to eight places across the die, where in
run r11 it stayed in the west strip. The repair then built those nets with
weak buffers: the ECO's repair left 21 slew and 6 capacitance violations,
the worst 4.47 ns against 2.51 ns on the restart net above. The setup miss
moved from one scrub path to the scrubber's control, and grew.

The run was stopped at 16:10, when the second round's extraction had read
-2.740 ns. It could not have ended in time to be recorded, and it was not
converging. Commit 20226d7 takes the change back. Nothing of this run was
signed off, and no view or record was written.

What follows
------------

The placement rule moved the scrub decision to the banks but left the
scrubber's shared control in one place; the next step has to move both, in
the RTL: a copy of the shared scrubber control per band, registered there
(with the cycle it costs shown by the bench), or the scrub decision
registered a cycle earlier. Either needs the bench, coverage and mutants to
pass again, and it was not started here.

Run r17: jog patches and the ECO's driver rule, from a clean checkout
====================================================================

Run r17 is ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` on a clean
clone of commit 74ae9e5 (commit 55ac3a1 with the pending list emptied), in
an empty build folder. It ran from 05:36 to 08:47 (3 h 11 min): synthesis
to global route 31 min, detailed routing 57 min, eight ECO rounds 78 min,
jog patches, fill, GDS, views and sign-off 19 min, the project's own checks
5 min. Against run r14 it holds the ECO changes of commits 10aae6f (stronger
drivers on failing paths with over 0.75 ns of slew, from round 2), f038fb0
(pins within 2 % of a slew or capacitance limit count as violations) and
2cc5ff2 (up to eight rounds, ending at the first clean one), and the jog
patch stage of trial t15 (t15-jog-patches.rst). Runs r15 and r16 were
stopped in their clock-tree stage, since their commits held the first two
versions of the patch stage.

Up to detailed routing the run repeated run r14: the first ECO round read
the same -0.814 ns. The rounds read, from the kit's extraction at the start
of each::

    round 1   setup -0.814 ns, hold 0.113 ns, 2 slew and 14 capacitance violations   387 nets changed
    round 2   setup -0.977 ns, 30 outputs on failing paths over 0.75 ns               120 nets changed
    round 3   setup -0.860 ns, 8 such outputs                                           54 nets changed
    round 4   setup -0.343 ns, 10 such outputs                                          25 nets changed
    round 5   setup -0.100 ns                                                           49 nets changed
    round 6   setup +0.051 ns, hold 0.155 ns, 1 slew violation                           0 nets changed
    round 7   the same                                                                    0 nets changed
    round 8   the same                                                                    0 nets changed

The patch stage found 1,341 jogs of at most 10 nm and patched 816; 138 lay
on runs across their layer's direction, and 25 were left because a patch
would have come too close to another net or to a macro. Sign-off gave::

    FAIL  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_window/g_bank[2].u_bank/u_sram/u_macro/A_BIST_REN 0.8517 ns (at most 0.5952)
        fail slew/func/typ_1p20V_25C: 1 pins over; worst u_window/g_bank[2].u_bank/u_sram/u_macro/A_BIST_REN 0.7239 ns (at most 0.476)
        fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_window/g_bank[2].u_bank/u_sram/u_macro/A_BIST_REN 0.6196 ns (at most 0.38)
        (the same three in mode shift)
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF FAIL ofe (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The run wrote its figures to runs/signoff.csv, which this commit holds. The
project's own checks passed on the final layout: scan shift through 9
chains, xcheck (782 cycles, no unknown control output), the floorplan
checks (5,870 of 5,870 scan flops on a chain), region density (north
59.7 %, south 59.0 %, limit 60 %), the stall check (554 registers, worst
+0.923 ns) and view-check (94 of 94). runs/ofe-routed.png is this run's
final layout (``make final-image``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (2c2f7c1)
     - r17 (74ae9e5)
   * - setup, func, slow (ns)
     - -0.250 (11 endpoints)
     - +0.062
   * - setup, func, typical and fast (ns)
     - +1.611, +2.294
     - +1.605, +2.278
   * - hold, func, slow, typical, fast (ns)
     - +0.166, +0.096, +0.049
     - +0.155, +0.089, +0.049
   * - slew and capacitance misses
     - 1 capacitance pin, 0.9 fF over
     - 1 slew pin, 0.257 ns over at the slow corner
   * - DRC markers
     - 1 (M2.b)
     - 0
   * - clock slew (ps), port skew (ns)
     - 76.4, 0.158
     - 76.6, 0.153
   * - power (mW), IR drop (mV)
     - 75.09, 1.76
     - 75.12, 1.75
   * - cells placed
     - 79,768
     - 79,886
   * - wire length (m)
     - 6.14
     - 6.15

Diagnosis
---------

The slew miss is bank 2's BIST read enable. Its net, ``net30934``, is driven
by ``wire30945``, an ``sg13g2_buf_16`` that the flow's repair placed in the
west strip at (152.8, 716.3), south-west of the bank's macro, and it runs
1,816 um to the macro's ``A_BIST_REN`` at the top edge (572.1, 976.1) and on
to a buffer in the north band at (579.4, 1245.3). The buffer that drives
``wire30945`` stands at (582.5, 542.4), so the signal goes west to the strip
and back east. From round 3 the ECO listed the pin at every round, but its
driver rule only makes a buffer stronger or adds one beside a driver that is
not a buffer, and ``sg13g2_buf_16`` is the largest, so rounds 6 to 8 changed
nothing and repeated the same reading.

Two fixes went into the ECO stage (commit 8e5422f). A load at its slew limit
whose driver is already the largest buffer gets an ``sg13g2_buf_8`` beside
itself, which sees the long wire against a standard cell's 2.5 ns limit and
drives the macro pin over a short wire. The rounds also stop after a round
that changed no net, since the next would read the same layout; in this run
that would have saved two rounds (8 minutes).

Setup closed by the ECO's driver rule: the extraction of round 2 listed 30
outputs on failing paths with over 0.75 ns of slew, and rounds 2 to 5 drove
them harder until round 6 read +0.051 ns. The sign-off read +0.062 ns.

Copy r17a
---------

A ninth ECO round with the new rule ran by hand on a copy of the run's
final ECO database, followed by the patch stage, fill, GDS and a full
sign-off of the copy. The round read the same +0.051 ns and one slew
violation, buffered the one load, and changed 2 nets. The first try of the
round wrote its database but then failed the stage's done check, since the
new rule's result overwrote the variable that names the done file; the
flow would have stopped there. That is fixed in commit 68de731, and the
copy went on from the written database. The copy's sign-off passed every
design check (setup +0.062 ns at the slow corner, hold +0.049 ns, no slew,
capacitance or fanout miss, DRC, LVS, antenna, IR drop and routing pass).
It reported FAIL only on bookkeeping: its checkout's pending list still held
the rows for slack, electrical and DRC, which the sign-off fails once
nothing fails under them, and its record check compared with run r11's
figures (excepted endpoints 2,522 against 2,432). The patch stage ran a
second time on that copy, over the patches of run r17, and added the same
816 rectangles again. This is a copy, not a clean run.

Not checked
-----------

The run is not signed off. The new ECO rule was tried only on the copy
above, not in a clean run, and the project's own checks were not run on the
copy. The stricter antenna probe of run r14 was not repeated on this
layout.

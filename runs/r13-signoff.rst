Run r13: the registered scrub decision, from a clean checkout
=============================================================

Run r13 is ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` on a clean
clone of commit 2f10a51 (the RTL of 8b0e508 with the pending list emptied),
in an empty build folder. It ran from 17:55 to 22:09 (4 h 14 min):
synthesis to global route 51 min, detailed routing 1 h 9 min, three ECO
rounds 1 h 22 min, fill, GDS, views and sign-off 41 min, the project's own
checks 10 min. Its one change against run r11 is in the RTL: each bank registers
its stale lanes a cycle before the scrub write, and the scrubber waits one
state (DECIDE) for them (doc/specification.rst, section Tag scrubber).

Through global route the run repeated trial t13 exactly (global placement
+0.053 ns, global route -0.106 ns, against +0.110 and -0.374 in run r11).
At global route the worst path had moved from the scrub path to the lane
products in the east strip. The routed layout read worse than r11's in the
ECO, and the third round left more behind::

    round 1   eco: routed, slow corner, setup -0.811 ns, hold 0.096 ns   383 nets changed
    round 2   eco: routed, slow corner, setup -0.816 ns, hold 0.154 ns    78 nets changed
    round 3   eco: routed, slow corner, setup -0.653 ns, hold 0.169 ns    35 nets changed

Sign-off gave::

    FAIL  electrical   15 of 19 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst ANTENNA_411/A 4.232 ns (at most 2.507), ANTENNA_384/A 3.966 ns (at most 2.507)
        fail slew/func/typ_1p20V_25C: 1 pins over; worst ANTENNA_411/A 2.616 ns (at most 2.507)
    FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.27068 ns (at least 0), u_window/slot_base[1]$_DFFE_PP_/Q to u_window/g_bank[3].u_bank/mem_enable$_DFF_PN0_/D; 4 of 13988 endpoints miss, by 0.4929 ns in all
    SIGNOFF FAIL ofe (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The change did what it was made for: bank 1's scrub path, run r11's only
miss, no longer appears among the failing endpoints. The new worst path
runs from the window's slot counter through the scrubber's bank grant to
bank 3's macro enable register. The gate that forms the enable
(``c359_``, a ``sg13g2_nand3_1``) drives a 107 fF net and switches in
1.49 ns, and five ``sg13g2_buf_8`` wire buffers then carry it 1.1 ns to the
register::

    place22929/X (sg13g2_buf_4)            243 fF   0.394   0.445    8.332
    u_window/g_bank[3].u_bank/c359_/Y      107 fF   1.455   1.486    9.818
    wire30357/X ... wire30353/X (5 x sg13g2_buf_8)               11.239
    u_window/g_bank[3].u_bank/mem_enable$_DFF_PN0_/D                 11.270
    slack (VIOLATED)                                                 -0.271

The slew miss is one net: ``rebuffer30963``, a buffer that the third ECO
round inserted, drives 0.56 pF through two antenna diodes. Nets that the
third round changes are routed after it and never extracted again before
sign-off, so no round saw that net's routed load. The ECO's own reading at
the start of a fourth round (below) matched the sign-off exactly (-0.271
ns, 3 slew and 1 capacitance violations).

Figures against run r11 (report.json of each sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (0656199)
     - r13 (2f10a51)
   * - setup, func, slow (ns)
     - -0.101 (9 endpoints)
     - -0.271 (4 endpoints)
   * - setup, func, typical and fast (ns)
     - +1.514, +2.282
     - +1.595, +2.421
   * - hold, func, slow, typical, fast (ns)
     - +0.200, +0.113, +0.053
     - +0.169, +0.089, +0.047
   * - slew misses
     - 0
     - 3 pins on one net
   * - clock slew (ps), port skew (ns)
     - 100.5, 0.165
     - 73.7, 0.197
   * - power (mW), IR drop (mV)
     - 75.28, 1.81
     - 74.67, 1.64
   * - cells synthesized, placed
     - 63,282, 79,240
     - 63,460, 79,681
   * - wire length (m)
     - 6.05
     - 6.17

The project's own checks passed on the final layout: scan shift through
9 chains, xcheck (782 cycles, no unknown control output), the floorplan
checks, region density (north 59.5 %, south 58.9 %, limit 60 %) and the
stall check (554 registers, worst +0.437 ns at bank 3's
``mem_enable``). The hand-off views were written and read back by
``make view-check``. runs/signoff.csv was written in the run's own clone
and is not committed, since run r11 stays the release and its figures stay
the record. The layout picture runs/ofe-routed.png stays run r11's.

A fourth and fifth round, tried after the run
---------------------------------------------

After the run, a copy of its build folder took two more extraction and ECO
rounds by hand, with the flow's own scripts (flow/extract.tcl and
flow/eco.tcl, the settings of flow/settings/final.mk) at 6 threads, from
21:50 to 22:13. This is not a clean run and no sign-off was run on it::

    round 4   eco: routed, 3 slew and 1 capacitance violations
              eco: routed, slow corner, setup -0.271 ns, hold 0.169 ns   39 nets changed
    round 5   eco: routed, 0 slew and 0 capacitance violations
              eco: routed, slow corner, setup -0.128 ns, hold 0.169 ns    0 nets changed

The fourth round removed the slew miss and brought setup to -0.128 ns. An
OpenSTA session on the database after it, with the fifth extraction at the
slow corner, found one failing endpoint, bank 3's ``mem_enable`` at
-0.128 ns, on the same path as above, now starting at the hazard unit's
registered advance (``u_hazard/advance[0]``); the next endpoint has
+0.04 ns. ``c359_`` is still an ``sg13g2_nand3_1`` at 107 fF and 1.45 ns
of slew. The fifth round's resizer reported two setup violations
before its repair and changed no net, so by its own timing, which it
takes after estimating the changed nets again, that path met. Why its
timing and the extraction read at the start of the same session differ on
this path was not found.

The placement shows the cause. Bank 3's macro (x = 985 to 1,769 um,
y = 785 to 976 um, MX) has its pins on its north edge, facing the north
band, where ``c359_`` sits (x = 976, y = 1,013 um). Its ``mem_enable``
register was placed at x = 1,004, y = 529 um, in the south band, on the
other side of the macro column, and the routed net from the gate goes
round the east end of the column: the five wire buffers stand at x = 1,319
to 1,905 um, and the register's output comes back to ``A_MEN`` through
more of them. The placement scripts fix a register beside its macro only
when its output drives macro pins alone; this one reaches ``A_MEN``
through the gate that blocks the enable in test mode, so it was placed
freely.

More rounds do not close this path. The next change is to fix such a
register beside its macro pins when its output reaches them through the
test-mode gates. Trial t14 tried that to global route
(runs/t14-enable-anchors.rst).

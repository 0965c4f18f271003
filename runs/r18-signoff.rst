Run r18: SIGNOFF PASS from a clean checkout
===========================================

Run r18 is ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` on a clean
clone of commit e6bd94e (commit 4f65d0c with the pending list emptied), in
an empty build folder. It ran from 10:42 to 14:52 (4 h 10 min): synthesis
to global route 27 min, detailed routing 59 min, eight ECO rounds 2 h 15 min
(round 3 alone 62 min), jog patches, fill and GDS 4 min, views, sign-off and
the project's own checks 24 min. Against run r17 it holds the ECO stage's
load buffer rule and the stop at a round that changes no net (commits
8e5422f and 68de731).

Up to detailed routing the run repeated run r17: the same timing at each
repair of global route, and the same first ECO reading of -0.814 ns. In
round 2 the new rule put ``eco_load_0``, an ``sg13g2_buf_8``, at (573.1,
1009.3) beside bank 2's ``A_BIST_REN``, behind the ``sg13g2_buf_16`` of the
west strip, so from round 3 on the rounds differ from run r17. The rounds
read, from the kit's extraction at the start of each::

    round 1   setup -0.814 ns, hold 0.113 ns, 2 slew and 14 capacitance violations   387 nets changed
    round 2   setup -0.977 ns, 30 outputs on failing paths over 0.75 ns, 1 load        122 nets changed
    round 3   setup -0.324 ns, 5 such outputs                                            36 nets changed
    round 4   setup -0.548 ns, 9 slew and 1 capacitance violations, 7 such outputs       26 nets changed
    round 5   setup -0.165 ns                                                            61 nets changed, none rerouted
    round 6   setup -0.003 ns                                                             5 nets changed, none rerouted
    round 7   setup +0.057 ns, 1 pin within 2 % of a limit                                2 nets changed, none rerouted
    round 8   setup +0.062 ns, hold 0.155 ns, no violation                                stop

The patch stage found 1,340 jogs of at most 10 nm and added 813 patches,
each grown along its whole straight run. It left 147 jogs on runs across
their layer's direction, 21 where a patch would have come too close to
another net and 1 beside a macro. Sign-off gave::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ofe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at the slow corner is inside the solver
(``u_datapath.u_solver/operand_d[3]`` to ``reduced_q[22]``, +0.062 ns). The
worst slew at the slow corner is bank 1's ``A_ADDR[5]`` at 0.555 ns against
0.595 ns, and the worst capacitance is ``input7699/X`` at 293.2 fF against
300 fF. The project's own checks passed on the final layout: scan shift
through 9 chains, xcheck (782 cycles, no unknown control output), the
floorplan checks (5,870 of 5,870 scan flops on a chain, 79,105 cells at
65.6 % placed utilization), region density (north 59.7 %, south 58.9 %,
limit 60 %), the stall check (554 registers, worst +0.647 ns) and view-check
(94 of 94). The run wrote runs/signoff.csv, which this commit holds, and
runs/ofe-routed.png is its final layout (``make final-image``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (74ae9e5)
     - r18 (e6bd94e)
   * - verdict
     - FAIL, electrical
     - PASS
   * - setup, func, slow, typical, fast (ns)
     - +0.062, +1.605, +2.278
     - +0.062, +1.607, +2.282
   * - hold, func, slow, typical, fast (ns)
     - +0.155, +0.089, +0.049
     - +0.155, +0.089, +0.049
   * - slew, capacitance, fanout misses
     - 1 slew pin, 0.257 ns over (slow)
     - 0
   * - DRC markers
     - 0
     - 0
   * - clock slew at typical (ps), port skew of clk at slow (ns)
     - 76.6, 0.153
     - 76.9, 0.223
   * - power (mW), IR drop (mV)
     - 75.12, 1.75
     - 75.12, 1.75
   * - cells, make final-check
     - 79,111
     - 79,105
   * - wire length (m)
     - 6.15
     - 6.15
   * - ECO rounds, time
     - 8 (3 changed nothing), 78 min
     - 8 (the last found no violation), 2 h 15 min
   * - stall check, worst slack (ns)
     - +0.923
     - +0.647

Release bars
------------

After the run, ``signoff run signoff/ofe.toml -D work=build/flow --release
--out build/signoff/release`` ran on the same build from 14:52 to 15:07 and
gave SIGNOFF PASS with 30 checks passed, the record check 18 of 18
(runs/release-1.1.rst).

Probe: the stricter antenna deck
--------------------------------

The copy of the kit's antenna deck without the credit for a driver that a
higher metal joins (runs/r11-signoff.rst) was run by KLayout on run r17's
6_final.gds, with two threads, from 10:43 to 11:02, written to /var/cache
and not committed. It flagged 66 gate polygons. 58 lie inside the eight SRAM
macros at their input pins (bank 5 and bank 7 ``A_BIST_ADDR[3]`` up to 248,
bank 0 ``A_ADDR[6]`` 236, bank 4 ``A_ADDR[6]`` 222, the rest from 201 to
219). 8 lie in the logic at four scan flops (the scrubber's ``exclude[28]``,
bank 5's ``scrub_decide_enable``, bank 7's ``capture[60]`` and the divider's
``divisor[28]``), with cumulative ratios of 200.4 to 202.3. The same probe
on run r14's GDS had found 56, with the same three of these flops and
ratios. On run r18's own 6_final.gds (14:53 to 15:13, two threads) it
flagged 60 gate polygons: 52 inside the macros, again up to 248 at
``A_BIST_ADDR[3]`` of banks 5 and 7, and the same 8 in the logic. Bank 2
dropped from 14 to 8; which nets made the difference was not traced. The pin
names come from the nearest macro input and were not traced through the
macro.

The records of runs r11 and r14 said that the macros' LEF carries no antenna
gate area. That is wrong: each of the macro's 284 input pins has an
``ANTENNAGATEAREA`` and an ``ANTENNAMAXAREACAR``, which the flow's antenna
repair reads, and by the rule of the flow and of the sign-off these nets
pass. Under the stricter deck they stay open, and a diode beside each
flagged macro input would cover them. None is placed.

Not checked
-----------

Why round 3's detailed route started from 3,087 violations and ran 62
minutes for 29 rerouted nets was not examined. The control mutant draw of
the sign-off left one survivor (19 of 20 caught, within the bar of 70 %),
also present in run r17: bank 1's scrub hit in rtl/ofe_scrubber.sv, line 63,
stuck at 0. No test catches it yet (runs/own-checks.rst). The 169 jogs that
got no patch were judged only by the sign-off's DRC, which found no marker.

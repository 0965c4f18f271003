Run r7: sign-off after the per-band BIST registers and gate placement
=====================================================================

Run r7 took the RTL change of commit a7625de (BIST registers and read
selection in each band, operand selection registered in each lane), a
placement density of 0.53 and the clock-gate placement of commit d779272
(runs/r7-grt.rst) to GDS and a full sign-off. It is ``make signoff`` in one
build folder that started from a clean clone of commit 28acc01. Synthesis,
floorplan and placement come from that commit, and the later stages were
redone by their content stamps after each fix below. The last invocation was
``make signoff FLOW_CORES=14`` at commit 5e3415a, and its ECO, fill, GDS,
views, sign-off and own checks took 99 minutes.

Detailed route and ECO
----------------------

Detailed routing took 75 minutes at 10 threads: 37,275 violations after the
first pass, none after ten iterations, then two antenna rounds (153 and 7
diodes). Signal wire fell from 6.17 m (r6) to 5.65 m.

The ECO stopped twice before it repaired anything::

    eco: routed, 13 slew and 17 capacitance violations
    eco: routed, slow corner, setup -0.300 ns, hold -0.239 ns
    eco: routed, fast corner, setup 2.094 ns, hold -0.069 ns
    [ERROR EST-0104] inconsistent parasitics state

First insert_buffer stopped after a driver had been swapped, and then, with
the buffers made by hand, repair_design stopped the same way. The resizer
refuses to start while nets that were edited outside it wait for
parasitics. flow/eco.tcl now makes its drive and clock-gate buffers with
odb, estimates every net again after those edits and reads the extraction
back before the repair (commits ba27e50 and 5e3415a). It also leaves macro
outputs to repair_design. The ECO was set back to one round, since the two
stops had used the time that a second round needed. The third attempt ran::

    eco: 19 drivers, 5 buffers made stronger, 1 buffers inserted
    [INFO RSZ-0038] Inserted 34 buffers in 95 nets.
    final | ... | -0.114 | ... | u_window\/u_align\/u_window_gate.u_cell/SCE
    [INFO RSZ-0032] Inserted 70 hold buffers.
    eco: 271 nets changed, 154 of them unrouted

Its routing reached no violation, and two antenna rounds added 44 diodes
and then repaired two more nets. The setup miss left by the repair is on a
clock gate's SCE pin, driven from scan_en, which both sign-off modes hold.

Sign-off
--------

``signoff run signoff/ofe.toml`` gave SIGNOFF FAIL with 25 checks passed,
DRC, LVS, routing, parasitics, antenna, ir, power, gatesim and equiv among
them.

.. list-table:: Sign-off, r6 against r7
   :header-rows: 1

   * - Figure
     - r6
     - r7
   * - Setup, func slow
     - -0.945 ns, 153 endpoints, -42.37 ns
     - -0.810 ns, 86 endpoints, -20.24 ns
   * - Setup, func typ / fast
     - +1.509 / +2.448 ns
     - +1.623 / +2.432 ns
   * - Setup, shift slow / typ / fast
     - +25.483 / +27.159 / +28.098 ns
     - +25.480 / +27.223 / +28.082 ns
   * - Hold, func slow / typ / fast
     - +0.219 / +0.110 / +0.038 ns
     - +0.119 / +0.072 / +0.006 ns
   * - Hold, shift slow / typ / fast
     - +0.219 / +0.110 / +0.038 ns
     - +0.119 / +0.072 / +0.016 ns
   * - Slew misses, slow / typ / fast
     - 11 / 9 / 9
     - 4 / 1 / 1
   * - Capacitance misses, slow / typ / fast
     - 37 / 2 / 0
     - 36 / 15 / 1
   * - Clock slew, port skew
     - pass
     - 193 ps at typ on 3 pins (limit 150); 0.515 ns port skew on 3 registers (limit 0.5)
   * - Signal wire
     - 6.17 m
     - 5.65 m
   * - Power
     - 69.04 mW
     - 70.05 mW
   * - Region density, north / south band
     - 60.2 % / below 60 %
     - 59.0 % / 58.4 %

The worst setup path runs from ``u_window/read_b_stage`` to the enable of a
bank clock gate (``u_window/g_bank[1].u_bank/c459_``). The clock stage had
moved that gate from beside its enable logic to its registers, so its enable
net is now long, and the gate's clock arrives ahead of its registers. The
stall check fails on the same pin at -0.246 ns (r6: -0.160 ns at a bank
address register). The BIST slew misses fell from 11 to 1 at the slow
corner (A_BIST_BM[32] of bank 4, 0.690 ns against 0.595 ns). The other three
are two align-unit inputs and the buffer ``place23068``, whose output net
carries 528 fF against 300 fF and was not among the nets that the ECO's
timing flagged. 28 of the 36 capacitance misses at the slow corner are
A_DOUT outputs of the macros, which the ECO leaves to repair_design and
which it did not repair.

The clocks check fails on two items that r6 passed: three output position
registers of the output stage (worst ``position_ts[4][27]``) are clocked
0.515 ns off the mean of the port registers, and three clock pins see up to
193 ps of slew at the typical corner (worst ``u_window/u_align/win_ts[9]``). runs/signoff.csv was written by a second sign-off run of the
same layout with ``--record``.

The project's own checks on the final layout: scan_shift (9 chains), xcheck
(782 cycles), final-check and density-check pass; stall-check fails at
-0.246 ns. Every miss is in signoff/pending.

Not done: a second ECO round, a placement region for each BIST band copy,
and a limit on how far a clock gate may move from its enable driver.

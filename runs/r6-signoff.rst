Run r6: make signoff from a clean checkout
==========================================

``make signoff FLOW_CORES=10`` ran on a clean clone of commit 4a1e279 with an
empty build folder. It took about 3 h 12 min from synthesis to the end of the
project's own checks: 11 minutes to the clock tree, 13 minutes of
global routing, 64 minutes of detailed routing with its antenna rounds, 80
minutes of timing ECO, and 23 minutes for fill, GDS, the hand-off views and
sign-off. It is the first run in which one command took the block from the
sources to a full sign-off report.

Up to the ECO the run matched run r4 (1,110 repair buffers and 199 setup
buffers at global route, the same ECO repair figures). The ECO now starts
incremental routing before its first edit, so every net that it makes gets a
global route::

    eco: 738 nets changed, 395 of them unrouted
    [INFO DRT-0199]   Number of violations = 10435.   (first pass)
    [INFO DRT-0199]   Number of violations = 0.       (14th iteration)
    [INFO GRT-0012] Found 29 antenna violations.
    [INFO GRT-0015] Inserted 74 diodes.
    [INFO DRT-0199]   Number of violations = 0.       (after 1,807)

The ECO's routing ended in 80 minutes, against about five hours for r4's,
and left no open net.

.. list-table:: Sign-off, r4 against r6
   :header-rows: 1

   * - Figure
     - r4
     - r6
   * - Setup, func slow
     - -0.970 ns, 156 endpoints
     - -0.945 ns, 153 endpoints (-42.37 ns in all)
   * - Setup, func typ / fast
     - met
     - +1.509 / +2.448 ns
   * - Setup, shift slow / typ / fast
     - met
     - +25.483 / +27.159 / +28.098 ns
   * - Hold, func and shift, slow / typ / fast
     - worst +0.024 ns
     - +0.219 / +0.110 / +0.038 ns
   * - Slew misses, slow
     - 9
     - 11 (worst A_BIST_ADDR[2] of bank 4, 1.518 ns against 0.595 ns)
   * - Capacitance misses, slow / typ
     - 38 / 3
     - 37 / 2 (worst 328 fF against 300 fF)
   * - Routing, parasitics
     - 4 open ECO nets
     - pass
   * - DRC, LVS
     - not read
     - pass
   * - Power
     - 69.03 mW
     - 69.04 mW

The command's verdict was SIGNOFF FAIL, with 25 checks passed, slack,
electrical and goals open, and two failures that concern the configuration
of that commit rather than the layout: ``clocks`` found nothing failing under
the pending row for clock slew, which has since been removed, and ``record``
compared the figures with runs/signoff.csv as it stood at that commit
(run r3's).

The project's own checks: scan_shift (9 chains), xcheck (782 cycles) and
final-check pass. density-check fails on the north band at 60.2 % against
60 %. stall-check fails at -0.160 ns, on the path from the sweep state to a
bank address register (``u_window/g_bank[1].u_bank/address[2]``), the same
endpoint as r3's -0.144 ns.

Causes of the remaining misses
------------------------------

The placed layout puts the BIST registers and the BIST read multiplexer in
one corner, where the west strip meets the south band below bank 4. One
register stage drives the BIST inputs of all eight macros, and the read
multiplexer takes the capture words of all eight banks, so 512 read nets
and the input fan-out meet there. This is the densest routing of the block,
where the detailed router spent most of its iterations in runs r4 and r6,
and the slew misses are the BIST inputs of bank 4 beside it. A register copy
and a read selection in each band would take three quarters of the read
nets out of the west strip. That change to the RTL has not been made.

Run r4: wire load at global route
=================================

Cause
-----

Run r3 met setup within 0.03 ns at global route and missed it by 5.6 ns
after detailed routing, at the slow corner, on the BIST output multiplexer.
The path runs from ``select_output[2]`` through ``c969_`` and ``c971_``,
which sit at the channel between the macro columns in band L1 and band L2.
The direct distance is 619 um, but the center channel was full, so the global
route took the net east into the east strip and back. Its routed wire is
3,125 um long, 1,959 um of it on Metal5 over the macros::

    1    0.670    4.287    2.604    8.935 ^ u_window/u_bist/c969_/Y (sg13g2_nor2b_2)
    1    0.765    4.677    5.987   14.922 v u_window/u_bist/c971_/Y (sg13g2_nand2_2)

The global router knew the detour. Its estimate of the wire's load was too
low, because the kit's estimate gives Metal5 0.086 fF/um and extraction reads
much more over the macros. The length of 6,000 routed nets was taken on each
layer from r3's routed database, and 1,883 of them were matched by name to
their extracted load in r3's SPEF. A least-squares fit gave:

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit estimate (fF/um)
     - Fit (fF/um)
   * - Metal2
     - 0.169
     - 0.155
   * - Metal3
     - 0.183
     - 0.183
   * - Metal4
     - 0.166
     - 0.191
   * - Metal5
     - 0.086
     - 0.223

The median error of the fit per net is 10 %. Over all nets, extraction read
1.02 times the kit's estimate (median), and 1.61 times on the 209 nets longer
than 500 um. Of the 1,649 nets above 0.15 pF, 189 are routed more than about
2.5 times their half-perimeter.

Fix
---

Global routing now sets Metal4 and Metal5 to the fitted values before its
repair (flow/grt.tcl), with a slew margin of 20 % for the typical corner and a
capacitance margin of 10 %. Placement and the clock tree keep the kit's
values. Run r4 took r3's stages up to the clock tree unchanged (their stamps
match) and ran global and detailed routing again (9 threads).

.. list-table:: Global route, the flow's own figures after antenna repair
   :header-rows: 1

   * - Figure
     - r3
     - r4
   * - repair_design: slew / capacitance misses found
     - 435 / 122
     - 815 / 344
   * - repair_design: buffers inserted
     - 515
     - 1,110
   * - repair_timing: setup at start, end
     - -2.467, -0.011 ns
     - -2.425, -0.139 ns
   * - Setup, hold at the end of the stage
     - -0.032, -0.047 ns
     - -0.279, -0.025 ns
   * - Slew / capacitance misses at the end
     - 25 / 7
     - 40 / 0
   * - Overflow
     - 0
     - 0
   * - Global wire length before repair
     - 7.58 m
     - 7.58 m (the same route)

The figures of r4 are now pessimistic where r3's were optimistic, and the
repair buffers every net that detours. Setup at the end of the stage is
worse than r3's by estimate only: it rests on the higher Metal5 load that
extraction confirms.

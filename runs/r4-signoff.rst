Run r4: sign-off
================

The final layout of run r4 (layout of commit b9d6d80, ECO of commit adbb98e,
runs/r4-eco.rst) was signed off with ``signoff run signoff/ofe.toml -D
work=build/flow-r4 -j 12 --record`` and the configuration of commit 4a1e279.

Results
-------

The run ended and recorded its figures in runs/signoff.csv, but its report
folder was not kept, so the per-corner slack figures below are those read
from its log while it ran, and the DRC and LVS results were not read at all.
Those two checks count as unchecked for r4, and r3 remains the last layout
with DRC and LVS read as passing.

.. list-table:: Sign-off checks of run r4
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench, size, coverage, structure, crossings, antenna,
       grid, placement, equiv, macros, mutants, gatesim, corners, power,
       exceptions, constrained, sdc, ir
   * - fail
     - parasitics and routing (four unrouted ECO nets), clocks (the check
       passes, but signoff/pending still listed it as open)
   * - open
     - slack, electrical, goals
   * - not read
     - drc, lvs

.. list-table:: Figures recorded by the run, against run r3
   :header-rows: 1

   * - Figure
     - r3
     - r4
   * - Worst setup slack
     - -3.139 ns
     - -0.970 ns
   * - Worst hold slack, every mode and corner
     - -0.004 ns
     - +0.024 ns
   * - Standard-cell area
     - 1.0844 mm2
     - 1.0989 mm2
   * - Signal wire
     - 6.166 m
     - 6.167 m
   * - Power (sustained workload activity)
     - 68.95 mW
     - 69.03 mW
   * - Timed and excepted endpoints
     - 27,595 and 2,428
     - 27,594 and 2,426

.. list-table:: Worst slack against run r3 (ns)
   :header-rows: 1

   * - Mode, corner
     - r3 setup / hold
     - r4 setup / hold
   * - func, slow
     - -3.139 / +0.206
     - -0.970 / met
   * - func, typ
     - +1.533 / +0.104
     - met / met
   * - func, fast
     - +2.464 / -0.004
     - met / met
   * - shift, slow
     - +25.481 / +0.206
     - met / met
   * - shift, typ
     - +27.183 / +0.113
     - met / met
   * - shift, fast
     - +28.114 / +0.021
     - met / met

Only the worst figures were kept for r4. "Met" means the run's log listed
the mode and corner as passing, and the worst hold slack over all of them
is +0.024 ns.

Setup at the slow corner improved from -3.139 to -0.970 ns and from 343 to
156 failing endpoints. Hold, clock slew and the stall target are met, and
the clock check passes, because the ECO buffered the two clock gates that
drove distant registers.

Causes of the misses
--------------------

Four nets that the ECO created for its stronger drivers and clock-gate
buffers were left unrouted, so the routing check reports four opens and the
parasitics check four nets without parasitics::

    fail opens: 4 of 79581 signal nets open: eco_drive_net_432935
        (eco_drive_432946/A on Metal1 at 1397.360 1015.138 um does not reach
        u_datapath.u_lanes/by_product.u_first_tree/c3927_/Y), ...

The ECO made these nets before it started incremental global routing, so
the global router never saw them and gave them no guides, and the detailed
router does not route a net without guides. Nets that a later repair step
changed again were routed. The ECO now starts incremental routing before
its first edit, and it stops when any net has neither wire nor guides. That
check flags exactly these four nets on r4's final database and none on
r3's. The ECO has not been run again since.

The worst setup path runs from ``u_datapath.stage[2]`` into the lanes' first
adder tree. On it an sg13g2_buf_1 that the ECO's own repair inserted
(``fanout32985``) drives 286 fF at 1.80 ns of slew, and an sg13g2_buf_2 from
placement (``place24265``) drives 478 fF at 1.49 ns. The ECO times the nets
that it changes from placement estimates, and these nets detour once
routed. The 38 capacitance misses at the slow corner (worst 332 fF against
300 fF) are of the same kind. A second ECO round on a fresh extraction
(OFE_ECO_ROUNDS = 2) would see them, at about two more hours of routing.

The nine slew misses at every corner are SRAM BIST inputs of banks 4 and 5
(worst ``A_BIST_ADDR[2]`` of bank 4, 1.191 ns against 0.595 ns at the slow
corner). The three capacitance misses at the typical corner are SRAM
``A_DOUT`` pins of bank 2 (69.4 fF against 64 fF).

The project's own checks on the final layout: scan_shift (9 chains),
xcheck, final-check and stall-check pass. density-check fails on the north
band at 60.2 % against 60 %, after the repair buffers of global routing and
the ECO (r3: 59 %).

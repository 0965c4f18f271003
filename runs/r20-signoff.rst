Run r20: one clean make signoff of commit fc0810f
================================================

Run r20 is ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` on a clean
clone of commit fc0810f, in an empty build folder, from 12:37 to 17:36. It
exited with status 0. The commit holds the same RTL, constraints and flow
as run r19b. The two commits after 7774176 change only the stall check's
register list and the clock propagation of ``make timing-figures``. It is
the first clean run of one commit with a single slice length per event,
scan_en timed in mode shift, the stall check on the slow corner's sign-off
parasitics and the notch stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r19 (12 threads)
     - Run r20 (12 threads)
   * - synthesis to global route
     - 24 min
     - 25 min
   * - detailed route
     - 62 min
     - 68 min
   * - eight ECO rounds
     - 1 h 56 min (round 1: 56 min)
     - 2 h 43 min (round 1: 73 min)
   * - jogs, fill, final report, notch stage, GDS
     - 4 min
     - 12 min
   * - views
     - 3 min
     - 5 min
   * - sign-off
     - 14 min
     - 18 min
   * - project checks
     - stopped
     - 8 min

The run was slower than run r19 at every threaded stage. It ran on a new
machine of the same kind, and why it was slower was not examined.

Results
-------

The sign-off gave::

    PASS  slack        39 of 39 items passed, 201 s
    PASS  crossings    6 of 6 items passed, 175 s
    PASS  routing      6 of 6 items passed, 601 s
    PASS  drc          3 of 3 items passed, 1028 s
    PASS  lvs          10 of 10 items passed, 1075 s
    figures: ... setup_slack_ns=0.061694 hold_slack_ns=0.054291 timed_endpoints=34469 exceptions=7 excepted_endpoints=2536 max_delays_ns=48.7
    SIGNOFF PASS ofe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check that applies passed: lock, design, bench, size, coverage,
structure, antenna, placement, equiv, mutants, crossings, parasitics,
electrical, grid, slack, corners, macros, gatesim, exceptions, clocks,
constrained, sdc, power, rtl, routing, ir, drc, lvs and goals. With
``--record`` the run wrote runs/signoff.csv, which came out byte for byte as
run r19b's.

The project's own checks, run by ``make signoff`` on the final layout, all
passed::

    PASS scan_shift: 9 chains
    xcheck: 782 cycles checked, 0 with an unknown control output, 0 other failures
    check_floorplan: PASS placed utilization 0.654 with 78809 cells (at most 0.70)
    check_floorplan: PASS 5886 of 5886 scan flops lie on a chain
    check_density: PASS south band density 0.590, ...
    check_density: PASS north band density 0.589, ...
    check_stall: PASS 555 registers held or started by the decision (at least 170)
    check_stall: PASS worst setup slack through the decision nets 0.286 ns at u_window/g_bank[1].u_bank/address[4]$_DFFE_PN0P_/D
    check_views: 94 checks, 94 passed, 0 failed

The stall check read build/flow/views/ofe_slow.spef (capacitance unit 1.12
PF). The flow repeated run r19 up to its final stage. Global route read
-0.060 ns of setup at the slow corner. The ECO rounds read -0.815, -0.111,
-0.316, -0.171, -0.113, -0.001, +0.050 and +0.054 ns, and round 8 changed no
net. The jog stage added 860 patches for 1,439 jogs, and the notch stage the
same three fills as in run r19b. ``make final-image`` drew a picture
identical byte for byte to run r19b's.

Against run r19b
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r19b (7774176 in r19's build)
     - r20 (fc0810f, clean)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, func, slow, typical, fast (ns)
     - +0.062, +1.658, +2.458
     - +0.062, +1.658, +2.458
   * - hold, func, slow, typical, fast (ns)
     - +0.088, +0.077, +0.054
     - +0.088, +0.077, +0.054
   * - setup and hold, shift, slow (ns)
     - +25.347, +0.088
     - +25.347, +0.088
   * - clock slew at typical (ps), port skew of clk at slow (ns)
     - 80.3, 0.355
     - 80.3, 0.355
   * - power (mW), IR drop (mV)
     - 74.48, 1.53
     - 74.48, 1.53
   * - wire length (m), cells in the final layout
     - 6.21, 79,437
     - 6.21, 79,437
   * - stall check, worst slack (ns)
     - +0.286, by hand after the run
     - +0.286, within the run
   * - view check
     - 94 of 94
     - 94 of 94

Setup at the slow corner and hold at the fast corner keep release 1.1's
margins (+0.062 and +0.049 ns then). Hold at the slow corner is +0.088 ns
against release 1.1's +0.155 ns, for the reason given in run r19's record.

``make timing-figures`` on run r20's views gave the insertion delays, the
allowed offset between the clock ports and scan_en's delays of the
integration notes (clk registers 2.720 to 3.318 ns slow, scan_en 0.872 to
3.425 ns slow to 5,934 pins, with +25.347 ns of slack). The margins that
flow/views_margin.py added to the models, grouped by port from
build/flow/views/work/ofe_slow.ports.tsv and ofe_fast.ports.tsv, equal the
table of the integration notes. So the integration notes now cite run r20.

ECO round 1
-----------

ECO round 1 took 73 min of the 2 h 43 min. Its log holds three detailed
routes. The first, after the 406 changed nets, took 36 min and ended with
18 nets over the antenna rule, for which the repair inserted 35 diodes.
The second took 25 min. In it the 4th guides tiles iteration ran for 8.5
min on one thread (cpu time 8:30, elapsed 8:29) and left its 22 violations
as they were, and the 5th stubborn tiles iteration cleared them in 11.6
min on 12 threads. A further 4 diodes then needed a third route, which
took 2 min. Most of the round is therefore single-threaded guides
iterations and the routes that antenna repair adds. This was read from
5_5_eco_1.log only, and nothing was changed for it.

Probe: the stricter antenna deck
--------------------------------

The copy of the kit's antenna deck without the credit for a driver that a
higher metal joins (the same copy as in run r19's record) was run by
KLayout on run r20's 6_final.gds with two threads, from 17:33 to 18:02,
into /var/cache and not committed. It flagged the same 46 gate polygons as
on run r19b's GDS: 42 inside the SRAM macros, with cumulative ratios up to
237.5 against 200, and 4 in the logic near (1666, 546) and (1537, 550) um,
up to 201.1. The polygons were sorted by whether their centre lies inside a
macro's outline in the GDS. Neither the macro pins nor the logic cells were
traced, and no diode was added.

Not checked
-----------

The control mutant survivor of the earlier runs is still there (19 of 20
caught): bank 1's scrub hit in rtl/ofe_scrubber.sv, line 63, stuck at 0.
The 163 jogs that the jog stage left without a patch were judged only by
the sign-off's routing and DRC checks, which found no marker. The bench's
SLICE_LEN edge run times writes only against events that are not held, and
it does not time THRESHOLD or an AXI reset's defaults against an issue. The
views of run r19b no longer exist, so run r20's views were compared with
them through the figures above and not byte for byte.

Run r21: diodes at the macros
=============================

Run r21 is ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` in a clone
of commit e5ea038 with an empty build folder, continued twice in the same
folder after a fault: at global route (commit b3c8d14) and in the ECO rounds
(commit 440b443). Each stage ran once, on inputs equal to those of commit
440b443, so the stage stamps of that commit name every result. It is the
first run with a diode at every macro input and beside every gate that a
macro output drives (doc/specification.rst, section Global routing), placed
before global routing with the port diodes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r20 (12 threads)
     - Run r21 (12 threads)
   * - synthesis to global route
     - 25 min
     - 32 min, with the restart
   * - detailed route
     - 68 min
     - 34 min
   * - ECO rounds
     - 2 h 43 min (8 rounds)
     - 61 min to the fault, then 67 min (6 rounds)
   * - jogs, fill, final report, notch stage, GDS, views
     - 17 min
     - 7 min
   * - sign-off
     - 18 min
     - 11 min
   * - project checks
     - 8 min
     - 19 min, 16 of them the antenna check

Faults and fixes
----------------

The first global route stopped at the first macro, since an odb box has no
centre method::

    Error: global_route.tcl, 121 Invalid method. Must be one of: ... xMin yMin xMax yMax ...

The diode script now takes the pin's centre from the box corners (b3c8d14).
On the clock-tree database it placed 2,256 macro input diodes and 1,024 gate
diodes, which legalization moved by 0.7 um on average and 41.6 um at most.
Each macro diode lies 22 to 63 um from its pin (median 42 um), since no row
reaches into the 20 um halo. Global route then ended with no overflow.

ECO round 2 read -3.864 ns at the slow corner, from -0.942 ns after routing.
Round 1 had rerouted the scrubber's net15669 over 3,423 um between pins
440 um apart, and its nor2 drove 0.702 pF at 4.5 ns of slew. Rounds 2 to 4
drove it harder, and round 5 read -0.358 ns. In round 5 the setup repair
stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place29022/X' and net 'net29011' at grid (572400, 1076400): found route to 1 pins, expected 4

The setup repair is now repeated without buffering when it stops, and the
stage runs up to ten rounds (440b443; a later commit corrects the round
number in its comment, which changes the final stage's stamp). The final
stage ran again from the
routed database: rounds 1 to 5 read -0.942, -3.864, -0.601, -0.365 and
-0.358 ns as before, rounds 5 and 6 stopped with RSZ-0074 and repeated
without buffering, and round 6 changed no net. The four endpoints left at
-0.358 ns are SCE pins of clock gates (worst
``u_window/u_bist.u_gate.u_cell_south/SCE``), which the ECO times with
scan_en free and the sign-off times in mode shift only. The jog stage added
841 patches for 1,427 jogs.

Results
-------

The sign-off gave::

    PASS  antenna      1 of 1 items passed, 81 s
    PASS  slack        39 of 39 items passed, 120 s
    PASS  drc          3 of 3 items passed, 651 s
    PASS  lvs          10 of 10 items passed, 669 s
    figures: ... setup_slack_ns=0.076573 hold_slack_ns=0.052121 timed_endpoints=34465 exceptions=7 excepted_endpoints=2528 max_delays_ns=48.7
    SIGNOFF PASS ofe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With ``--record`` the run wrote runs/signoff.csv. The release bars
(``signoff run signoff/ofe.toml -D work=build/flow --release``) then gave
SIGNOFF PASS with 30 checks passed, record within its bars. Of the project
checks within ``make signoff``, all passed but the region density check::

    PASS scan_shift: 9 chains
    xcheck: 782 cycles checked, 0 with an unknown control output, 0 other failures
    check_floorplan: PASS placed utilization 0.655 with 78996 cells (at most 0.70)
    check_floorplan: PASS 5886 of 5886 scan flops lie on a chain
    check_density: FAIL south band density 0.608, 23715 cells 316250 um2 over 520267 um2 free (87 rows 522545 um2, blocked 2279 um2), limit 0.60
    check_density: FAIL north band density 0.609, 22775 cells 316838 um2 over 520267 um2 free (87 rows 522545 um2, blocked 2279 um2), limit 0.60
    check_stall: PASS worst setup slack through the decision nets 0.203 ns at u_window/g_bank[5].u_bank/lane_mask[3]$_DFF_PN0_/D
    check_views: 94 checks, 94 passed, 0 failed
    PASS antenna-check

So ``make signoff`` exited with status 2, and the run is not signed off.
The 3,280 diodes add 17,843 um2, nearly all of it in the two bands, in front
of the macro pins and beside the gates that the macros drive. The bands went
from 59.0 % and 58.9 % in run r20 to 60.8 % and 60.9 %. The miss stands in
signoff/pending. Moving logic out of the bands at placement, or a diode
placement that the density target allows for, was not tried.

Antennas
--------

``make antenna-check`` ran the stricter copy of the kit's deck on the final
GDS in 959 s on 8 threads::

    antenna: 2 gate polygons over their limit inside macros
    antenna:    Ant.b_Metal2 218.9 against 200 at (1372.61, 600.38), within 110 %
    antenna: 4 gate polygons over their limit in the logic
    antenna:    Ant.b_Metal3 201.7 against 200 at (1981.85, 979.98), within 110 %
    antenna:    Ant.b_Metal4 200.9 against 200 at (847.05, 1324.22), within 110 %
    PASS antenna-check

On run r20's GDS the same deck flagged 46 gate polygons, 42 of them inside
the macros at up to 237.5. Six remain above 200, none above 220. By the
deck's rule no diode or driver joins the two inside a macro through Metal2
or below. Their nets were not named.

Against run r20
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (fc0810f)
     - r21 (440b443)
   * - verdict, project checks
     - SIGNOFF PASS, all passed
     - SIGNOFF PASS, density check failed
   * - setup, func, slow, typical, fast (ns)
     - +0.062, +1.658, +2.458
     - +0.077, +1.626, +2.391
   * - hold, func, slow, typical, fast (ns)
     - +0.088, +0.077, +0.054
     - +0.138, +0.081, +0.052
   * - setup and hold, shift, slow (ns)
     - +25.347, +0.088
     - +25.253, +0.138
   * - clock slew at typical (ps), port skew of clk at slow (ns)
     - 80.3, 0.355
     - 76.6, 0.265
   * - power (mW), IR drop (mV)
     - 74.48, 1.53
     - 74.60, 1.58
   * - wire length (m), cells in the final layout
     - 6.21, 79,437
     - 6.28, 82,878
   * - band density, south and north
     - 59.0 %, 58.9 %
     - 60.8 %, 60.9 %
   * - stricter antenna deck, gates above 200, worst
     - 46, 237.5
     - 6, 218.9
   * - stall check, worst slack (ns)
     - +0.286
     - +0.203

Not done: the integration notes' timing figures and model margins were not
regrouped from run r21's views, and no release was made from it.

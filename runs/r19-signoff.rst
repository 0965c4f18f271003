Run r19: one slice length per event, scan_en timed in mode shift, notch stage
============================================================================

Run r19 is ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` on a clean
clone of commit 3d79364, in an empty build folder, from 03:27 to 07:10.
Against run r18 it holds three changes:

* The hazard unit registers the slice length beside the advance, and the
  issue moves the slice start by that register (79a602e), so that every
  event uses one SLICE_LEN. This adds the 16 flops ``u_hazard/advance_len``.
* Mode shift no longer holds scan_en by case analysis, so its change
  between shift and capture is timed to every scan enable and SCE pin.
* The stall check reads ofe_slow.spef, the hand-off parasitics with the
  kit's via resistance and the slow corner's capacitance scale.

Synthesis to global route took 24 min, detailed routing 62 min, eight ECO
rounds 1 h 56 min (round 1 alone 56 min), jog patches, fill and GDS 4 min,
views 3 min and the sign-off 14 min. The sign-off failed, in part::

    FAIL  crossings    4 of 5 items passed
            fail unlisted/shift: 1249 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_window.write_stage (clk), ...
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/Metal2: 1 in .../routing/violations.txt: _23398_ at 1869.382 882.443 um
    FAIL  drc          3 of 4 items passed
            fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1869.38, 882.58) in ofe
    SIGNOFF FAIL ofe (not signed off): 26 passed; failed: crossings, routing, drc; ...

Every other check passed, among them slack, electrical, clocks, equiv,
gatesim, bench (the new phase of reset_axi included), coverage and mutants.
The run was stopped during the project's own checks.

Causes and fixes
----------------

With scan_en free, the crossings check searches the functional paths of
test mode, where test_mode bypasses the reset synchronizers and the raw
resets reach every flop. The reset entry covers mode func only, so the
bypass showed as 1,249 unlisted crossings. Commit 7774176 gives mode shift an
entry of its own (scheme other), with the reason that the tester changes the
resets only between shift cycles and that the shift constraints bound them
to one 40 ns period with no hold check.

The notch is the jog stage's. Its patch on net ``_23398_`` (1869.015 to
1869.310, 882.275 to 882.565 um on Metal2) is grown only along its own run,
and its east side stood 0.145 um from a via enclosure of the same net, under
the 0.21 um that M2.b asks of a notch. Commit 7774176 adds the stage
flow/notches.py, in flow/notch.mk after the final stage: it reads the
patches from the jog log, fills each gap below the layer's spacing between a
patch and another shape of its net unless the fill would come closer than
the spacing to another net, and then redoes fill cells, the final report and
the GDS. The stage has a file of its own, because flow/flow.mk is an input
of every stage. On this layout it added three fills::

    notches: 860 jog patches read from build/flow/jogs.log
    notches: fill _23398_ Metal2 1869.310 882.320 1869.455 882.565
    notches: fill _23398_ Metal2 1869.310 882.350 1869.455 882.565
    notches: fill u_fifo\/storage\[0\]\[44\] Metal2 2262.340 206.120 2262.535 206.320
    notches: added 3 fills

Run r19b
--------

The clone was then moved to 7774176, which changes only flow/notch.mk,
flow/notches.py, the Makefile and signoff/ofe.toml, and ``make signoff
FLOW_CORES=12 SIGNOFF_ARGS=--record`` ran again in the same build folder
from 07:23. Since every stage is named by the content of its inputs, make
kept synthesis to the final stage and ran only the notch stage, the views,
the sign-off and the project's own checks. A clean checkout of 7774176 with
an empty build folder was not run. It would repeat run r19 up to the final
stage only if the flow repeats itself at a fixed thread count, as runs r17
and r18 did up to their first difference.

The sign-off of run r19b gave::

    PASS  crossings    6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  goals        4 of 4 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ofe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The timing figures equal those of run r19 to the last digit, because the
fills are three small pieces of metal inside their own nets. The worst setup
path at the slow corner runs from ``u_window/read_b_stage`` to bank 3's
``lane_mask[3]`` (+0.062 ns). In mode shift, scan_en reaches every scan
enable and SCE pin with +25.347 ns of setup slack at the slow corner (to
``c486_/SCE``), and its delay from the port is 0.872 to 3.425 ns slow and
0.402 to 1.475 ns fast over 5,934 pins (``make timing-figures`` on the
views). Hold in mode shift is +0.088, +0.080 and +0.055 ns.

Of the project's own checks, scan shift (9 chains), xcheck (782 cycles, no
unknown control output), the floorplan checks (5,886 of 5,886 scan flops on
a chain, 78,809 cells at 65.4 % placed utilization), region density (north
58.9 %, south 59.0 %) and view-check (94 of 94) passed. The stall check
failed::

    check_stall: FAIL 170 of them reached by the decision, missing {u_hazard/advance_len[0]$_DFF_P_} ...

Its list of IN, HZ and slice tracker registers matched ``u_hazard/advance*``,
which now also names ``advance_len``, the copy of the slice length taken at
every edge and never held. Commit 0c929fb leaves it out, and the check then
passed on this layout, run by hand as ``make stall-check`` in the same
clone with that script::

    check_stall: capacitance unit *C_UNIT 1.12 PF
    check_stall: PASS 170 of them reached by the decision
    check_stall: PASS 555 registers held or started by the decision (at least 170)
    check_stall: PASS worst setup slack through the decision nets 0.286 ns at u_window/g_bank[1].u_bank/address[4]$_DFFE_PN0P_/D

The new registers ``u_hazard/advance_len[15:0]`` are sg13g2_sdfrbpq_1 scan
flops on the chains (5,886 scan flops against 5,870 in run r18), and they
have no clock gate. The equivalence and RTL checks passed on the final
netlist, and the gate-level runs passed on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (e6bd94e, release 1.1)
     - r19b (7774176)
   * - verdict
     - PASS
     - PASS
   * - setup, func, slow, typical, fast (ns)
     - +0.062, +1.607, +2.282
     - +0.062, +1.658, +2.458
   * - hold, func, slow, typical, fast (ns)
     - +0.155, +0.089, +0.049
     - +0.088, +0.077, +0.054
   * - setup, shift, slow (ns)
     - +25.89, scan_en held at 1
     - +25.35, scan_en timed
   * - worst slew at the slow corner (ns)
     - 0.555 against 0.595 (bank 1 A_ADDR[5])
     - 0.574 against 0.595 (bank 0 A_DIN[23])
   * - clock slew at typical (ps), port skew of clk at slow (ns)
     - 76.9, 0.223
     - 80.3, 0.355
   * - power (mW), IR drop (mV)
     - 75.12, 1.75
     - 74.48, 1.53
   * - wire length (m), cells in the final layout
     - 6.15, 79,105
     - 6.21, 79,437
   * - ECO rounds, time
     - 8 (the last found no violation), 2 h 15 min
     - 8 (the last changed no net), 1 h 56 min
   * - stall check, worst slack (ns)
     - +0.647 on the stock final SPEF
     - +0.286 on ofe_slow.spef

Setup at the slow corner and hold at the fast corner, which binds, keep
release 1.1's margins. Hold at the slow corner fell from +0.155 to +0.088 ns,
on the scan path from ``u_window/u_align/upper_rows[2][41]`` to the SCD pin of
``u_window/bist_dout[42]``. The chains are stitched by location, and with 16
more flops the neighbours on a chain differ from run r18's. That this path
is new for that reason was not traced. The stall check's slack fell from +0.647 to +0.286 ns mostly because it
now reads the slow corner's parasitics, with the kit's via resistance and
1.12 times the capacitance. The same layout was not measured on the stock
SPEF.

The flow's ECO rounds read -0.815, -0.111, -0.316, -0.171, -0.113, -0.001,
+0.050 and +0.054 ns at the slow corner from the kit's extraction at the
start of each. Global route had read -0.060 ns (run r18: -0.346 ns).

Probe: the stricter antenna deck
--------------------------------

The copy of the kit's antenna deck without the credit for a driver that a
higher metal joins was run by KLayout on run r19b's 6_final.gds with two
threads, from 07:31 to 07:48, into /var/cache and not committed. It flagged
46 gate polygons: 42 inside the SRAM macros, with cumulative ratios up to
238 against 200, and 4 in the logic, at two places near (1666, 546) and
(1537, 549) um, with 200.3 and 201.1. The sign-off's antenna check, the
flow's repair and the kit's deck pass them. The polygons were sorted by
whether they lie inside a macro's outline, and neither the macro pins nor
the logic cells were traced.

Not checked
-----------

A clean checkout of 7774176 or of a later commit with an empty build folder
has not been run through ``make signoff``. The stall check with its
corrected list ran by hand and not within ``make signoff``. Why ECO round
1's detailed route took 56 minutes was not examined. The control mutant
survivor of runs r17 and r18 is still there (19 of 20 caught): bank 1's
scrub hit in rtl/ofe_scrubber.sv, line 63, stuck at 0. The 163 jogs that the
jog stage left without a patch were judged only by the sign-off's routing
and DRC checks, which found no marker. The bench's new phase times writes
only against events that are not held, and it does not time THRESHOLD or an
AXI reset's defaults against an issue.

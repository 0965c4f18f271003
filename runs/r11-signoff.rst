Run r11: the ECO against sign-off's parasitics, from a clean checkout
====================================================================

Run r11 is ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` on a clean
clone of commit 0656199, with an empty build folder. It started at 05:07
and ended at 09:48 (4 h 41 min): synthesis to global route 49 min,
detailed routing 1 h 59 min, three ECO rounds 1 h 13 min, GDS, views,
sign-off and the own checks 39 min. Its changes against run r8 are all in the ECO
stage and the hand-off SPEF (runs/trial-d-eco.rst): extraction with the
kit's via resistance, one SPEF per corner with the capacitance scaled as
sign-off scales it, a setup margin of 0.05 ns and three rounds. The sign-off
ran with ``--record``, so its record check wrote runs/signoff.csv and
compared nothing.

Synthesis, floorplan, placement and the clock tree wrote the same databases
as run r8 (the flow's sha1 of each, up to 4_1_cts 9cc9d98a), and detailed
routing reported the same violation counts in every pass, so the routed
layout is run r8's. The three ECO rounds then repeated trial D's figures
exactly::

    round 1   eco: routed, slow corner, setup -0.604 ns, hold 0.024 ns   354 nets changed
    round 2   eco: routed, slow corner, setup -0.728 ns, hold 0.200 ns    50 nets changed
    round 3   eco: routed, slow corner, setup -0.269 ns, hold 0.200 ns    18 nets changed

Sign-off gave::

    FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.10112 ns (at least 0), u_window/g_bank[1].u_bank/scrub_counts[33]$_DFFE_PN0P_/Q to u_window/g_bank[1].u_bank/address[4]$_DFFE_PN0P_/D; 9 of 13896 endpoints miss, by 0.2846 ns in all
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ofe (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Setup misses by 0.101 ns on 9 endpoints (r8: 0.587 ns on 114), all on the
scrub path of bank 1 that trial D left. Electrical and clocks pass, with
no slew or capacitance miss (r8: 5 capacitance misses). runs/signoff.csv
holds this run's figures, and the picture runs/ofe-routed.png is this
run's final layout. The project's own checks all passed on the final layout (their logs were
read after this record was first written)::

    PASS scan_shift: 9 chains
    xcheck: 782 cycles checked, 0 with an unknown control output, 0 other failures
    check_floorplan: all checks passed
    check_density: PASS north band density 0.586 ... limit 0.60
    check_density: PASS south band density 0.585 ... limit 0.60
    check_stall: PASS 546 registers held or started by the decision (at least 170)
    check_stall: PASS worst setup slack through the decision nets 0.657 ns at u_window/u_scrubber/done[1]$_DFFE_PN0P_/D
    check_views: 94 checks, 94 passed, 0 failed
 The hand-off views were written (ofe_func.sdc reads back at
-0.101 ns setup and +0.053 ns hold), and doc/integration.rst still quotes
run r8's figures. No --release run was made, since setup is open, and no
release is declared.

The ECO alone stalls near -0.1 ns on this path (a fourth round in trial D
read -0.16 ns). The next step is structural: a scrubber copy beside each
band's banks, or a registered scrub decision, which is an RTL change.

Probe after the run: a stricter antenna deck
--------------------------------------------

The kit's antenna deck counts a gate as protected when its net reaches a
driver's diffusion at any metal, even one above the layer being judged. A
copy of the deck without that credit (the kit's antenna.drc with the
diode and driver terms set to zero, written to /tmp and not committed) was
run by KLayout on run r11's 6_final.gds after the run (about 45 min, one
thread). It reported 34 gates, all inside the SRAM macros at their input
pins, with cumulative antenna ratios from 201 to 257 against the limit of
200; 10 of them lie above 220::

    bank 0: 6 gates, up to 222     bank 4: 4 gates, up to 206
    bank 1: 2 gates, up to 202     bank 6: 10 gates, up to 257
    bank 2: 4 gates, up to 248     bank 7: 4 gates, up to 206
    bank 3: 4 gates, up to 207     logic outside the macros: none

The flow's antenna repair and the sign-off's antenna check pass these nets.
(An earlier version of this record said that the macros' LEF carries no
antenna gate area. That is wrong: every input pin of the macro's LEF has
one, as runs/r18-signoff.rst notes.) The item is open.
A diode beside each macro input pin, placed before global routing, would
cover it; it is not in the flow yet.

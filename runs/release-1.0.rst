Release 1.0: run r11, not signed off
====================================

Release 1.0 is the layout of run r11 (runs/r11-signoff.rst): one ``make
signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` from a clean checkout of commit
0656199 with an empty build folder. It is not signed off. Setup at the slow
corner misses by 0.101 ns on 9 endpoints, all on bank 1's scrub path, after
four attempts on the setup target (runs r6, r7, r8 and r11), and the block
is released with that miss.

The release bars were run on that build from the same checkout, after the
run had written runs/signoff.csv::

    signoff run signoff/ofe.toml -D work=build/flow --release --out build/signoff/release

It printed::

    signoff 1.6d: ofe (block, ihp-sg13g2); logs in /var/cache/ofe-r11/signoff/release
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 27 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 41 s
            note: 4 points in constant functions, or in code that constants switch off, are not counted
    PASS  structure    6 of 6 items passed, 216 s
    PASS  placement    3 of 3 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 419 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  crossings    3 of 3 items passed, 437 s
            note: declared related, and left to timing where the SDC times them together: clk, s_axi_aclk
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  antenna      1 of 1 items passed, 633 s
    PASS  grid         7 of 7 items passed, 633 s
    PASS  macros       7 of 7 items passed, 766 s
    PASS  mutants      2 of 2 items passed, 783 s
            note: all: set aside by rule, without proof, and redrawn: 28. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  gatesim      24 of 24 items passed, 804 s
    PASS  parasitics   3 of 3 items passed, 873 s
    PASS  electrical   19 of 19 items passed, 874 s
    FAIL  slack        38 of 39 items passed, 884 s
            fail setup/func/slow_1p08V_125C: -0.10112 ns (at least 0), u_window/g_bank[1].u_bank/scrub_counts[33]$_DFFE_PN0P_/Q to u_window/g_bank[1].u_bank/address[4]$_DFFE_PN0P_/D; 9 of 13896 endpoints miss, by 0.2846 ns in all
            note: the worst paths are in /var/cache/ofe-r11/signoff/release/timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  corners      12 of 12 items passed, 890 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  power        4 of 4 items passed, 995 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  exceptions   3 of 3 items passed, 1174 s
    PASS  clocks       16 of 16 items passed, 1175 s
    PASS  constrained  19 of 19 items passed, 1175 s
            note: timed by set_max_delay alone, with no port budget: rst_n, s_axi_aresetn
    PASS  sdc          21 of 21 items passed, 1179 s
    PASS  routing      6 of 6 items passed, 1323 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    PASS  rtl          6 of 6 items passed, 1415 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more
    PASS  ir           2 of 2 items passed, 1800 s
            note: static, with ideal supplies: VDD at the 300 points of power.sources; VSS at the 310 points of power.sources
    PASS  drc          3 of 3 items passed, 2098 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          10 of 10 items passed, 2193 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_cycles_per_event=5 bench_latency_cycles=30 bench_clustered_cycles_per_event=5 synth_cells=63282 die_area_um2=3.5789e+06 core_area_um2=3.4958e+06 cell_area_um2=1.0834e+06 wire_length_um=6.0482e+06 power_mw=75.282 period_ns=8.7 setup_slack_ns=-0.10112 hold_slack_ns=0.053125 timed_endpoints=28175 exceptions=8 excepted_endpoints=2432 max_delays_ns=48.7
    SIGNOFF FAIL ofe (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

The command exited with status 1. Every check but slack passed, and the
record check found the run's figures within 2 % of runs/signoff.csv, which
the same run had written.

What the release holds
----------------------

The views are those that ``make signoff`` wrote with ``make views`` in run
r11, in build/flow/views of that build: ofe.gds, ofe.lef, ofe_slow.lib,
ofe_fast.lib, ofe.v, ofe.spef, ofe_slow.spef, ofe_fast.spef, ofe_func.sdc
and ofe_shift.sdc. None is committed. They are built again from commit
0656199 by ``make signoff`` (or ``make views`` once ``make final`` has run).
``make view-check`` passed on them (94 of 94 checks), and their use is in
doc/integration.rst.

What is open
------------

* Setup at the slow corner, mode func: -0.101 ns on 9 endpoints, -0.285 ns
  in all, from u_window/g_bank[1].u_bank/scrub_counts[33] through the
  scrubber to the bank's address register (signoff/pending).
* Antennas inside the SRAM macros: a stricter antenna deck than the kit's
  flags 34 macro input gates above the ratio of 200, up to 257
  (runs/r11-signoff.rst). The sign-off's antenna check passes.
* The project's own checks on this layout all passed (scan shift,
  four-state reset, floorplan and layer targets, region density, stall,
  view check), as listed in runs/r11-signoff.rst.

Release 1.1: run r18, signed off
================================

Release 1.1 is the layout of run r18 (runs/r18-signoff.rst): one ``make
signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` from a clean checkout of commit
e6bd94e with an empty build folder. It is signed off. It replaces release
1.0 (run r11), which missed setup by 0.101 ns at the slow corner.

The release bars were run on that build from the same checkout, after the
run had written runs/signoff.csv, from 14:52 to 15:07::

    signoff run signoff/ofe.toml -D work=build/flow --release --out build/signoff/release

It printed, in part::

    signoff 1.6d: ofe (block, ihp-sg13g2); logs in /var/cache/ofe-r18/signoff/release
    PASS  mutants      2 of 2 items passed, 134 s
            note: survivor 100 (control): rtl/ofe_scrubber.sv:63: ... in the logic of u_window.u_scrubber.g_bank[1].hit
    PASS  electrical   19 of 19 items passed, 155 s
    PASS  slack        39 of 39 items passed, 158 s
    PASS  clocks       16 of 16 items passed, 313 s
    PASS  ir           2 of 2 items passed, 628 s
    PASS  drc          3 of 3 items passed, 838 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          10 of 10 items passed, 853 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.062142 hold_slack_ns=0.049331 timed_endpoints=28454 exceptions=8 excepted_endpoints=2522 ...
    SIGNOFF PASS ofe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The command exited with status 0, and the record check found the run's
figures within its bars of runs/signoff.csv.

What the release holds
----------------------

The views are those that ``make signoff`` wrote with ``make views`` in run
r18, in build/flow/views of that build: ofe.gds, ofe.lef, ofe_slow.lib,
ofe_fast.lib, ofe.v, ofe.spef, ofe_slow.spef, ofe_fast.spef, ofe_func.sdc
and ofe_shift.sdc. None is committed. They are built again from commit
e6bd94e by ``make signoff``. ``make view-check`` passed on them (94 of 94
checks). Their use is in doc/integration.rst, whose tables still give run
r11's figures.

What is open
------------

* Antennas inside the SRAM macros under a stricter deck than the kit's: on
  run r18's GDS, 52 gate polygons at macro input pins with ratios up to 248
  against 200, and 8 in the logic at four scan flops up to 202. The
  sign-off's antenna check, the flow's repair and the kit's deck pass them
  (runs/r18-signoff.rst).
* One control mutant survives, bank 1's scrub hit stuck at 0, within the
  mutant bar (runs/own-checks.rst).
* doc/integration.rst has not been read again from run r18's views.
* The project's own checks on this layout all passed (scan shift,
  four-state reset, floorplan and layer targets, region density, stall,
  view check), as listed in runs/r18-signoff.rst.

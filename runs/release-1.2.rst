Release 1.2: run r19b, signed off
=================================

Release 1.2 is the layout of run r19b (runs/r19-signoff.rst): ``make
signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` of commit 7774176 in the build
folder of run r19, which had run the same command from a clean checkout of
commit 3d79364 with an empty build folder. Make redid only the notch stage,
the views, the sign-off and the project's own checks. It replaces release
1.1 (run r18), whose RTL can give one event the slice advance of one
SLICE_LEN and the slice start of another (design review R18).

The release bars were run on that build from the same checkout, after the
run had written runs/signoff.csv, from 07:57 to 08:08::

    signoff run signoff/ofe.toml -D work=build/flow --release --out build/signoff/release

It printed, in part::

    signoff 1.6d: ofe (block, ihp-sg13g2); logs in /var/cache/ofe-r19/signoff/release
    PASS  mutants      2 of 2 items passed, 122 s
    PASS  drc          3 of 3 items passed, 609 s
    PASS  lvs          10 of 10 items passed, 613 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.061694 hold_slack_ns=0.054291 timed_endpoints=34469 exceptions=7 excepted_endpoints=2536 ...
    SIGNOFF PASS ofe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The command exited with status 0, and the record check found the run's
figures within its bars of runs/signoff.csv.

What the release holds
----------------------

The views are those that ``make signoff`` wrote with ``make views`` in run
r19b, in build/flow/views of that build: ofe.gds, ofe.lef, ofe_slow.lib,
ofe_fast.lib, ofe.v, ofe.spef, ofe_slow.spef, ofe_fast.spef, ofe_func.sdc
and ofe_shift.sdc. None is committed. ``make view-check`` passed on them (94
of 94 checks). Their figures are in doc/integration.rst.

What is open
------------

* No clean ``make signoff`` of one commit has given this layout. Run r19
  (clean, 3d79364) failed the sign-off on one notch and the shift-mode reset
  crossings, and run r19b reused its stages up to the final one.
* The stall check passed on this layout with commit 0c929fb's register list,
  run by hand after the run, and failed within the run on the old list.
* Antennas inside the SRAM macros under a stricter deck than the kit's: 42
  gate polygons with ratios up to 238 against 200, and 4 in the logic up to
  201. The sign-off's antenna check, the flow's repair and the kit's deck
  pass them (runs/r19-signoff.rst).
* One control mutant survives, bank 1's scrub hit stuck at 0, within the
  mutant bar (runs/own-checks.rst).

Release 1.3: run r20, signed off
================================

Release 1.3 is the layout of run r20 (runs/r20-signoff.rst), ``make
signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` from a clean checkout of
commit fc0810f with an empty build folder. It replaces release 1.2 (run
r19b), which was built in the build folder of run r19 from an earlier
commit.Its figures, its picture and its record file equal those of
release 1.2, so the layout of release 1.2 is reproduced by one clean run.

The release bars were run on that build from the same checkout, after the
run had written runs/signoff.csv, from 17:33 to 17:52::

    signoff run signoff/ofe.toml -D work=build/flow --release --out build/signoff/release

It printed, in part::

    signoff 1.6d: ofe (block, ihp-sg13g2); logs in /var/cache/ofe-r20/signoff/release
    PASS  mutants      2 of 2 items passed, 188 s
    PASS  drc          3 of 3 items passed, 1089 s
    PASS  lvs          10 of 10 items passed, 1114 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.061694 hold_slack_ns=0.054291 timed_endpoints=34469 exceptions=7 excepted_endpoints=2536 ...
    SIGNOFF PASS ofe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The command exited with status 0, and the record check found the run's
figures within its bars of runs/signoff.csv. It ran beside the project's
own checks and a KLayout run of the stricter antenna deck, which read the
same build without writing to it.

What the release holds
----------------------

The views are those that ``make signoff`` wrote with ``make views`` in run
r20, in build/flow/views of that build: ofe.gds, ofe.lef, ofe_slow.lib,
ofe_fast.lib, ofe.v, ofe.spef, ofe_slow.spef, ofe_fast.spef, ofe_func.sdc
and ofe_shift.sdc. None is committed. ``make view-check`` passed on them
(94 of 94 checks) within the run. Their figures are in doc/integration.rst.

What is open
------------

* Antennas inside the SRAM macros under a stricter deck than the kit's: on
  run r20's GDS, 42 gate polygons with ratios up to 238 against 200, and 4
  in the logic up to 201. The sign-off's antenna check, the flow's repair
  and the kit's deck pass them (runs/r20-signoff.rst).
* One control mutant survives, bank 1's scrub hit stuck at 0, within the
  mutant bar (runs/own-checks.rst).

Trial t13: the scrub decision registered, judged at global route
================================================================

The registered scrub decision (doc/specification.rst, section Tag scrubber)
was taken through the flow to global route before it was committed:
``make grt FLOW_CORES=12`` on a clean clone of commit 801da4a with the
change to rtl/ofe_bank.sv and rtl/ofe_scrubber.sv applied, in an empty
build folder, from 16:26 to 17:06. Its reason is run r11's only setup miss,
bank 1's scrub counts through the lane reduction to the scrubber in the
west strip and back to the bank's address register (-0.101 ns at the slow
corner). The bank now registers its four stale flags in the cycle after the
capture, and the scrubber waits in a new state (DECIDE) for them, one cycle
per scrubbed word.

Before the flow, ``make bench`` (signoff run --only
lock,design,bench,coverage,mutants) passed on the changed RTL::

    PASS  bench        16 of 16 items passed, 17 s
    PASS  coverage     3 of 3 items passed, 20 s
    PASS  mutants      2 of 2 items passed, 100 s
    figures: bench_cycles_per_event=5 bench_latency_cycles=30 bench_clustered_cycles_per_event=5

and ``make xcheck`` and ``make cases-check`` passed. scripts/bench_record.py
on that bench run gave the same records in order in every run as before,
and more tag window hold cycles where the slices are short: aging 84,459
(63,016 before), random 13,507 (8,930); no other run changed its stall or
sweep counts.

The flow's own reports, setup in mode func at the slow corner, worst and
total negative slack in ns, against run r11 at the same stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - r11 (commit 0656199)
     - t13
   * - global placement
     - +0.110, 0
     - +0.053, 0
   * - clock tree
     - -1.060, -34.3
     - -1.138, -34.9
   * - global route, after repair
     - -0.374, -1.32
     - -0.106, -0.11
   * - hold at global route
     - -0.044
     - -0.031
   * - global route overflow
     - 0
     - 0

The trial ends at global route. Its worst path there was not read, and it
was not routed, so whether the ECO closes what is left is open. The change
is committed as the input of the next clean run.

Project checks seen failing
===========================

Every check that the project writes was run once on a bad input and seen to
fail. The bad inputs were made in scratch folders under build/ and are not
committed.

Floorplan and scan check
------------------------

scripts/check_floorplan.tcl (``make place-check``) passed its 85 checks on
the detailed placement of the second trial run (place-trial.rst). Two bad
inputs were then given to it:

* a copy of flow/config.mk with ``MAX_ROUTING_LAYER = TopMetal1``, which
  failed on one check and exited 1::

      check_floorplan: FAIL top routing layer is TopMetal1 (Metal5)
      check_floorplan: 1 checks failed

* a copy of the placed database with one macro moved and flipped, which
  failed on ten checks and exited 1::

      check_floorplan: FAIL 5 macro rows (4)
      check_floorplan: FAIL u_window\/g_bank\[2\].u_bank\/u_sram\/u_macro orientation R0 (MX, pins toward its band)
      check_floorplan: FAIL 51 rows within 20 um of a macro (0)
      check_floorplan: 10 checks failed

During the trial runs it also failed on a real fault: a chain ended on a
``bist_dout`` port register, which put two output ports on one net. The chain
stitcher (flow/scan_chains.tcl) now ends chains elsewhere.

Reference model unit tests
--------------------------

The 29 tests of model/test_ofe_model.py were run against 30 copies of the
model, each with one deliberate fault (rounding, saturation, aging, the
slice tracker, the register decode and others). Every copy failed at least
one test, and every test failed on at least one copy. One first copy broke
nothing because a check in the register decode was redundant, so the decode
was simplified and that copy replaced.

Testbench
---------

A copy of the bench that injects faults at the ports (a flipped record bit, a
lost record, ``evt_ready`` high during a sweep, wrong ``s_axi_rdata``, DECERR
answered as OKAY, ``bist_dout`` one cycle late, ``bist_ready`` held after
``bist_en`` falls, ``flow_data`` changing while stalled, ``s_axi_arready``
high during the AXI reset) failed on all nine. Against a port-only stub of the
design the bench fails on its watchdog.

Mutants
-------

The sign-off command's mutant check drew 50 mutants. The first run on commit
a3ad30b left three survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - rtl/ofe_reset_sync.sv, the test-mode bypass stuck at 0
     - The reset_core run now checks with ``test_mode`` high that each raw
       reset reaches its domain directly. Caught since commit ac3e2d6.
   * - rtl/ofe_scrubber.sv, the lane-exclusion hit stuck at 0
     - The scrub run meets the scrubber's pending word in every bank (below).
   * - rtl/ofe_bank.sv, ``capture_valid`` never reset
     - Not seen at any port: no event is read before the sweep that follows
       every core reset ends, and the flag is loaded in every slot before the
       aged window or the centre write uses it. It stays a survivor.

After the changes 29 of 30 general mutants and 20 of 20 control mutants were
caught, within the bars of 26 and 14. On commit 914adb0, after the RTL
changes of the 9-lane placements, the draw caught 30 of 30 and 20 of 20. The
tool set the ``capture_valid`` mutant aside, that is replaced it without a
proof, and proved one lost reset of a bank's read flag equivalent.

When every event centres in one bank, that bank is free only in the last two
cycles of each slot, so its scrubber moves one word a slot, in step with the
events, and meets their centre words only where both start together. The
phase "events meet the pending scrub word" of the scrub run does so only in
bank 0. The scrub run therefore has two more phases:

* "scrubber overtakes events", once for each bank: lanes 1 and 2 of 24 words
  are written, and two slices later each lane is hit again, two events a
  word. The events move half a word a slot, and the scrubber, about twelve
  words behind, overtakes them and reads a centre word in the slot before its
  event issues. The word's second event and the next slice read the lane
  back.
* "stale lane read after a tag wrap": one stale lane of bank 5 stays while
  every later event centres on the same address and lane in other banks, and
  it is read back after the tag has come round.

On commit e5ea038 with these phases, ``make bench`` caught 30 of 30 general
and 20 of 20 control mutants, among them bank 1's hit on line 63 of
rtl/ofe_scrubber.sv stuck at 0 (caught by the scrub run). Scratch copies of
the RTL, built with the sign-off's bench command line, gave:

.. list-table::
   :header-rows: 1

   * - Copy of rtl/ofe_scrubber.sv, line 63
     - Scrub run
   * - ``hit`` stuck at 0 in one bank, each of banks 0 to 7 in turn
     - fails in each, with 10 mismatched records for bank 0 and 3 for each
       other bank
   * - ``... & (state[b] != IDLE) | (pointer[b] == centre_addr)`` in every
       bank
     - fails with one mismatched record
   * - as written
     - passes

The other 11 runs pass on each copy. The second copy fails at the read-back
after the tag wrap::

    ERROR cycle 78322 line 0: record 13796 from case line 13855: got 000000003ed02855 (x 85 y 40 flag 0 ts 3ed0 u 0000 v 0000), expected 000000003ed0a855 (x 85 y 40 flag 1 ts 3ed0 u 0000 v 0000)
    BENCH FAIL: 1 errors

The overtaking phase rests on the slot timing. A change of the slot length,
of a bank's free cycles or of the scrubber's pace can move the meeting, and
the run would then pass without reaching it. With 15 lanes the centre bank
has no free cycle, and a probe in a scratch copy counted 4 lane exclusions
in the whole scrub run, against 1,352 in bank 0, 452 in bank 1 and 2 to 4 in
each other bank with 9 lanes. ``make lanes15`` barely exercises the
exclusion.

Bench with 15 lanes
-------------------

``make lanes15`` (sim/lanes15.sh) copies the RTL with ``LANES = 15`` in
ofe_pkg.sv, builds the bench in Verilator with the kit's SRAM model and a
latch model of the clock gate (sim/sg13g2_slgcp_1.sv), and runs every bench
run that design.json lists. On commit e5ea038 with the script added, all 12
runs passed in 12 s, and the workload run measured three cycles an event. A
copy of the RTL with the select of the yy sum in rtl/ofe_lanes.sv inverted
(``else if (!(kind == 2)) begin : out_yy``), which the 9-lane bench cannot
see, failed all 12 runs::

    ERROR cycle 559 line 17: record 2 from case line 7: got 8000b00003e80a29 (x 41 y 10 flag 0 ts 03e8 u b000 v 8000), expected 0000000003e80a29 (x 41 y 10 flag 0 ts 03e8 u 0000 v 0000)
    lanes15: 12 of 12 runs failed
    FAIL lanes15

The sign-off command's bench, coverage and mutant checks see only the
delivered 9-lane RTL, so the 15-lane code is judged by this run alone.

Four-state reset simulation
---------------------------

``make xcheck`` passed on commit 578de1b: 782 cycles checked, none with an
unknown control output. A copy of the RTL with the reset of
``s_axi_arready`` removed failed with ``arready x`` from 26.1 ns on. A first
bad copy, with the reset of ``bvalid`` removed, still passed, because
``bready`` is held high and the first clock edge clears ``bvalid``, which is
correct behaviour. Icarus cannot parse the hazard unit's concurrent
assertion, so the script compiles a copy of the RTL with it commented out and
prints how many it left out.

Scan shift simulation
---------------------

``make scan_shift`` passed on the placed netlist of run D: every chain
returned its 797-bit pattern at exactly its traced length (92, 695 or 696
flops), with no unknown bit, in about 2.5 minutes of Icarus. Two broken
copies of the database failed: one with the scan input of a chain-2 flop
disconnected (the trace found no path and 396 flops on no chain) and one with
the shift enable of a chain-5 flop tied low (314 mismatches and 175 unknown
bits on chain 5). The kit's flop models have no delay, so after the clock
tree this simulation may report races between flops on different clock
branches. It would then fail rather than pass.

Region density check
--------------------

scripts/check_density.tcl (``make density-check``) measures the standard-cell
area over the free row area of the west strip, the east strip and the two
bands, against 60 %. On the placed database of run D it passed, with the
south band at 0.524 and the north band at 0.519. On the clock-tree database of
the first tree it failed, with the south band at 0.633 and the north band at
0.601, because the tree added about 45,000 um2 of clock buffers there. Two bad
inputs were given to it on run D's placement, and both exited 1::

    check_density: FAIL west strip density 0.294, 4114 cells 70901 um2 over 240783 um2 free (403 rows 241974 um2, blocked 1190 um2), limit 0.10
    check_density: FAIL west strip density 2.522, 42061 cells 607234 um2 over 240783 um2 free (403 rows 241974 um2, blocked 1190 um2), limit 0.60

The first is a limit of 0.10, the second a copy with 37,947 band cells moved
into the west strip.

Within ``make signoff`` of run r21 it failed on the final layout, with the
south band at 0.608 and the north band at 0.609, after the diodes at the
macros had added 17,843 um2 there (runs/r21-signoff.rst).

Stall check
-----------

scripts/check_stall.tcl (``make stall-check``) traces the nets that carry
the issue decision (``move``, ``slot_start``, ``hz_valid_next`` and the slot
counter) to the registers that they reach, checks that every IN, HZ and
slice tracker flop is among them, that each endpoint is captured one period
after launch, that no exception of the SDC applies to these paths, and that
their worst setup slack is not negative at the slow corner. On run D's
placement it traced 275 endpoints on 546 registers, all 170 IN, HZ and
tracker flops among them, with a worst slack of +1.311 ns, and +0.374 ns on
the first tree's database. Three bad copies of the functional SDC failed it
(exit 1)::

    check_stall: FAIL capture edges 8.44 to 17.14 ns after launch, 21 endpoints beyond one period of 8.70 ns: ...
    check_stall: FAIL exception 3 (set_multicycle_path 2 -setup -through move) reaches the paths through the decision nets
    check_stall: FAIL 251 traced endpoints without a timed path: ...
    check_stall: FAIL exception 3 (set_max_delay 20 -from … -to …) reaches the paths through the decision nets

They added a two-cycle multicycle path through ``move``, a setup false path
through ``slot_start``, and a 20 ns maximum delay from the credit counter to
HZ. ``make stall-check`` gives it the final layout and ofe_slow.spef, the
hand-off parasitics that the sign-off's extraction gives at the slow corner
(the kit's via resistance, capacitance times 1.12), and the check prints the
file's capacitance unit. Pointed at a SPEF that does not exist, it stopped
with exit 1 on run r19's placement::

    Error: check_stall.tcl, 78 couldn't open "/tmp/none.spef": no such file or directory

On run r19b's layout it failed within ``make signoff``, because its list of
IN, HZ and slice tracker registers (``u_hazard/advance*``) also matched the
new ``advance_len``, a copy of the slice length taken at every edge that the
decision never holds::

    check_stall: FAIL 170 of them reached by the decision, missing {u_hazard/advance_len[0]$_DFF_P_} ...

The list now leaves that register out (0c929fb), and the check passed on the
same layout, with a worst slack of +0.286 ns. Within ``make signoff`` of run
r20 it passed on the final layout with the same figures (555 registers,
+0.286 ns).

The check finds the decision nets by name, so logic that synthesis
duplicates around them would not be traced. It times only the worst path to
each endpoint and relies on the exception check for the rest.

Antenna check
-------------

scripts/check_antenna.sh (``make antenna-check``) writes a copy of the
kit's antenna deck at run time in which a driver or diode counts only from
the metal that joins it, runs it in KLayout on the final GDS, and reads the
report with scripts/check_antenna.py. The copy also reads the gates and
metal inside the SRAM macros, which the sign-off's check_antennas does not
see. A cumulative metal ratio may reach 110 % of its limit (220 against 200)
and is listed. Any higher ratio, any item of another rule, a report that
cannot be read or a GDS without the macro fails. The script stops if the
kit's deck no longer has exactly one line for each change that it makes.

A scratch GDS with the macro, one gate under a 100 x 100 um Metal1 plate and
one gate at a ratio of 210 failed::

    antenna: 1 instances of RM_IHPSG13_1P_512x64_c2_bm_bist in bad
    antenna: FAIL Ant.b_Metal1 76923.1 against 200 at (0.50, 0.50)
    antenna:    Ant.b_Metal1 210.0 against 200 at (200.50, 0.50), within 110 %
    FAIL antenna-check

A GDS with only the first gate and no macro failed with ``no macro found,
so gates inside macros cannot be told apart``.

Within ``make signoff`` of run r21 it passed on the final GDS in 16 min of
KLayout on 8 threads, with 6 gate polygons above 200 and none above 220
(runs/r21-signoff.rst).

Synthesis guard and settings
----------------------------

flow/synth.tcl stops when a register named in ``OFE_UNGATED`` has no enabled
flops. Its first version selected the module by its source name, which
read_slang extends, and it stopped as intended::

    synth: ofe_fifo/flow_data stays ungated, 0 objects.
    ERROR: Assertion failed: selection contains 0 elements, less than the minimum number 1: ofe_fifo/w:flow_data %ci1 ofe_fifo/t:$_DFFE_* %i

When the flow settings were split by stage, scripts/check_floorplan.tcl
first failed on 17 settings that it no longer found in flow/config.mk. It now
follows the settings files that flow/config.mk includes, passes on the
placement of run r1, and fails on a copy whose routing settings name
TopMetal1 as the top layer::

    check_floorplan: FAIL top routing layer is TopMetal1 (Metal5)
    check_floorplan: 1 checks failed

View check and model margins
----------------------------

``make view-check`` (scripts/check_views.tcl) was run on run r7's views and
on copies with one fault each, made in scratch folders:

* ofe_fast.lib with the cell_rise table of flow_data[0] raised by 0.3 ns::

      FAIL fast flow_* outputs, setup: model minus netlist slack -0.333 to -0.002 ns ... 1 of 65 ports outside ..., first flow_data[0]

* the slow model copied over the fast one::

      FAIL ofe_fast.lib is at 1.08 V and 125.0 C, the kit's fast cells at 1.32 V and -40 C

* a truncated Liberty file (``FAIL fast model session ended with an error``)
  and a missing SPEF (``FAIL ofe.spef is present and not empty``, and the
  check stops).

A first edit of only the first two entries of the same table was not
caught, because the arc is looked up near 159 fF, where the model's own
output pin capacitance puts it. On run r7's views as written at the time,
the check failed 34 of 92 checks (models without on-chip variation, a
nominal SPEF, a wrong area and stray supply pins). With the corner SPEFs and
flow/views_margin.py it passes 94 of 94 on views rebuilt from the same
database.

flow/views_margin.py exits non-zero and writes nothing on an untimed or
missing port, a malformed line, an unknown arc or table type, a missing
area, comment or SIZE line, or an output miss over 1 ns. Each was tried on a
bad input.

Bench record
------------

scripts/bench_record.py fails on a copy of the bench logs from which one
line was removed::

    bench_record: /tmp/hbench_bad/bench/run.test=clustered.log: no 'edges with evt_valid high' line

It also failed, each time with its message, on a removed FIGURE line, an
unreadable FIGURE value, a missing run log, record counts that do not add
up, and run r7's logs, which predate the new report lines.

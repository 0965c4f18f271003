Bench rates, stalls and record order
====================================

The RTL runs are the sign-off command's bench check and the gate-level runs
its gatesim check on the final netlist, both within run r11
(runs/r11-signoff.rst), one ``make signoff`` from a clean checkout of commit
0656199. The RTL is that of commit a7625de and the testbench, the model and
the cases those of commit 9f34a14; no later commit changed them. ``python3 scripts/bench_record.py <build>/signoff/ofe``
on that run's sign-off folder collects both into the tables below. Every run
passed on the RTL and on the final netlist from all four starts. The
sign-off printed, among its other checks::

    PASS  bench        16 of 16 items passed, 17 s
    PASS  gatesim      24 of 24 items passed, 264 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_cycles_per_event=5 bench_latency_cycles=30 bench_clustered_cycles_per_event=5 ...

The earlier version of this record (commit 9f34a14) took the gate-level runs
from run r7's final database. Every count below is the same on run r11's
netlist.

Testbench change
----------------

Until now each run reported its accepted events, the records it compared
and the events held past their slot. It did not give the number of records
that it expected, nor the refused cycles of the event port outside the
held count. Each run now ends with two more lines, for example those of the
core reset run::

    records expected 700, in order 680, dropped by reset 20, outstanding 0
    edges with evt_valid high and evt_ready low: stall 320, slot pace 2784, sweep wait 2043

A record counts as in order when it equals the record at the head of the
acceptance-order queue. The statement holds when the in-order and dropped
records add up to those expected and none is outstanding. The refused edges
are sorted by cause. Up to four after each acceptance are the slot pace
(Specification, section Rate). Later ones are stalls, which the hazard unit
raises for FIFO credit or the tag window (Specification, section Hazard
unit), and they equal the held cycles that the bench already printed. Edges
spent waiting for a sweep after a clear, a core reset or a BIST session are
counted apart, and about 500 of them in every run follow the first reset
release. These are plain lines and not FIGURE lines, because the sign-off
command records every FIGURE name as a bench figure and holds it to
runs/signoff.csv. No check and no pass criterion changed.

Rates
-----

.. list-table:: Rate and latency figures (netlist: starts seed1, seed2, seed3 and ones)
   :header-rows: 1

   * - Figure
     - Run
     - Limit
     - RTL
     - Final netlist, r11
   * - cycles_per_event
     - workload
     - 5
     - 5.0000
     - 5.0000 from every start
   * - latency_cycles
     - workload
     - 32
     - 30
     - 30 from every start
   * - clustered_cycles_per_event
     - clustered
     - 8
     - 5.0000
     - 5.0000 from every start

The clustered trace runs at the full rate with no stall. Consecutive events
on one cell do not conflict (Specification, section Memory slot), and a scrub
word pending under an event's centre is handled by lane exclusion without a
stall (Specification, section Scrubber and centre word).

Stalls and record order
-----------------------

.. list-table:: Stalls and records by run (netlist: range over the four starts)
   :header-rows: 1

   * - Run
     - Stall cycles, RTL
     - Stall cycles, netlist
     - Sweep wait, RTL
     - Records in order, RTL
     - Records in order, netlist
   * - workload
     - 0
     - 0
     - 517
     - 2700 of 2700
     - 2700 of 2700
   * - clustered
     - 0
     - 0
     - 502
     - 1260 of 1260
     - 1260 of 1260
   * - backpressure
     - 2297
     - 2297 to 2392
     - 1014
     - 1252 of 1252
     - 1252 of 1252
   * - reset_core
     - 320
     - 320
     - 2043
     - 680 of 700, 20 dropped by reset
     - 678 to 683 of 700, 22 to 17 dropped by reset
   * - reset_axi
     - 0
     - 0
     - 492
     - 510 of 510
     - 510 of 510
   * - axi_clear
     - 0
     - 0
     - 1519
     - 500 of 500
     - 500 of 500
   * - aging
     - 63016
     - 63016 to 63020
     - 502
     - 542 of 542
     - 542 of 542
   * - random
     - 8930
     - 8926 to 8930
     - 968
     - 1413 of 1413
     - 1413 of 1413
   * - bist
     - 0
     - 0
     - 2047
     - 550 of 550
     - 550 of 550
   * - scrub
     - 0
     - 0
     - 1014
     - 12633 of 12633
     - 12633 of 12633

Borders (537 records) and translation (384) show no stall on either side.
No record was lost or reordered in any run. The only records not delivered
are those in flight at a core reset, which the reset drops as specified
(Event optical flow engine ports, section Clocks and resets). The netlist counts vary with
the start, because each start reseeds the random flow_ready pattern. The
backpressure and reset_core stalls come from the credit rule while
flow_ready is held low, and the aging stalls from the tag window hold in its
phases with fast slices and a zero slice length. The port does not tell the
two rules apart.

Not run or not seen
-------------------

* The figures lie within the limits of nine lanes in the Specification,
  section Event optical flow engine, and the goals check of run r11 passed
  on them.
* The bench presents no event while bist_en rises or while BIST owns the
  macros, nor before the response of a CLEAR write. The BIST handover and
  the start of a clear therefore refuse no edge, and only the wait that
  follows, up to the end of the sweep, is counted.
* The internal stall signal is not observed, since the bench uses the ports
  alone. The synthesized netlist runs passed but are not tabulated.

Run r14: macro control registers beside their macros, from a clean checkout
==========================================================================

Run r14 is ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` on a clean
clone of commit 2c2f7c1 (commit a035301 with the pending list emptied), in
an empty build folder. It ran from 23:57 to 02:41 (2 h 44 min): synthesis
to global route 28 min, detailed routing 1 h 6 min, three ECO rounds
41 min, fill, GDS, views and sign-off 24 min, the project's own checks
5 min. Its one change against run r13 is in flow/place_anchors.tcl: a
register whose output reaches only macro inputs through up to two gates is
fixed beside those pins before global placement, which places each bank's
enable, write enable and read enable register at its macro's control pins
(runs/t14-enable-anchors.rst).

Through global route the run repeated trial t14 exactly: 1,262 registers
fixed, global placement +0.128 ns, detailed placement +0.047 ns, clock tree
-1.283 ns, global route -0.346 ns (TNS -0.59 ns), hold at global route
-0.051 ns, no overflow. The ECO rounds read, from the kit's extraction at
the start of each round::

    round 1   eco: routed, 2 slew and 14 capacitance violations
              eco: routed, slow corner, setup -0.814 ns, hold 0.113 ns   366 nets changed
    round 2   eco: routed, 0 slew and 4 capacitance violations
              eco: routed, slow corner, setup -1.320 ns, hold 0.176 ns    78 nets changed
    round 3   eco: routed, slow corner, setup -0.467 ns, hold 0.166 ns    42 nets changed

Sign-off gave::

    FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place23295/X 300.9 fF (at most 300)
        fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place23295/X 300.9 fF (at most 300)
    FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.25 ns (at least 0), u_window/g_bank[5].u_bank/tag_previous[1]$_DFFE_PN1P_/Q to u_window/u_align/win_prev[135]$_DFF_P_/D; 11 of 13988 endpoints miss, by 1.387 ns in all
    FAIL  drc          3 of 4 items passed
        fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (2119.68, 949.45) in ofe
    SIGNOFF FAIL ofe (not signed off): 26 passed; failed: drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on the final layout: scan shift through
9 chains, xcheck (782 cycles, no unknown control output), the floorplan
checks, region density (north 59.6 %, south 58.8 %, limit 60 %), the stall
check (554 registers, worst +0.457 ns) and view-check (94 of 94).

Figures against run r13 (report.json of each sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (2f10a51)
     - r14 (2c2f7c1)
   * - setup, func, slow (ns)
     - -0.271 (4 endpoints)
     - -0.250 (11 endpoints, -1.387 in all)
   * - setup, func, typical and fast (ns)
     - +1.595, +2.421
     - +1.611, +2.294
   * - hold, func, slow, typical, fast (ns)
     - +0.169, +0.089, +0.047
     - +0.166, +0.096, +0.049
   * - slew and capacitance misses
     - 3 slew pins on one net
     - 1 capacitance pin, 0.9 fF over
   * - DRC markers
     - 0
     - 1 (M2.b)
   * - clock slew (ps), port skew (ns)
     - 73.7, 0.197
     - 76.4, 0.158
   * - power (mW), IR drop (mV)
     - 74.67, 1.64
     - 75.09, 1.76
   * - cells placed
     - 79,681
     - 79,768
   * - wire length (m)
     - 6.17
     - 6.14

Diagnosis
---------

Bank 3's enable register now stands at its macro's control pins
(x = 1,351 um, y = 998 um), but the gate that forms its input, ``c359_``,
an ``sg13g2_nand3_1``, stayed with the rest of the bank's control logic at
the west end of the macro (x = 918 um), since its other inputs come from
the scrubber and the window in the west strip. The long net moved from the
register's output to its input: on the routed layout ``c359_`` drove
134 fF over 430 um with 1.82 ns of slew, and the path from the scrubber's
``done[1]`` to ``mem_enable`` read -0.814 ns at the first ECO round and
-1.320 ns at the second, after the first round's repairs elsewhere had
loaded the scrubber's ``c16_`` and ``c130_`` further. The third round's
changes upstream closed that path; it is not among the sign-off's failing
endpoints, and ``c359_`` still drives the register directly.

The ECO rounds could not see this path for most of their work. The
flow's ``repair_design`` and ``repair_timing`` time every net from
placement estimates, whatever was read from the extraction before them. In
the second round ``repair_design`` reported 47 slew violations where the
extraction had none, and ``repair_timing`` started from a worst slack of
-1.917 ns on a scan enable pin and, by its own timing, had fixed
everything after 239 iterations, while the extraction read -1.320 ns on the
enable path. Each round then routes what it changed, and the next
extraction shows what the estimate missed.

The sign-off's worst path runs from bank 5's ``tag_previous[1]`` through
the tag compare to the align unit's ``win_prev[135]``. Its two slowest
stages are ``place27700``, an ``sg13g2_buf_1`` driving 197 fF (1.25 ns of
slew, 1.02 ns), and ``c50_``, an ``sg13g2_xor2_1`` (1.15 ns) behind it;
the lane products' ``b_is_ix`` paths of lane 8 miss by up to 0.155 ns.

The capacitance miss, ``place23295`` at 300.9 fF against 300 fF, was not
in the ECO's count: a fourth extraction of the final routed database
(below) counted 0 slew and 0 capacitance violations, although it read the
same 300.9 fF on that net (the cause is given below, with the copy's
rounds). That extraction read -0.284 ns where the sign-off read
-0.250 ns; the ECO extracts before fill and the sign-off after it, and
that difference was not looked into further.

The DRC marker is a 5 nm notch in the router's own wire of net
``_01615_`` in the divider, between a Metal2 segment at x = 2,119.675 um
and the Metal2 enclosure of a Via1/Via2 stack at x = 2,119.68 um. The
router's checker reported no violation there. No fix is in the flow yet.

Further ECO rounds on a copy (r14y)
-----------------------------------

After the run, a copy of its build folder took further extraction and ECO
rounds by hand with flow/extract.tcl and an earlier form of the ECO script
and settings of commit 10aae6f, at 12 threads, from 02:48 to 03:01. That
form applied the new rule in every round and had no shared procedure for
it; from the second round on it makes the same changes, and a check of
round 4 with 10aae6f's script made the same 7 changes before it was
stopped. The rule new in that ECO gives every
cell output on a failing setup path with more than 0.75 ns of slew at the
slow corner a stronger driver, as the slew repair does (a buffer becomes
the next larger one, any other cell gets an ``sg13g2_buf_8`` beside it).
The rounds read::

    round 4   eco: routed, 0 slew and 0 capacitance violations
              eco: routed, slow corner, setup -0.284 ns, hold 0.166 ns
              eco: 7 slow path stages, 2 buffers made stronger, 5 buffers inserted   26 nets changed
    round 5   eco: routed, slow corner, setup -0.238 ns, hold 0.166 ns
              eco: 0 slow path stages; repair_timing resized 51 cells          78 nets changed
    round 6   eco: routed, 0 slew and 0 capacitance violations
              eco: routed, slow corner, setup 0.038 ns, hold 0.166 ns
              eco: routed, fast corner, setup 2.207 ns, hold 0.051 ns
              eco: no violation, the routed database stays as it is

The fifth round reported its 78 changed nets but found no wire on any of
them to remove; why was not found. The sixth round's extraction read the
routed nets as they stood, and the copy's sign-off found no open net
(routing passed).

The copy then took the flow's fill, final report and GDS steps
(``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds``) and
``signoff run signoff/ofe.toml`` with an empty pending list, from 03:01 to
03:21. No views and none of the project's own checks were run on it::

    FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place23295/X 300.9 fF (at most 300)
        fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place23295/X 300.9 fF (at most 300)
    PASS  slack        39 of 39 items passed
    FAIL  drc          3 of 4 items passed
        fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (2119.68, 949.45) in ofe
    FAIL  record       17 of 18 items passed
        fail excepted_endpoints: 2522, recorded as 2432 (within 0.02)
    SIGNOFF FAIL ofe (not signed off): 27 passed; failed: drc, electrical, record; not applicable: frozen, rebuilt, levels, faults

Setup at the slow corner was +0.038 ns, the ECO's own reading to the
picosecond, with +1.616 ns at typical and +2.296 ns at fast; hold +0.166,
+0.096 and +0.049 ns; shift +25.90 ns. Record fails because this sign-off
compared with runs/signoff.csv, which holds run r11's figures, in place of
writing its own (a clean run takes ``--record``).

The capacitance miss is one net that no round saw. The ECO's own check
reads ``report_check_types -violators`` and OpenSTA's violation counts,
which list no violation there: on the sixth round's extraction, with both
corners loaded, ``report_check_types -max_capacitance -max_count 5`` lists
``place23295/X`` at 300.9 fF against 300 fF as VIOLATED, and the same
command with ``-violators`` lists nothing. The ECO now takes every pin
within 2 % of its slew or capacitance limit (``OFE_ECO_LIMIT_MARGIN``)
from the worst 500 pins of each check. Rounds with that change on a further
copy of the sixth round's database (r14z), at 8 and 12 threads, read::

    round 7   eco: routed, 0 slew and 0 capacitance violations, 7 pins within 2 % of a slew or capacitance limit
              eco: routed, slow corner, setup 0.038 ns, hold 0.166 ns
              eco: 7 drivers, 5 buffers made stronger, 2 buffers inserted        14 nets changed
    round 8   eco: routed, 0 slew and 0 capacitance violations, 1 pins within 2 % of a slew or capacitance limit
              eco: routed, slow corner, setup -0.043 ns, hold 0.166 ns
              eco: 2 slow path stages, 1 buffers made stronger, 1 buffers inserted   6 nets changed
    round 9   eco: routed, 0 slew and 0 capacitance violations, 0 pins within 2 % of a slew or capacitance limit
              eco: routed, slow corner, setup 0.038 ns, hold 0.166 ns
              eco: no violation, the routed database stays as it is

The sixth and the ninth round, the first clean ones, each stopped with
``invoked "return" outside of a proc``: the script's early end for a clean
layout had never run before, and OpenROAD runs the script at the top
level. In the flow that error fails the final stage. The script now ends
such a round with ``exit 0`` (commit 2cc5ff2); a tenth round on the copy
with that script read the same figures, ended with exit status 0 and left
the marker that ends the flow's loop.

The copy then took the same fill, final report, GDS and sign-off steps as
r14y, from 04:00 to 04:19::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    FAIL  drc          3 of 4 items passed
        fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (2119.68, 949.45) in ofe
    PASS  lvs          10 of 10 items passed
    FAIL  record       17 of 18 items passed
        fail excepted_endpoints: 2522, recorded as 2432 (within 0.02)
    SIGNOFF FAIL ofe (not signed off): 28 passed; failed: drc, record; not applicable: frozen, rebuilt, levels, faults

Setup +0.038 ns at slow, +1.615 ns at typical, +2.296 ns at fast; hold
+0.166, +0.096 and +0.049 ns; shift +25.90 ns; clock slew 76.4 ps, port
skew 0.158 ns; 75.10 mW, IR drop 1.75 mV; 79,779 placed cells. Only the
notch and the comparison with run r11's recorded figures failed. This is a
copy built by hand over ten ECO rounds, not a clean run; no views and
none of the project's own checks were run on it.

The DRC marker is the same 5 nm notch as in run r14, on a net that no
further round touched. Rerouting that one net on a copy with the flow's
detailed router gave the same off-track Metal2 segment at
x = 2,119.675 um and the same jog to the via at 2,119.68 um. A scan of the
wire paths of run r14's routed database found 1,328 jogs of 5 to 10 nm;
this is the only place that the kit's deck flags.

A first try of the same rule from the run's first ECO round, on another copy,
found 95 such outputs and inserted 56 buffers; its detailed routing did not
converge (79, then 68 and 68 violations, about 23 minutes an iteration at
4 threads) and was stopped. The committed rule therefore starts at the
second round (``OFE_ECO_PATH_FIRST_ROUND``), and the stage runs up to eight
rounds, ending at the first that finds no violation.

Probe after the run: the stricter antenna deck
----------------------------------------------

The copy of the kit's antenna deck without the credit for a driver that a
higher metal joins (runs/r11-signoff.rst) was run by KLayout on run r14's
6_final.gds, from 03:29 to 03:51, written to /var/cache and not committed.
It flagged 56 gate polygons (302 items over the layers of the cumulative
rule Ant.b): 50 inside the eight SRAM macros at their input pins, with
ratios up to 235 (bank 0; 2 polygons above 220, against 10 gates in run
r11, up to 257), and 6 in the logic outside the macros, at three places,
with Metal2 or Metal4 ratios of 184 to 201 (the deck's limit for these
items was not read). The flow and the sign-off pass both kinds by their
own rules. (This record first said that the macros' LEF carries no antenna
gate area, which is wrong; see runs/r18-signoff.rst.) The item stays open.

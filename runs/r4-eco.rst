Run r4: timing ECO with locked legalization
============================================

The timing ECO of commit adbb98e ran on run r4's routed database (route
stamp cd88dec807d62aca) with ``make final FLOW_WORK=build/flow-r4
FLOW_CORES=5``. Against the ECO of the previous attempt it legalizes only new
and resized cells, buffers clock gates that drive distant registers, and
unroutes changed clock nets as well as signal nets.

Repair
------

The repair steps gave the same figures as the previous attempt, with two
clock-gate buffers added::

    eco: routed, 37 slew and 10 capacitance violations
    eco: routed, slow corner, setup -0.312 ns, hold -0.230 ns
    eco: routed, fast corner, setup 2.139 ns, hold -0.095 ns
    eco: 29 drivers, 12 buffers made stronger, 17 buffers inserted
    eco: clock gate u_datapath.u_lanes/c2313_ drives 99.0 um, buffered
    eco: clock gate u_datapath.u_lanes/c2315_ drives 134.1 um, buffered
    [INFO RSZ-0038] Inserted 77 buffers in 127 nets.
    final |  0 | 25 | 12 | 0 | 12 | +0.0% | -0.037 | ... | u_window\/g_bank\[5\].u_bank\/c460_/SCE
    [INFO RSZ-0032] Inserted 21 hold buffers.
    eco: 79077 unchanged cells locked for legalization

The setup miss left by repair_timing (-0.037 ns) ends on an ICG's SCE pin,
which is driven from ``scan_en``. Both sign-off modes hold ``scan_en``
constant, so sign-off does not time that path.

Legalization
------------

Legalization moved 381 cells, by 13.6 um on average and by at most
192.3 um. The unlocked attempt of the same repair had moved cells by up to
184 um as well, but it also moved their neighbours, and its incremental
route started from 30,068 violations. With the unchanged cells locked, 738
nets changed, 395 were unrouted, and the first router pass left 11,074
violations.

.. list-table:: ECO detailed routing
   :header-rows: 1

   * - Pass
     - Violations
     - Iterations
     - Time
   * - ECO nets
     - 11,074 to 0
     - 17
     - 2 h 5 min
   * - antenna round 1 (34 nets, 68 diodes)
     - 2,306 to 0
     - 17
     - 2 h 35 min
   * - antenna round 2 (4 nets, 5 diodes)
     - running when this was written
     -
     -

Most of the time goes into the last iterations, in which the router's CPU
time equals its elapsed time, so a single worker repairs a few stubborn
tiles at 5 to 15 minutes an iteration. A diagnostic copy of the ECO, which
wrote the router's report after each of its first iterations, placed 1,632
violations after the second iteration, 393 of them in one 100 um square
(x 100 to 200 um, y 500 to 600 um) and most of the rest in the west strip,
where the BIST buses fan out to the eight macros.

Reproduction from a clean checkout
----------------------------------

``make signoff FLOW_CORES=10`` ran on a clean clone of commit adbb98e with an
empty build folder. It reproduced r4 exactly up to the point where it was
stopped: 1,110 repair buffers and 199 setup buffers at global route, a
routed layout with no violation after four antenna rounds, the same ECO
figures as above, and the same violation counts in the ECO's first nine
router iterations. Synthesis to the clock tree took 22 minutes, global
routing 29 minutes, and detailed routing with its antenna rounds 2 h 40 min.
The run was stopped in the ECO's detailed routing, because its ECO could not
end within the time available, so no sign-off came from it.

Not done
--------

A second diagnostic copy places the antenna diodes after the incremental
global route, before detailed routing, so that the router repairs them in its
first pass. It found 42 antenna violations and inserted 115 diodes. Its
result was not available when this was written.

Run r4: detailed route and timing ECO
=====================================

Run r4 was detailed-routed (9 threads) from its global route
(runs/r4-grt.rst) and took 2 h 40 min, against 2 h 59 min for r3 at 6
threads. The router reached no violation after its first pass, and four
antenna rounds (11, 1, 1 and 1 net) each ran it again. It left 6.17 m of
signal wire.

The ECO's first session timed the routed layout with the extracted
parasitics, at both corners, with the flow's constraints (``scan_en`` and
``test_mode`` free)::

    eco: routed, 37 slew and 10 capacitance violations
    eco: routed, slow corner, setup -0.312 ns, hold -0.230 ns
    eco: routed, fast corner, setup 2.139 ns, hold -0.095 ns

.. list-table:: Routed, before the ECO, the ECO's own figures
   :header-rows: 1

   * - Figure
     - r3
     - r4
   * - Setup, slow
     - -5.587 ns
     - -0.312 ns
   * - Hold, slow / fast
     - -0.216 / -0.093 ns
     - -0.230 / -0.095 ns
   * - Slew / capacitance misses, slow and fast
     - 270 / 200
     - 37 / 10

The corrected wire load at global route took the routed setup miss from
5.6 ns to 0.3 ns and the electrical misses by a factor of seven. The ECO of
commit c7c8f2f then gave 29 drivers a stronger buffer (12 buffers swapped
up, 17 inserted), repair_design inserted 77 buffers, setup repair ended at
-0.037 ns (an ICG's SCE pin from ``scan_en``, which both sign-off modes hold
constant), and hold repair inserted 21 buffers for 305 endpoints.

The first ECO session stopped in ``global_route -end_incremental``::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__44392_
    [ERROR GRT-0183] Net net26396: heap underflow during 3D maze routing.

The failing net is a signal net between the bands without a rule of its
own, but the router had just disabled the rules of three clock nets. The ECO
now drops every clock net's non-default rule before it starts; the clock
wires are routed already and keep their spacing. The second session passed
global routing and routed 1,634 nets again.

The ECO's detailed routing was still running when this record was written.
It started from 30,068 violations (r3's ECO: 22,838) and had 1,407 left
after its seventh iteration, where r3's ECO reached none after its sixth.
The swapped drivers are larger than the cells that they replace, and
legalization moved neighbouring cells by up to 184 um, so more nets were
routed again. r4 has not reached fill, GDS or sign-off, and the sign-off
figures in the README remain those of r3.

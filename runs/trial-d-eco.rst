Trial D: the ECO against sign-off's parasitics
==============================================

Run r8's ECO read setup -0.232 ns at the slow corner before its repair and
+0.026 ns after it, while sign-off read -0.587 ns on the result. The ECO
extracted the routed layout once and read that SPEF at both corners.
Sign-off (``signoff help timing``, corners and parasitics) extracts with the
kit's via resistance and scales the capacitance, and its files in run r8
begin::

    slow_1p08V_125C.spef   *C_UNIT 1.12 PF
    fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

The extraction reads each cut layer's resistance from the database, where
the platform's RC script had set a tenth of the technology LEF's values::

    cut resistance: Via1, 2.0 ohm in the database, 20 ohm in .../sg13g2_tech.lef
    cut resistance: TopVia1, 0.4 ohm in the database, 4.0 ohm in .../sg13g2_tech.lef
    cut resistance: TopVia2, 0.22 ohm in the database, 2.2 ohm in .../sg13g2_tech.lef

The same optimism hid run r8's five capacitance misses at slow (worst
320 fF against 300 fF, 286 fF at nominal capacitance).

Fix
---

flow/extract.tcl now gives every cut layer the technology LEF's resistance
(flow/cut_resistance.tcl) and writes one SPEF per corner with the
capacitance unit scaled as sign-off scales it, and flow/eco.tcl reads each
corner's own file and repairs setup to a margin of 0.05 ns. The hand-off
SPEF takes the same via resistance.

The trial
---------

The new ECO ran on a copy of run r8's routed database (before r8's own
ECO), with 3 threads, in a scratch build folder. Its first reading agreed
with sign-off's::

    eco: routed, 11 slew and 11 capacitance violations
    eco: routed, slow corner, setup -0.604 ns, hold 0.024 ns
    eco: routed, fast corner, setup 2.136 ns, hold -0.011 ns

Each round repairs by placement estimates, so a round's own end figure is
optimistic for the nets that it changed. The next round's extraction shows
what they became once routed.

.. list-table:: Trial D by round (func, slow corner, the ECO's own readings)
   :header-rows: 1

   * - Round
     - Extracted before the round
     - Violating endpoints
     - Repair
     - End of the round, estimated
   * - 1
     - -0.604 ns, TNS -17.9 ns
     - 166
     - 29 buffers for slew and capacitance, 70 cells sized up, 16 buffers,
       25 hold buffers, 354 nets changed
     - +0.053 ns
   * - 2
     - -0.728 ns, TNS -2.7 ns
     - 44
     - 4 buffers made stronger, 1 drive buffer, 3 + 5 buffers, 15 cells
       sized up, 50 nets changed
     - +0.011 ns
   * - 3
     - -0.269 ns
     - 16
     - 9 cells sized up, 7 pin swaps
     - +0.057 ns
   * - 4
     - -0.10 ns, TNS -0.34 ns
     - 10
     - 2 cells sized up, 9 pin swaps, 4 nets changed
     - +0.057 ns
   * - after 4
     - -0.16 ns, TNS -1.18 ns
     - 
     -
     -

The readings after the third and fourth rounds come from a fresh
extraction, timed in OpenSTA with the flow's constraints. A fourth round,
beyond the three that the stage runs, made the result worse, so the ECO
alone stalls near -0.1 ns on the path below. Hold stayed at +0.200 ns slow and
+0.050 ns fast, and every round routed clean (round 3: 629 violations in
the first pass, none after the fifth stubborn-tile pass).

The second round first stopped on a buffer name that the first round had
made (``eco.tcl, invalid command name "NULL"``). ECO buffers now take the
first free name after their prefix.

What is left after three rounds is the scrub path of bank 1 (scrub word,
scrubber in the west strip, back to the bank's address register, -0.10 ns),
one macro enable of bank 4 (-0.06 ns) and one lane partial product
(-0.02 ns). Its slowest stages in round 2 were an sg13g2_nand3_1 at 1.22 ns
and an sg13g2_nor3_2 at 1.79 ns of slew on their routed wires.

Not checked
-----------

The trial's figures after the third round were not read by the sign-off
command, and its database was not taken to GDS. Run r11 repeats the three
rounds from a clean checkout.

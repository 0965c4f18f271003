Trial t15: jog patches on a copy of run r14's database
=====================================================

Run r14's sign-off DRC flagged one M2.b marker (Metal2 space or notch,
0.21 um) at (2119.68, 949.45), in the router's own wire of net ``_01615_``.
The net's Metal2 wire runs at x = 2119.675 um, 5 nm off the track at
2119.680 um, and joins its Via1 and Via2 on the track with a 5 nm jog. The
wire's right edge (2119.775) and the edges of the two via enclosures
(2119.780 and 2119.785) form steps, and the corner of the lower step stood
0.2099 um from the corner where a Metal2 wire of the same net meets the
left edge. The GDS polygon read from the sign-off's checked layout::

    (2119.1,949.43) (2119.575,949.43) (2119.575,949.765) ... (2119.785,949.765)
    (2119.785,949.475) (2119.78,949.475) (2119.78,949.455) (2119.775,949.455)
    (2119.775,949.23) ...

The router's own check passes this shape, and rerouting the net on a copy
gave the same wire. The database held 1,330 jogs of at most 10 nm, of
which only this one was flagged.

The patch stage (flow/jogs.py) runs after the last ECO round. It was tried
on the database of the copy r14z (run r14 with ECO rounds 4 to 10), and
each version was taken through fill, GDS and the sign-off's DRC alone
(``signoff run --only drc`` with its own output folder):

.. list-table::
   :header-rows: 1

   * - Version
     - Patches
     - Skipped
     - DRC
   * - patch = bounding box of the narrow shapes touching the jog
     - 1,311
     - 19
     - 14 M2.b, 1 M3.b
   * - grown along the whole straight run
     - 934
     - 38
     - 7 M2.b, 1 M3.b
   * - only on runs along the layer's direction
     - 811
     - 161
     - pass

In the first version a patch ended partway along a run, and its end left
a new step of 5 to 10 nm. In the second, the markers were all on runs
across the layer's direction (Metal2 running east-west, Metal3 north-south),
where a via enclosure is 0.29 um wide against a 0.2 um wire and the patch
took that width along the run. The third version leaves those runs alone,
as well as 21 jogs whose patch would bring another net's metal closer than
the layer's spacing plus 0.03 um and 2 beside a macro. On that copy the sign-off's antenna,
parasitics, routing and LVS checks also passed (wire length 6.144 m).

This is a copy of a database, not a clean run, and which jogs need a patch
was judged only by the sign-off's DRC on this one layout.

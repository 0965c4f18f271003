Run r8: sign-off misses of run r7 by class
==========================================

Run r8 is ``make signoff FLOW_CORES=12`` on a clean clone of commit
d058a37, with an empty build folder, so every stage from synthesis to the
sign-off report was built by that one invocation. Its fixes follow from run
r7's sign-off report (runs/r7-signoff.rst) and were tried at placement, the
clock tree and global route before it started.

Run r7's setup misses
---------------------

The 86 endpoints that missed setup in func at the slow corner in run r7,
grouped by start and end (from the sign-off command's timing table):

.. list-table:: Run r7, setup misses by class (func, slow)
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ns)
     - TNS (ns)
   * - tag registers of banks 4 and 5 (south band)
     - window registers of the align unit (north band)
     - 63
     - -0.578
     - -16.92
   * - tag registers of bank 7 (south band)
     - align unit
     - 2
     - -0.044
     - -0.08
   * - read_b_stage (issue of read B)
     - bank 3 lane mask, enables, and the enable of bank 1's address gate
     - 7
     - -0.810
     - -2.13
   * - bank 3 tag, bank 0 scrub word
     - address gate of bank 3 (south copy), scrubber exclusion gate
     - 2
     - -0.273
     - -0.44
   * - slot_base (window slot)
     - lane masks of banks 0 and 2, address gate of bank 0
     - 3
     - -0.074
     - -0.13
   * - BIST read selection
     - bist_dout registers
     - 3
     - -0.125
     - -0.25
   * - flow_ready port
     - record FIFO data registers
     - 3
     - -0.120
     - -0.13
   * - operand selection of the product lanes
     - partial products
     - 3
     - -0.072
     - -0.17

The classes share one cause more than any other. The south region's tree
was clocked 0.66 ns after the north region's: the clock stage had put one
0.70 ns delay cell ahead of the south root for a gap of 0.24 ns. Every path
from a south register into a north register lost that much, and the tag
and read_b_stage classes are such paths. The worst tag path also ran through
an sg13g2_inv_1 that drove 0.23 pF at 1.99 ns, because the platform settings
hold every repair to cells of the same footprint, so an x1 gate could not be
sized up. The gate-enable endpoints end at clock gates that the clock stage
moves onto their registers, whose clock pin is reached about 0.5 ns before
the registers and whose enable setup is 0.45 ns.

Fixes
-----

* Clock balance (flow/cts.tcl). The delay that each cell of
  ``OFE_CLOCK_DELAY_CELLS`` adds is measured once ahead of the first region
  root and once ahead of the first early clock gate, and the cells that
  bring each gap nearest zero are chosen, in two passes over the regions.
* Sizing (flow/flow.mk). Repairs may change a cell's footprint
  (``MATCH_CELL_FOOTPRINT=0`` on the flow's command line, since the platform
  sets it to 1 unconditionally). Each repair is followed by legalization.
* Late enables (flow/settings/synth.mk). The bank address registers and the
  scrubber's lane exclusion keep their enable as a multiplexer and get no
  clock gate, so the issue decision ends at a flop's D pin with the flop's
  own clock.
* Registers at the macro pins (flow/place_anchors.tcl,
  flow/place_release.tcl). Flops whose D comes from a macro output, directly
  or through their load multiplexer, and registers whose Q drives only
  macro inputs are fixed at those pins for global placement and set free
  for legalization. This keeps every A_DOUT net short (28 capacitance
  misses in r7) and holds each band's BIST registers in its band (the slew
  miss at A_BIST_BM[32]).
* Clock pins at the end of a leaf (flow/eco.tcl). Register clock pins whose
  slew exceeds 0.15 ns at the slow corner on the extracted layout get a
  buffer of their own (r7: 3 pins at up to 193 ps at the typical corner).

The crossing between the bands is written into the specification (section
Routing): the 20 um channel between the macro columns, which holds no cells
and whose mouths the soft blockages keep clear for the buffers on either
side.

Trials before the run
---------------------

Three trials were run in scratch build folders, each to the stage named.
Global-route figures are the flow's own report (both corners in one session,
scan_en and test_mode free). Clock-tree figures are ``make cts-report``
(one corner a session, scan held, placement parasitics).

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Content
     - Result
   * - A
     - r7's placement, first version of the new balance, sizing free
     - regions at 3.63, 3.67 and 3.62 ns (r7: 3.32, 3.98, 3.51); global
       route -0.31 / -0.64 ns (r7: -0.51 / -1.69), hold -0.05 ns
   * - B
     - new synthesis (ungated enables), registers at the macro pins, first
       balance
     - placement +0.29 ns with ideal clocks; global route -0.29 / -1.16 ns,
       hold -0.16 ns at a lane mask into A_BM; bands at 57.4 % after global
       route
   * - C
     - B's placement with the final balance
     - regions at 3.36, 3.38 and 3.40 ns; clock-tree stage +0.141 ns setup
       and +0.174 ns hold at slow, +0.048 ns hold at fast; clk insertion 3.12
       to 3.55 ns (r7: 2.65 to 3.73 ns at sign-off)

The run
-------

Synthesis gave 63,290 cells (r7: 62,060), with 37 clock gates. Placement
fixed 1,164 registers at their macro pins and set them free again after
global placement. The clock stage balanced the regions to 3.33, 3.38 and
3.39 ns. ``make cts-report`` on the clock-tree database read +0.063 ns
setup and +0.187 ns hold at the slow corner and +0.047 ns hold at the fast
corner, with clk insertion from 3.05 to 3.59 ns. Global route had no
overflow, and its report read -0.37 ns setup (TNS -1.32 ns) and -0.04 ns
hold, worst from a scrub word of bank 1 through the scrubber to the bank's
address register. Detailed routing took about 100 minutes at 12 threads and
ended with no violation. The ECO found::

    eco: routed, 12 slew and 1 capacitance violations
    eco: routed, slow corner, setup -0.232 ns, hold 0.023 ns
    eco: routed, fast corner, setup 2.049 ns, hold -0.006 ns
    eco: 0 register clock pins buffered
    eco: 6 drivers, 3 buffers made stronger, 3 buffers inserted

and ended by its own timing at +0.026 ns setup and +0.051 ns hold, with 105
nets changed and rerouted clean. The run took 4 h 5 min from synthesis to
the end of the own checks.

Sign-off gave::

    OPEN  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 5 pins over; worst place26094/X 319.9 fF (at most 300), place29413/X 610.7 fF (at most 600)
    OPEN  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.58666 ns (at least 0), u_window/g_bank[2].u_bank/scrub_counts[44]$_DFFE_PN0P_/Q to u_window/g_bank[2].u_bank/address[1]$_DFFE_PN0P_/D; 114 of 13896 endpoints miss, by 20.6
    FAIL  clocks       16 of 17 items passed
        fail pending/*: nothing fails under the pending row ofe:clocks: remove the row
    PASS  goals        4 of 4 items passed
    FAIL  record       14 of 18 items passed
    SIGNOFF FAIL ofe (not signed off): 26 passed; failed: clocks, record; open: slack, electrical

The clocks check now passes every item (clock slew 101 ps at the typical
corner, port skew 0.170 ns), and it fails only on its pending row, which is
removed. The record check fails because runs/signoff.csv holds run r7's
figures. The project's own checks all pass: scan_shift (9 chains), xcheck
(782 cycles), final-check, density-check (both bands 58.5 %) and
stall-check, which timed 546 registers reached by the issue decision in one
period with no exception, worst +0.012 ns at a bank address register.

.. list-table:: Run r7 against run r8
   :header-rows: 1

   * - Figure
     - r7
     - r8
   * - Setup, func slow
     - -0.810 ns, 86 endpoints, -20.24 ns
     - -0.587 ns, 114 endpoints, -20.60 ns
   * - Setup, func typ / fast
     - +1.623 / +2.432 ns
     - +1.130 / +2.016 ns
   * - Setup, shift slow
     - +25.480 ns
     - +25.186 ns
   * - Hold, func slow / typ / fast
     - +0.119 / +0.072 / +0.006 ns
     - +0.205 / +0.106 / +0.036 ns
   * - Slew misses, slow / typ / fast
     - 4 / 1 / 1
     - 0 / 0 / 0
   * - Capacitance misses, slow / typ / fast
     - 36 / 15 / 1
     - 5 / 0 / 0
   * - Clock slew (typ), port skew
     - 193 ps, 0.515 ns (fail)
     - 101 ps, 0.170 ns (pass)
   * - Stall check
     - -0.246 ns
     - +0.012 ns (pass)
   * - Region density, north / south band
     - 59.0 / 58.4 %
     - 58.5 / 58.5 %
   * - Signal wire, power
     - 5.65 m, 70.05 mW
     - 6.05 m, 75.24 mW
   * - IR drop
     - pass
     - 1.8 mV (0.15 %)

Setup misses of run r8
----------------------

.. list-table:: Run r8, setup misses by class (func, slow)
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ns)
   * - scrub words of banks 0, 1, 2, 3 and 5
     - the same bank's address or enable, through the scrubber
     - 18
     - -0.587
   * - BIST input ports (bist_bm, bist_din)
     - band registers at the middle of their band
     - 14
     - -0.464
   * - read_a_stage and count_drops (window control)
     - lane masks and addresses of banks 1, 2 and 3
     - 15
     - -0.403
   * - capture and tag registers of banks 3, 5 and 7
     - align unit
     - 41
     - -0.401
   * - operand selection of the product lanes
     - partial products
     - 20
     - -0.286
   * - solver operands
     - solver reduction
     - 6
     - -0.180

The clock skew of run r7 is gone, and what is left are long data paths.
The scrub word of a bank travels to the scrubber in the west strip and back
to the same bank's address register within one cycle, and at global route its last net was
a 0.55 pF wire driven by one sg13g2_buf_8 at 1.95 ns of slew, under the
2.0 ns that the global-route repair aims at. The BIST input registers now
stand at the middle of their band, 0.6 to 1.4 mm from the west ports, and
their input nets have the same long unbuffered wires. The classes point to
three next steps, not tried in this run: a repair slew target well below
the Liberty limit on long nets at global route, a scrubber copy in each
band beside its banks, and a pipeline stage for the BIST inputs at the west
strip.

Not done
--------

runs/signoff.csv was not rewritten with ``--record``. The hand-off views of
run r8 were written by the commit it ran (d058a37). Views rebuilt from r8's
database by the later view scripts (commit 9a3b39e) pass ``make view-check``
94 of 94. No release was made, since the block is not signed off.

Run r7: clock gates beside their registers
==========================================

Run r7 is ``make signoff FLOW_CORES=10`` on a clean clone of commit 28acc01,
which adds the per-band BIST registers, the per-lane operand selection of
the product lanes, a placement density of 0.53 and two ECO rounds to run r6.
Its first attempt was stopped in detailed routing because of what its
global-route report showed. The second attempt continued in the same build
folder from commit d779272, which changes only the clock-tree stage, so
synthesis, floorplan and placement were reused by their content stamps.

First attempt
-------------

Global-route repair met setup by its own estimate (+0.002 ns, 952 endpoints
repaired with 111 buffers), but the stage report showed a hold miss of
2.85 ns and a hold TNS of -1,629 ns. The capture clock of the window
registers in the align unit came late::

    u_window/u_align/u_window_gate.u_cell/GCLK (sg13g2_slgcp_1)   0.60 pF  slew 3.62  delay 1.97
    clkbuf_0_u_window/u_align/u_window_gate.gclk/A (sg13g2_buf_16)          slew 4.69  wire 1.61

The placer had left that clock gate in the west strip at (119, 883) um,
beside the logic of its enable, while its 300 registers lay in the north
band up to 760 um away. The tree builder put the root buffer of the gated
subtree among the registers, so one slgcp_1 drove the wire between them. A
check of all 91 clock gates found 20 more than 150 um from their subtree
root, the BIST band gates and bank capture gates among them. At placement
parasitics the same tree had met hold (+0.006 ns after the clock-tree
stage), because the estimate does not see the detour.

Fix
---

flow/cts_trunk.tcl now moves every clock gate that stands more than 50 um
(``OFE_CLOCK_GATE_REACH``) from the register nearest the centre of its
registers onto that register, after the gates are split by region and
before the tree is built. Detailed placement then legalizes the gates. In
the second attempt 69 gates moved, and no gate was left more than 300 um
from its subtree root (a divider gate; the next is 278 um).

.. list-table:: First and second attempt
   :header-rows: 1

   * - Figure
     - First (28acc01)
     - Second (d779272)
   * - Clock-tree stage, setup / hold (slow, placement parasitics)
     - -0.092 / +0.006 ns, 1,130 repair cells
     - -0.034 / +0.048 ns, 624 repair cells
   * - clk register insertion delay after balancing
     - 4.25 ns
     - 3.35 to 3.98 ns by region
   * - Global-route repair
     - 540 slew, 229 capacitance misses, 648 buffers
     - 533 slew, 243 capacitance misses, 662 buffers
   * - Setup repair at global route
     - 952 endpoints, 111 buffers
     - 518 endpoints, 20 buffers
   * - End of stage, setup WNS / TNS
     - -0.62 / -3.71 ns
     - -0.51 / -1.69 ns
   * - End of stage, hold worst / TNS
     - -2.85 / -1,629 ns
     - -0.13 / -0.20 ns
   * - Overflow, wirelength
     - 0, 6.95 m
     - 0, 6.95 m

The end-of-stage figures come from the flow's own report, which times both
corners in one session with scan_en and test_mode free. Hold is repaired in
the timing ECO. The worst setup path of the second attempt runs from a
capture register of bank 5 in the south band to a window register in the
north band, through an sg13g2_buf_1 that drives 0.31 pF at 1.97 ns of slew.

Noticed
-------

The placer does not keep the BIST band registers in their band. After the
clock tree, of the 137 input registers of the north band's copy, 69 stood in
the north band, 20 in the south band and 48 in the west strip; of the south
band's copy, 41, 42 and 54. Every register still drives four macros instead
of eight, but the nets of a register in the other band cross the west strip.
A placement region for each copy was not tried.

=============
Design review
=============

The plan was reviewed before any design work, independently of its writing
and with only the requirements and the plan as input. The review worked
concrete cases through the plan and reported only faults that it could show
with a failing case. R1 to R11 are the findings on the plan. R12 to R15 come
from a second review of the plan after those fixes, on its scrubber, stall
and reset rules. R16 records the change to the pipeline that followed, with
the case that it answers and the case that it must cover. R17 records the
change to the scrubber rule made while the RTL was written, with the case
that caused it. R18 is a fault found in the RTL after release 1.1, with its
failing case and the bench phase that now covers it.

A high severity means a wrong or lost record, or a hang. Medium means a
missed target or a margin that sign-off would fail, and low an error that the
first test shows. Bench runs are named after their case files in
tests/cases/, and the model unit tests are in model/test_ofe_model.py.
Later-stage runs are named by their stage. With nine product lanes all twelve
bench runs pass, and the 29 model unit tests pass. The rates and their
goals are those of nine lanes (R10).

.. list-table::
   :header-rows: 1
   :widths: 5 17 28 7 23 20

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write-back register one slot late deadlocks the conflict stall and
       misses the third-cycle write.
     - Events at (40, 20) and then (41, 20). The stall holds the capture
       flops, the write-back register reloads the first centre every cycle
       and the conflict never clears. Without the deadlock, a trace in which
       every event conflicts runs at five cycles an event.
     - high
     - The centre is written in the WR cycle of its own slot, from the read A
       capture flops through the bank's own aging and increment. With no
       write-back register, consecutive events do not conflict.
     - clustered (clustered_cycles_per_event, 5 measured with nine lanes,
       limit 8). Setup timing of the capture to A_DIN path at sign-off
       (routed stage).
   * - R2
     - Queueing after acceptance pushes the latency past 32 cycles.
     - Sustained input with evt_valid high. Each accepted event waits one
       slot per event ahead of it, which gives 34 cycles with 9 lanes and a
       one-entry input and 39 with a two-entry skid buffer.
     - medium
     - evt_ready is paced to the slot, so no accepted event waits behind
       another.
     - workload (latency_cycles, 30 measured, limit 32, and
       cycles_per_event, 5 measured, limit 5 with nine lanes).
   * - R3
     - The 4-bit slice tag aliases after 16 idle slices.
     - Cell (50, 30) gets five ON events in slice 0 and nothing until slice
       16. An event at (51, 30) in slice 16 reads cur = 5 as current.
     - medium
     - A tag scrubber zeroes stale lanes in the bank cycles that events leave
       free, bounded by the tag window of R14 and the lane exclusion of R17.
     - aging (a region idle for 16 and for 17 slices), scrub. Model unit
       tests test_aging_sixteen_slices and test_aging_seventeen_slices.
   * - R4
     - u and v come out at one sixteenth of the flow.
     - prev = i^2 + 2j with cur moved one cell in x gives Nu x 256 / det = 16
       for a flow of one cell per slice.
     - low
     - u = Nu x 4096 / det and v = Nv x 4096 / det, so 0x0100 is one cell
       per slice.
     - Model unit tests test_translation_x and test_translation_y
       (model/test_ofe_model.py), translation.
   * - R5
     - A clear does not hold events already accepted.
     - Event M is accepted as the clear starts. Its read A meets the sweep,
       half its window reads zero, and its centre write survives the clear.
     - high
     - A clear holds IN and HZ, lets the accepted events issue, waits until
       RA, RB and WR are empty and then sweeps. Events accepted before the
       write response see the old array and later ones the cleared array.
     - axi_clear (a clear in mid-traffic and a clear during a sweep).
   * - R6
     - Enabling BIST in mid-traffic breaks the macro's timing rule and the
       events in flight.
     - bist_en rises during a conflict-free trace. An access falls in the
       cycle before A_BIST_EN changes, and the event between its reads
       captures BIST data and leaves as a record.
     - high
     - The rise is handled like a clear. A_BIST_EN switches from a flop after
       the window stages are empty and a quiet cycle, bist_ready reports the
       handover, and the fall starts a clear sweep.
     - bist (enable and disable in mid-traffic, all eight banks written and
       read).
   * - R7
     - Macro clocks behind stall-gated clock gates lose counts or deadlock.
     - A stall closes the gate of the capture flops. If A_CLK shares it, the
       macros get no edge, and pending writes and the sweep stop.
     - high
     - Macro clocks, the scrubber, the sweep and the FIFO read side never
       depend on stall. Since R16 the stall reaches only IN and HZ.
     - backpressure (random and long flow_ready gaps, one of them across a
       clear, with the scrubber running throughout), bist (flow_ready low
       20 % of the time across the handover). Clock gate enables read in the
       synthesized netlist (synthesis stage, not yet done).
   * - R8
     - An asynchronously asserted AXI reset reaches core paths timed as
       synchronous.
     - s_axi_aresetn falls 0.1 ns before a clk edge, and the clear request
       and THRESHOLD change inside that edge's setup window.
     - medium
     - Flops read by the other domain take a synchronous reset only. Only the
       AXI handshake flops reset asynchronously. R15 completes the fix.
     - reset_axi, reset_core (each reset alone in mid-traffic, with an access
       in the first cycle after release). Crossings check at sign-off.
   * - R9
     - The floorplan does not fit as drawn, and the east strip ends up about
       80 % full.
     - 150 + 2 x 784.48 + 450 um leaves 21 um for halos in a 2,190 um core.
       The datapath lands in 0.6 mm2 of east strip while the bands sit near
       10 %.
     - high
     - The halos are in the width sum, which leaves a 411 um east strip. No
       region is planned above 60 %, and the lanes, solver and divider fill
       the east halves of the bands.
     - Per-region density report (placement stage) and the layout picture
       (final stage).
   * - R10
     - The solver and divider as drawn make the block about 49,000 cells, so
       the lane count cannot bring it near 31,000.
     - Six full multipliers (about 15,000 cells) and 36 conditional 45-bit
       subtractors (about 10,000).
     - medium
     - The solver forms det, Nu and Nv in turn on one fused a*b - c*d
       unit, and two divider pairs serve consecutive events in turn. Trial
       synthesis of the whole block on that base counted 70,126 cells with
       15 lanes and 58,899 with 9, both including the eight macros. Both are
       far above the planned 31,000, so LANES is 9, and the goals are those
       of nine lanes: five cycles an event on the conflict-free trace, eight
       on the clustered trace and 32 cycles of latency, all met.
     - Trial synthesis of the whole block at 15 and at 9 lanes (synthesis
       stage). Only the two totals were measured, with no split by unit.
       Rates: bench runs workload and clustered (FIGURE cycles_per_event 5,
       clustered_cycles_per_event 5, latency_cycles 30).
   * - R11
     - Hold at the macro inputs and across the two clocks is not budgeted.
     - A_ADDR needs 0.85 ns and A_DIN over 1 ns of hold at the slow corner,
       against about 0.3 ns of clock-to-output. About 1,100 pins are short by
       0.6 to 0.8 ns. The clk tree is about 1.8 ns deeper than the s_axi_aclk
       tree.
     - medium
     - The macros are clocked about 0.6 ns before their drivers and capture
       flops, and the s_axi_aclk tree is built to the clk insertion delay.
     - Hold report at both corners with the count of hold buffers (post-CTS
       stage).
   * - R12
     - The scrubber can read a centre word that an event in flight will
       write.
     - Event at (41, 20), centre word in bank 2 at address 101, lane 1
       tagged T-3. Bank 2 is not a read B bank, so the plan let the scrubber
       read it in the RB cycle. The event writes lane 1 with tag T, and the
       scrubber's write then zeroes lane 1 because it had read T-3. The
       event's count is lost.
     - high
     - Fixed. The centre bank is never free for the scrubber during the
       slot, from the issue edge through the centre write, and lane
       exclusion (R17) handles a word read before the event issued.
     - scrub (one word hit again and again with slices advancing, stale
       entries everywhere, neighbours read after the scrub), random.
   * - R13
     - A stall in mid-slot lets the scrubber overwrite read data and the
       held centre address.
     - A full FIFO stalls an event between read A and its capture. The
       scrubber keeps running and reads a free bank, whose A_DOUT then holds
       the scrubbed word that the event captures when the stall ends. In the
       centre bank the scrubber's address replaces the held centre address,
       and the centre write lands on the wrong word.
     - high
     - Fixed by the datapath that never stalls after issue (R16) and the
       FIFO credit rule. The scrubber has its own capture register, and the
       centre bank is never scrubbed during a slot.
     - backpressure (random ready, long gaps, clear behind a stopped
       output), scrub.
   * - R14
     - The minimum slice length does not prevent tag aliasing.
     - A backlog released upstream delivers events whose timestamps cover 20
       slices within a few hundred cycles. Or the centres of the events keep
       bank 0 busy, and bank 0 is never free. The pass does not end within 14
       slices, and a stale entry reads as current.
     - high
     - Fixed by the advance clamp and the tag window hold. The slice tracker
       clamps the advance to 2, and an event whose advance would take
       done_age above 14 waits in HZ until a pass ends. The hold lasts up to
       the rest of the running pass and one whole pass, about 3,600 cycles
       with the window idle and about 4,500 when every word needs a write.
       With nine lanes every bank has two free cycles in each slot.
     - aging (slices advanced quickly with a tag window hold, gaps of one and
       two slices in one step, zero slice length), workload (sustained trace
       with bank 0 centres). Model unit test test_slice_advance_rules.
   * - R15
     - Synchronously reset crossing flops are driven by an asynchronously
       asserted reset.
     - s_axi_aresetn falls 0.1 ns before an s_axi_aclk edge. The output of
       the reset synchronizer follows at once, so the synchronous reset of
       THRESHOLD changes inside the setup window. Some of its 32 flops take
       the default and others keep the old value, and the core compares a
       determinant against a value that was never written.
     - medium
     - Fixed by the reset pipes. ofe_reset_pipe passes the raw reset through
       two flops with no asynchronous clear and drives the synchronous reset
       of every crossing flop. That reset changes only on a clock edge.
     - reset_axi, reset_core. Crossings check at sign-off. Simulation cannot
       show the setup violation itself.
   * - R16
     - Design change. The datapath never stalls after issue, and FIFO credit
       replaces the hold.
     - The change answers R13 and the plan's stall, which had to reach a few
       thousand registers across eight macro strips in one cycle, the worst
       path of the block. It must cover flow_ready held low for 100 cycles
       under sustained input. Without credit the FIFO is full after 48 cycles
       and the later records are lost.
     - high
     - Fixed. The datapath never stalls. An event issues only while the
       records in the FIFO plus the events issued and not yet written number
       fewer than 16. The FIFO holds 16 records (15 storage entries and the
       output register). The stall reaches only IN, HZ, evt_ready and the
       slice tracker.
     - backpressure (no record lost or reordered), workload (no credit hold
       with flow_ready high). Stall path in sign-off timing (routed stage).
   * - R17
     - Design change. A stall for the scrubber's pending word misses the
       rate, and a rule against reading the centre word of the event in HZ
       can block a pass.
     - At full rate the scrubber of bank 2 reads address 101 in a free cycle
       while the event at (41, 20) is still upstream of IN. The event
       reaches HZ with its centre word pending, the conflict stall costs it
       a slot, and the sustained trace misses five cycles an event. In a
       second case the tag window holds that event in HZ. The scrubber of
       bank 2 may not read its centre word, its pointer stops there, the
       pass never ends and the hold is never released.
     - high
     - Fixed by lane exclusion. There is no conflict stall. When an event
       issues whose centre word is pending in the scrubber, the scrubber
       takes the event's lane out of the write mask of that word. The
       centre bank stays busy from the issue edge through the write, and
       stall is raised only for FIFO credit and the tag window. The
       scrubber keeps working while a clear or BIST handover drains.
     - workload (cycles_per_event, 5 measured), scrub (one word hit again
       and again with slices advancing), aging (slices advanced quickly, tag
       window hold), random.
   * - R18
     - An event can take its slice advance with one SLICE_LEN and move its
       slice start by another.
     - SLICE_LEN = 1000 after a clear, and the 5x5 neighbourhood of cell
       (xc, yc) painted at ts = 0. SLICE_LEN = 300 is accepted at W, and the
       event at (xc + 1, yc), ts = 1200, is transferred at W and issues at
       W + 2. It advances one slice by the old length while its slice start
       moves by the new one, to 300. The event at (xc, yc), ts = 1350, then
       advances two slices, reads a zero window and is flagged. The hazard
       unit's assertion fails at the first issue.
     - high
     - Fixed. The length is registered beside the advance, and the issue
       moves the slice start by that register. An event transferred at or
       before W uses the old length for both.
     - reset_axi, phase "SLICE_LEN written around an issue" (the new value
       reaches the core at each edge from i - 4 to i, with lengths 1000 to
       300 and 300 to 1000). The hazard unit's assertion.

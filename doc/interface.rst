================================
Event optical flow engine ports
================================

The engine takes binned sensor events on a 32-bit valid/ready stream and
returns one flow record for each in-range event on a 64-bit valid/ready
stream, both on clk. Slice length, threshold, clear and status sit behind an
AXI4-Lite slave on s_axi_aclk. A BIST port lends the eight window macros to an
external controller, and scan ports serve test. This document gives what you
see at each port and register, cycle by cycle, so that you can verify the
block from it.

Every input but the two resets is sampled on the rising edge of its clock, and
every output is driven from a flop. s_axi_aclk rises at every second rising edge of clk, so
times across the two domains are counted in clk edges. Edge names used
throughout:

* a is the clk edge at which an event is transferred.
* i is the clk edge at which that event issues into the window memory. It is
  a + 2 unless the event is held in the hazard stage (HZ).
* W is the s_axi_aclk edge at which an AXI write is accepted.

Cycle figures are those of nine product lanes (LANES = 9 in ofe_pkg), the
block as delivered. With LANES = 15 (SLOT_CYCLES = 3), evt_ready rises at
a + 2, flow_valid at i + 25 and the record can be transferred at a + 28, and
THRESHOLD is new for W <= i + 13.


Ports
=====

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - Core clock, 8.70 ns.
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low.
   * - s_axi_aclk
     - in
     - 1
     -
     - AXI clock, 17.40 ns, from the same source as clk with aligned rising
       edges.
   * - s_axi_aresetn
     - in
     - 1
     - async
     - AXI reset, active low.

.. list-table:: Event and flow streams
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - evt_valid
     - in
     - 1
     - clk
     - An event is presented.
   * - evt_ready
     - out
     - 1
     - clk
     - The engine takes an event at this edge.
   * - evt_data
     - in
     - 32
     - clk
     - Event, see Event stream.
   * - flow_valid
     - out
     - 1
     - clk
     - A record is presented.
   * - flow_ready
     - in
     - 1
     - clk
     - The receiver takes the record.
   * - flow_data
     - out
     - 64
     - clk
     - Record, see Flow stream. Undefined while flow_valid is low.

.. list-table:: AXI4-Lite slave
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - s_axi_awvalid, s_axi_awready
     - in, out
     - 1
     - s_axi_aclk
     - Write address handshake.
   * - s_axi_awaddr
     - in
     - 8
     - s_axi_aclk
     - Write byte address.
   * - s_axi_wvalid, s_axi_wready
     - in, out
     - 1
     - s_axi_aclk
     - Write data handshake.
   * - s_axi_wdata
     - in
     - 32
     - s_axi_aclk
     - Write data.
   * - s_axi_wstrb
     - in
     - 4
     - s_axi_aclk
     - Byte enables, honoured.
   * - s_axi_bvalid, s_axi_bready
     - out, in
     - 1
     - s_axi_aclk
     - Write response handshake.
   * - s_axi_bresp
     - out
     - 2
     - s_axi_aclk
     - 00 OKAY, 11 DECERR for an unmapped address.
   * - s_axi_arvalid, s_axi_arready
     - in, out
     - 1
     - s_axi_aclk
     - Read address handshake.
   * - s_axi_araddr
     - in
     - 8
     - s_axi_aclk
     - Read byte address.
   * - s_axi_rvalid, s_axi_rready
     - out, in
     - 1
     - s_axi_aclk
     - Read data handshake.
   * - s_axi_rdata
     - out
     - 32
     - s_axi_aclk
     - Read data.
   * - s_axi_rresp
     - out
     - 2
     - s_axi_aclk
     - As s_axi_bresp.

.. list-table:: BIST port
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - bist_en
     - in
     - 1
     - clk
     - Level. High asks for the macros, low gives them back.
   * - bist_ready
     - out
     - 1
     - clk
     - High while the macros belong to BIST.
   * - bist_men
     - in
     - 8
     - clk
     - Memory enable of bank i on bit i.
   * - bist_wen, bist_ren
     - in
     - 1
     - clk
     - Write and read enable.
   * - bist_addr
     - in
     - 9
     - clk
     - Word address, 0 to 511.
   * - bist_din, bist_bm
     - in
     - 64
     - clk
     - Write data and bit mask (1 writes the bit).
   * - bist_sel
     - in
     - 3
     - clk
     - Bank whose read data goes to bist_dout.
   * - bist_dout
     - out
     - 64
     - clk
     - Read data of bank bist_sel.

.. list-table:: Scan and test
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - scan_en
     - in
     - 1
     - both
     - Shift enable of every scan flop and SCE of every clock gate.
   * - test_mode
     - in
     - 1
     - both
     - Bypasses the reset synchronizers and holds every macro enable
       (A_MEN, A_BIST_MEN) low.
   * - scan_in
     - in
     - 9
     - see below
     - Chain inputs. Not read by the RTL.
   * - scan_out
     - out
     - 9
     - see below
     - Chain outputs. Tied low in the RTL, connected by scan insertion.

Timing at the boundary
----------------------

Every input is driven by sg13g2_buf_4 and every output drives 10 fF. Each
port is timed against its own clock at the boundary.

.. list-table:: Port budgets in functional mode
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Ports
     - Edge
     - Input delay
     - Output delay
     - Clock
   * - evt_*
     - west
     - 3.5 ns
     - 3.5 ns
     - clk
   * - flow_*
     - east
     - 4.3 ns
     - 4.3 ns
     - clk
   * - s_axi_*
     - north
     - 9.5 ns
     - 9.5 ns
     - s_axi_aclk
   * - bist_*
     - west
     - 4.35 ns (50 %)
     - 4.35 ns (50 %)
     - clk
   * - scan_in[8:1], scan_out[8:1]
     - north
     - 2.175 ns (25 %)
     - 2.175 ns (25 %)
     - clk
   * - scan_in[0], scan_out[0]
     - north
     - 4.35 ns (25 %)
     - 4.35 ns (25 %)
     - s_axi_aclk
   * - scan_en, test_mode
     - north
     - held at 0 (scan_en has 10 ns in mode shift)
     -
     - both
   * - rst_n, s_axi_aresetn
     - north
     - asynchronous, reaching every flop within 8.70 ns
     -
     -

clk, rst_n, s_axi_aclk and s_axi_aresetn enter on the north edge above the
east strip. In functional mode scan_en and test_mode must be held at 0. In
scan shift both clocks run at 40 ns and test_mode is held at 1. scan_en
changes between shift and capture, and it and every other port have 10 ns
(25 %) for input and output delay against both clocks.


Event stream
============

.. list-table:: evt_data
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 31:16
     - ts
     - Timestamp in ticks, wrapping at 2^16.
   * - 15
     - pol
     - 1 adds one to the cell's count, 0 subtracts one.
   * - 14:8
     - y
     - Grid row, 0 to 89.
   * - 7:0
     - x
     - Grid column, 0 to 159.

An event is transferred at every rising clk edge at which evt_valid and
evt_ready are both high. evt_data is sampled only at that edge. The engine
does not need evt_valid to stay high until the transfer.

The engine holds at most one event in its input register (IN) and hazard
stage (HZ) together. An event moves from IN to HZ at a + 1 and leaves HZ at
the first edge from a + 2 on at which all of these hold:

* it is at least five edges after the previous event left HZ,
* the engine is in normal operation or draining for a clear or a BIST
  request,
* for an in-range event, fewer than 16 records are owed (see Flow stream),
* for an in-range event, the tag window admits its slice advance (see the
  specification, section Tag window).

An in-range event issues when it leaves HZ (edge i). An out-of-range event
needs only the first two conditions.

evt_ready is high after an edge only when the engine is in normal operation,
IN and HZ are empty, and the edge is at least two edges after the last one at
which an event left HZ. evt_ready therefore falls at a and rises at a + 4, and
a source that keeps evt_valid high transfers one event every five cycles
(23 Mevents/s at 115 MHz with nine product lanes). An event held in HZ keeps
evt_ready low until two edges after it leaves. evt_ready is also low:

* while rst_n is low, from the moment it falls, and until the release sweep
  has ended,
* from the clk edge after a CLEAR write is accepted until the sweep has
  ended,
* from the first edge at which bist_en is sampled high until the sweep that
  follows BIST has ended.

An event with x > 159 or y > 89 is transferred and takes its five-cycle slot.
It makes no record, leaves the slice tracker alone and is counted in DROPS.


Flow stream
===========

.. list-table:: flow_data
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - v
     - Flow in y, signed, 8 fraction bits, in cells per slice.
   * - 47:32
     - u
     - Flow in x, signed, 8 fraction bits, in cells per slice. 0x0100 is one
       cell per slice towards larger x.
   * - 31:16
     - ts
     - Timestamp of the event.
   * - 15
     - flag
     - 1 when det is zero or det[43:12] < THRESHOLD. u and v are then 0.
   * - 14:8
     - y
     - Row of the event.
   * - 7:0
     - x
     - Column of the event.

u, v and flag are defined bit for bit by the reference model and by the
specification, section Arithmetic.

A record is transferred at every rising clk edge at which flow_valid and
flow_ready are both high. Once flow_valid is high it stays high, and
flow_data holds, until the transfer or until rst_n falls. Every in-range event
gives exactly one record unless a core reset intervenes, and records leave in
the order in which their events were transferred. flow_ready may be held low
for any time, and no record is lost.

With the record FIFO empty, flow_valid rises at i + 27 and the record can be
transferred at i + 28. Without a hold in HZ this is a + 30, against the limit
of 32 cycles. While the FIFO holds another record, flow_valid stays high after
a transfer and the next record is presented at once.

A record is owed from the edge at which its event issues until the edge after
its transfer. An event issues only while fewer than 16 records are owed,
which is the depth of the record FIFO. With flow_ready held low, 16 events
issue, a 17th is transferred and waits in HZ, and evt_ready then stays low.
The 17th event issues two edges after the first record is taken.


Registers
=========

The registers are 32 bits wide on s_axi_aclk.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 14 12 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - W, reads 0
     - 0x00000000
     - Bit 0 CLEAR. Writing 1 with wstrb[0] set requests a clear. Other bits
       are ignored.
   * - 0x04
     - SLICE_LEN
     - RW
     - 0x000003E8
     - Bits 15:0 slice length in timestamp ticks. Bits 31:16 read 0 and
       ignore writes.
   * - 0x08
     - THRESHOLD
     - RW
     - 0x00000000
     - Bits 31:0, compared with det[43:12].
   * - 0x0C
     - STATUS
     - R
     - 0x00000005
     - Bit 0 SWEEP, bit 1 BIST, bit 2 IDLE. Other bits read 0.
   * - 0x10
     - DROPS
     - R
     - 0x00000000
     - Bits 15:0 count of out-of-range events, saturating at 0xFFFF. Bits
       31:16 read 0.

The reset values of STATUS and DROPS are those of a core reset, because both
follow the core. An AXI reset alone leaves them as the core drives them.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 10 41 41

   * - Bit
     - Name
     - Set at
     - Cleared at
   * - 0
     - SWEEP
     - the clk edge after a CLEAR write is accepted (W + 1), the edge at
       which any sweep starts, and the third clk edge after rst_n falls
     - the clk edge at which the engine returns to normal operation, which
       is the edge at which evt_ready rises
   * - 1
     - BIST
     - the edge at which bist_ready rises
     - the edge at which bist_ready falls, or the first clk edge after rst_n
       falls
   * - 2
     - IDLE
     - the clk edge after IN and HZ are empty and no record is owed, which
       is two edges after the last record is transferred
     - the edge after an event is transferred

SWEEP is not cleared between a clear and a BIST session that follows it. In a
BIST session that began while SWEEP was set (a clear pending, a sweep running,
or a core reset), SWEEP and BIST both read 1. In a session that began in
normal operation SWEEP reads 0 until the return sweep starts.

Address decoding
----------------

A register is hit only when addr[1:0] is 0 and addr[7:5] is 0, and only the
offsets in the map are mapped. Every other address, 0x14, 0x18 and 0x1C
among them, is unmapped. A write to it is ignored and a read returns 0, both
with DECERR (11). Every access to a mapped offset returns OKAY (00). A write
to STATUS or DROPS is ignored, and a read of CTRL returns 0. Byte strobes apply
to SLICE_LEN and THRESHOLD, and CTRL.CLEAR acts only if wstrb[0] is set.

Read values
-----------

A read returns the register as it stood just before the s_axi_aclk edge that
accepts it. This holds for STATUS and DROPS too, which are flops of the core.
An out-of-range event transferred at edge a is counted at a + 1, so a read
accepted at a + 2 or later includes it and a read accepted earlier does not.

DROPS counts only in normal operation. It is zero from the clk edge after the
engine leaves normal operation until the engine returns to it, that is from
W + 2 for a clear, from the edge after bist_en is first sampled high for a
BIST request, and from the first clk edge after rst_n falls. An out-of-range event that drains in that time is not
counted.

When a new value takes effect
-----------------------------

The core registers SLICE_LEN and THRESHOLD once more, at the clk edge after
W. Which value an event uses depends on its issue edge i.

.. list-table:: Value used by an event
   :header-rows: 1
   :widths: 20 40 40

   * - Register
     - Old value
     - New value
   * - SLICE_LEN
     - W >= i - 2, that is an event transferred at or before W when it is
       not held
     - W <= i - 3, that is an event transferred after W when it is not held
   * - THRESHOLD
     - W >= i + 16
     - W <= i + 15, that is every event transferred at W - 17 or later when
       it is not held

An event uses one SLICE_LEN for its slice advance and for its new slice
start.

s_axi_bvalid of an ordinary write rises at W, so every event transferred
after you see the write response uses the new SLICE_LEN. An AXI reset sets
both registers as a write at the third s_axi_aclk edge after s_axi_aresetn
falls would.

SLICE_LEN = 0 makes every event start a new slice, so all windows read zero
and all records are flagged. Slices that last fewer than about 320 clk cycles
of event arrival slow the rate through the tag window but change no record
(see the specification, section Pass time and minimum slice length).

Channel rules
-------------

The slave serves one write and one read at a time, and the read and write
channels are independent.

.. list-table:: AXI handshake timing
   :header-rows: 1
   :widths: 34 66

   * - Step
     - s_axi_aclk edge
   * - s_axi_awready and s_axi_wready rise together
     - the first edge at which s_axi_awvalid and s_axi_wvalid are both high
       and no write is pending
   * - Write accepted, register written (W)
     - the next edge, when both readies fall again
   * - s_axi_bvalid rises
     - W for an ordinary write, and the edge after W for a CLEAR write. A
       CTRL write that requests no clear is an ordinary write.
   * - s_axi_arready rises
     - the first edge at which s_axi_arvalid is high and s_axi_rvalid is low
   * - Read accepted
     - the next edge, when s_axi_arready falls and s_axi_rvalid rises
   * - s_axi_bvalid, s_axi_rvalid fall
     - the first edge after their rise at which s_axi_bready or s_axi_rready
       is high

A write is pending from its acceptance until s_axi_bvalid falls. AW and W may
arrive in either order or together. Hold each valid until it is accepted, as
the protocol requires. The readies are registered because the budgets of
9.5 ns in and 9.5 ns out leave no time for a combinational path in the
17.40 ns cycle. With s_axi_bready and s_axi_rready held high, the slave takes
one write every three s_axi_aclk cycles (four for a CLEAR) and one read every
three cycles.

A read and a write accepted at the same edge are both served, whatever their
addresses. The read returns the value before the write.

Clear
-----

A CLEAR write zeroes the array, restarts the slice tracker and zeroes DROPS.
The engine first lets the accepted events finish their window stages, so
their records are computed on the old array and delivered normally. Edge d
below is the first edge from W + 2 at which IN and HZ are empty and at least
four edges have passed since the last issue (i + 4).

.. list-table:: Clear timeline
   :header-rows: 1
   :widths: 20 80

   * - clk edge
     - Action
   * - W
     - The CLEAR write is accepted.
   * - W + 1
     - The core latches the request. evt_ready goes low and STATUS.SWEEP
       is set. An event can still be transferred at this edge, and it sees the
       old array.
   * - W + 2
     - s_axi_bvalid rises (the next s_axi_aclk edge). DROPS reads 0 for
       every read accepted after this edge.
   * - d (at least W + 2)
     - Events accepted before the clear have issued and left the window
       stages. Their issue needs FIFO credit.
   * - d + 2
     - The sweep starts, and the slice tracker restarts at tag 0.
   * - d + 4 to d + 515
     - The macros write zero to words 0 to 511 of all eight banks.
   * - d + 514
     - evt_ready rises and STATUS.SWEEP falls. The first event can be
       transferred at d + 515, and its reads follow the last sweep write.

Every event transferred after the write response sees the cleared array, a
new slice tracker (first tag 0) and a zeroed DROPS. The response does not
wait for the sweep, so poll STATUS.SWEEP to see when the clear has ended.


BIST port
=========

The BIST port gives an external controller all eight macros through one
register stage. The handover is sequenced like a clear, because the macro
allows no access in the cycle before or after its A_BIST_EN changes. Edge b
below is the first clk edge at which bist_en is sampled high in normal
operation, and edge f the first edge at which it is sampled low while
bist_ready is high.

.. list-table:: BIST handover and return
   :header-rows: 1
   :widths: 20 80

   * - clk edge
     - Action
   * - b
     - evt_ready falls. An event can still be transferred at b. Accepted
       events issue, finish their window stages and deliver their records as
       usual.
   * - d (at least b + 1)
     - The first edge from b + 1 at which IN and HZ are empty and at least
       four edges have passed since the last issue (i + 4).
   * - d + 2
     - The macros switch to their BIST pins, after a quiet cycle.
   * - d + 3
     - bist_ready and STATUS.BIST rise.
   * - d + 4 on
     - Commands are executed (see below).
   * - f
     - bist_ready and STATUS.BIST fall. No command sampled at f or later is
       executed.
   * - f + 1
     - The macros switch back to the engine.
   * - f + 2
     - The return sweep starts and STATUS.SWEEP is set.
   * - f + 4 to f + 515
     - The macros write zero to words 0 to 511 of all eight banks.
   * - f + 514
     - evt_ready rises and STATUS.SWEEP falls.

The array is therefore zero after BIST, whatever BIST wrote. The BIST
controller sees the array as the events left it, in the entry and bank format
of the specification, section Window memory. The flow stream keeps
delivering records during a BIST session.

Commands
--------

A command is presented on bist_men, bist_wen, bist_ren, bist_addr, bist_din,
bist_bm and bist_sel and sampled at a rising clk edge e. It is executed only
if bist_en and bist_ready are both high at e. bist_men[i] enables bank i, and
the other command bits go to every enabled bank. Each enabled bank performs
the operation that the macro defines for its enables: read (ren only), write
under bist_bm (wen only), write-through (both) or none. Outside a BIST
session every bist_* input except bist_en is ignored.

.. list-table:: BIST command timing
   :header-rows: 1
   :widths: 20 80

   * - clk edge
     - Action
   * - e
     - The command is sampled into the BIST registers.
   * - e + 1
     - The enabled macros perform the access.
   * - e + 2
     - The read data of bank bist_sel (as sampled at e) is captured.
   * - e + 3
     - The read data is on bist_dout after this edge.

A command can be presented at every edge, so reads pipeline at one per cycle.
bist_dout loads at every edge from d + 3 to f + 2 and holds its value at other
times. It shows the data of a read sampled at e in the cycle after e + 3,
including a read sampled at f - 1, whose data then stays on bist_dout until
the next BIST session. bist_dout reads 0 from the moment rst_n falls.

Changes of bist_en
------------------

bist_en is sampled at every clk edge, but only some phases act on it.

.. list-table:: bist_en by phase
   :header-rows: 1
   :widths: 30 70

   * - Phase
     - Effect of bist_en
   * - Normal operation
     - High at an edge starts the handover (edge b).
   * - Drain and quiet cycles of a handover, a clear or a reset release (up
       to d + 1)
     - Ignored.
   * - Edge d + 2
     - High starts the BIST session at d + 3. Low gives a sweep as after a
       clear, and bist_ready stays low.
   * - Edge d + 3
     - Ignored. bist_ready rises and stays high for at least one cycle.
   * - BIST session
     - Low at an edge starts the return (edge f).
   * - Edges f + 1 and f + 2
     - Ignored.
   * - Any sweep (clear, reset release or return)
     - High at an edge s stops the sweep at once. The handover then goes on
       as from d = s, so bist_ready rises at s + 3 if bist_en is still high
       at s + 2, and otherwise the sweep starts again from word 0.


Scan and test
=============

scan_en is the shift enable. test_mode must be 1 for the whole of a scan test
and 0 in functional mode. It connects the raw resets to every flop and holds
every macro enable low, so shifting never writes the array. In test mode u, v
and flag of a record are undefined, and ts, x, y and the order of records are
kept.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Flops
   * - 0
     - s_axi_aclk
     - The AXI domain.
   * - 1 to 8
     - clk
     - The core domain, shared evenly.

test_mode = 1 with functional clocks leaves the AXI port working and lets each
raw reset act on its own domain at once, without the synchronizer flops. A
register reset by a reset pipe then takes its reset value at the first edge of
its clock while the reset is low. The macros are not accessed, so events and
sweeps neither read nor write the array. Leave test mode under a core reset,
so that the release sweep zeroes the array before the next event.


Clocks and resets
=================

Both clocks come from one source with aligned rising edges, and every path
between them is timed as synchronous. Keep both clocks running while either
reset is asserted, and hold each reset low for at least two cycles of its own
clock. Each reset asserts asynchronously on the handshake and state flops and
releases through two flops of its own clock. The flops that the other domain
reads take the reset synchronously, at the third edge of their own clock
after the reset falls, so that a reset never changes a crossing signal between
edges.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 42 42

   * - Port or state
     - rst_n low
     - s_axi_aresetn low
   * - Event stream
     - evt_ready falls at once. Events in flight are lost without a record.
     - Not affected. SLICE_LEN and THRESHOLD take their defaults at the
       third s_axi_aclk edge after the fall, and events use them as after a
       write accepted at that edge.
   * - Flow stream
     - flow_valid falls at once. Records in the FIFO and in flight are lost.
     - Not affected.
   * - AXI port
     - Works normally. STATUS.BIST, STATUS.IDLE and DROPS take their reset
       values at the first clk edge after the fall and STATUS.SWEEP at the
       third, so STATUS reads 0x00000005 from then on until the release
       sweep has ended. A CLEAR write
       completes with the usual timing, because the acknowledge follows the
       request.
     - Every ready and valid output falls at once, and s_axi_bresp and
       s_axi_rresp return to 00. A transfer in progress is lost without a
       response.
   * - Registers
     - SLICE_LEN and THRESHOLD keep their values. DROPS is zeroed.
     - SLICE_LEN, THRESHOLD and a pending clear request return to their
       defaults at the third s_axi_aclk edge after the fall, never between
       edges.
   * - BIST port
     - bist_ready falls at once and commands are ignored. bist_dout reads 0
       from the moment rst_n falls.
     - Not affected.
   * - Array
     - Swept to zero after the release. Slice tracker and scrubber restart.
     - Not affected.

.. list-table:: First access after a reset ends
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome for an access presented in the first cycle after the release
   * - rst_n
     - With r the first clk edge after the release, the sweep starts at
       r + 4 and evt_ready rises at r + 516. The event is transferred at
       r + 517 and delivers its record normally. If bist_en is high at
       r + 4, BIST gets the macros first and bist_ready rises at r + 5.
   * - s_axi_aresetn
     - With q the first s_axi_aclk edge after the release, the ready of a
       read or write rises at the third s_axi_aclk edge (q + 2) and the
       access is accepted at the fourth. A read returns the defaults unless
       a write has changed them.
   * - Either, with test_mode = 1
     - The release acts at the first edge. An AXI access is accepted at the
       second s_axi_aclk edge, and the sweep starts at r + 2.


Where requests meet
===================

.. list-table:: Outcome where requests meet on one address or resource
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - AXI write and read of one register accepted at the same edge
     - The read returns the value before the write. The write takes effect.
   * - SLICE_LEN or THRESHOLD written while events are in flight
     - Each event uses the old or the new value by its issue edge, as given
       in When a new value takes effect.
   * - DROPS or STATUS read while the core updates it
     - The read returns the value just before the accepting edge. An
       out-of-range event transferred at a is included in a read accepted at
       a + 2 or later.
   * - CLEAR against events in flight
     - Events transferred at or before W + 1 see the old array and deliver
       their records. Events transferred after the write response see the
       cleared array. None is transferred in between.
   * - CLEAR against a DROPS read
     - A read accepted at or before the edge at which s_axi_bvalid rises
       returns the count as it stood before that edge. A read accepted after
       it returns 0 until the sweep has ended.
   * - CLEAR during a sweep
     - The sweep restarts from word 0, and evt_ready rises at W + 513. The
       write response returns normally.
   * - CLEAR while a clear drains
     - Both are served by one sweep.
   * - CLEAR latched between d and the start of the sweep
     - It is served by that sweep.
   * - CLEAR latched, or bist_en first sampled high, at the last edge of a
       sweep (d + 514, where evt_ready would rise)
     - It counts as during the sweep.
   * - CLEAR while flow_ready holds the output full
     - The write response returns. The sweep waits until the accepted events
       have issued, which needs FIFO credit, and SWEEP stays 1 until the
       sweep has ended.
   * - CLEAR during a BIST handover or session
     - The write response returns. The return sweep covers the clear, and
       STATUS.SWEEP reads 1 from W + 1 until that sweep has ended.
   * - CLEAR during a core reset
     - The write response returns one s_axi_aclk edge after W, as usual. The
       release sweep covers the clear.
   * - bist_en rise against events
     - Events transferred at or before b finish their window stages and
       deliver their records. No event is taken until the return sweep has
       ended.
   * - bist_en rise during a sweep
     - The sweep stops at the edge s that samples bist_en high, and
       bist_ready rises at s + 3. The return sweeps the whole array, so the
       array is zero when evt_ready rises.
   * - bist_en high for a shorter time than the handover
     - If bist_en is low at d + 2, bist_ready does not rise and the engine
       sweeps the array as after a clear.
   * - CLEAR and a bist_en rise at the same edge
     - Both are served. BIST gets the macros first, and the array is zero
       when evt_ready rises again.
   * - bist_en rise while flow_ready holds the output full
     - The handover waits until the accepted events have issued, which
       needs FIFO credit. bist_ready stays low until then.
   * - BIST command outside a BIST session
     - Ignored. The macros are not accessed.
   * - Tag scrubber against an event's centre word
     - The centre bank is never free for the scrubber from the issue edge
       through the centre write. If the scrubber read the word before the
       event issued, it leaves the event's lane out of its write. No event
       waits for the scrubber, and records equal those of the reference
       model.
   * - rst_n against an event or flow transfer
     - A transfer needs evt_ready or flow_valid high at the edge, and both
       fall as soon as rst_n falls. No transfer takes place while rst_n is
       low.
   * - rst_n during a BIST session
     - bist_ready falls at once and the session ends. If bist_en is high at
       r + 4 after the release, bist_ready rises at r + 5 without a sweep
       first, and the return sweeps.
   * - s_axi_aresetn against an AXI transfer
     - No transfer takes place while s_axi_aresetn is low. A transfer
       accepted before the reset gets no response. A register write accepted
       before it is overridden by the defaults at the third s_axi_aclk edge
       after the fall.
   * - s_axi_aresetn during a clear handshake
     - A CLEAR write accepted before the reset always clears, because the
       core latches the request at W + 1, before the reset can drop it. Its
       write response is lost. A CLEAR write not yet accepted has no effect.

Interface
=========

The chip is seen through four groups of pins: a host port that takes packets on
CLK_HOST, a setpoint port that sends one frame per servo tick on CLK_HOST, the
JTAG test access port on TCK, and the clock, reset and test pins. This document
gives what you can observe at these pins and what the chip does in every case
where two requests meet on one address or resource. The internal structure,
clocking and sizes are in the specification.

Pins
----

Every pin has its own pad. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. Each pad instance is named ``u_pad_<port>`` (a bus bit
``u_pad_<bus>_<bit>``).

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 50

   * - Name
     - Dir
     - Side
     - Clock
     - Function
   * - host_data[15:0]
     - in
     - west
     - CLK_HOST
     - Host packet word. In test mode bits 5 to 0 are scan_in[5:0].
   * - host_valid
     - in
     - west
     - CLK_HOST
     - host_data holds a word.
   * - host_ready
     - out
     - west
     - CLK_HOST
     - The chip takes the word on this edge if host_valid is high.
   * - host_irq
     - out
     - west
     - CLK_HOST
     - Interrupt, high while any enabled IRQ_STATUS bit is set.
   * - sp_data[15:0]
     - out
     - east
     - CLK_HOST
     - Setpoint frame half-word. In test mode bits 5 to 0 are scan_out[5:0].
   * - sp_valid
     - out
     - east
     - CLK_HOST
     - sp_data holds a half-word.
   * - sp_ready
     - in
     - east
     - CLK_HOST
     - The drive takes the half-word on this edge if sp_valid is high.
   * - fault
     - out
     - east
     - CLK_HOST
     - High while any channel has RING_ERROR or KNOT_ERROR set.
   * - clk_core
     - in
     - north
     - CLK_CORE
     - Core clock, 120 MHz.
   * - clk_host
     - in
     - north
     - CLK_HOST
     - Host clock, 50 MHz, from the same board buffer as the host and the drive.
   * - tck
     - in
     - north
     - TCK
     - Test clock, 10 MHz at most.
   * - tms
     - in
     - north
     - TCK
     - Test mode select, sampled on the rising edge of TCK.
   * - tdi
     - in
     - north
     - TCK
     - Test data in, sampled on the rising edge of TCK.
   * - tdo
     - out
     - north
     - TCK
     - Test data out, changes on the falling edge of TCK.
   * - trst_n
     - in
     - north
     - async
     - TAP reset, active low.
   * - rst_core_n
     - in
     - south
     - async
     - Reset of the CLK_CORE domain, active low.
   * - rst_host_n
     - in
     - south
     - async
     - Reset of the CLK_HOST domain, active low.
   * - scan_en
     - in
     - south
     - static
     - Scan shift enable, used only while test_mode is high. Hold it low in
       functional use.
   * - test_mode
     - in
     - south
     - static
     - Selects scan test. Hold it low in functional use.

The supply pads are ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss`` for the core and
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss`` for the pad ring. The west and
east sides have one of each, the north and south sides two of each.

Both ports are system-synchronous on CLK_HOST at the pins. The host must present
host_data and host_valid between 10 ns after a rising clk_host edge and 2 ns after
the next one. The chip presents sp_data, sp_valid, host_ready, host_irq and fault
no later than 12 ns after the rising edge into 8 pF. TDI and TMS must be valid
from 55 ns after a rising edge of tck until the next rising edge, and tdo is valid
no later than 45 ns after the falling edge.

Host port
---------

A word moves on a rising edge of clk_host on which host_valid and host_ready are
both high. Once you raise host_valid, hold it and host_data until the word is
taken. The chip can lower host_ready at any time.

Every packet starts with a header word, followed by the number of words that its
opcode sets. A 32-bit value is sent as two words, bits 15 to 0 first.

.. list-table:: Header word
   :header-rows: 1
   :widths: 12 20 60

   * - Bits
     - Field
     - Meaning
   * - 15:12
     - opcode
     - Packet type, see the table below.
   * - 11:8
     - unit
     - Channel 0 to 5, or 15 for the global registers.
   * - 7:0
     - address
     - Register address. It is ignored in data packets, where you should send 0.

.. list-table:: Packets
   :header-rows: 1
   :widths: 8 14 22 56

   * - Opcode
     - Name
     - Words after the header
     - Outcome
   * - 1
     - REG_WRITE
     - 2: data[15:0], data[31:16]
     - Writes the register. Units 0 to 5 and 15.
   * - 2
     - REG_READ
     - 0
     - Sends a response frame with the register value on the setpoint port.
       Units 0 to 5 and 15.
   * - 3
     - CTRL_POINT
     - 12: wX, wY, wZ, wA, wB, w, each low word first
     - Writes one weighted control point into the next slot of the channel's
       control-point ring. Units 0 to 5.
   * - 4
     - KNOT
     - 2: knot low, knot high
     - Writes one knot into the next slot of the channel's knot ring.
       Units 0 to 5.
   * - 5
     - SEGMENT
     - 4: feed low, feed high, word1 low, word1 high
     - Writes one segment descriptor into the next slot of the channel's
       descriptor ring. The descriptor becomes visible to the channel only
       after its last word. Units 0 to 5.
   * - other
     - none
     - 0
     - The header is discarded and GSTATUS.BAD_PACKET is set.

A REG_WRITE or REG_READ to a unit other than 0 to 5 and 15, or a data packet to a
unit other than 0 to 5, is taken at its full length, discarded and sets
GSTATUS.BAD_PACKET. A discarded REG_READ sends no response. A data packet to a
full ring is taken at its full length, discarded and sets the channel's
STATUS.RING_ERROR. The fill level is judged when the packet's last word has been
taken.

The control-point words are the homogeneous coordinates of the point (the five
axis positions multiplied by the weight) and the weight itself. Their formats
are given in the specification (section Curve evaluation), and those of knots and
feeds in its section Data formats.

The host port lowers host_ready only in these cases:

* from a few cycles after rst_host_n or rst_core_n falls until both domains have
  resumed (see Resets below),
* while it is parked for a memory test,
* after the last word of a REG_WRITE to a channel register other than FREE, or
  to global registers 0x06 to 0x08, until the core has answered: host_ready is
  high again at most nine CLK_HOST cycles after the cycle that took the last
  word,
* after a REG_READ header, until the value has been fetched and handed to the
  setpoint port, which waits until the previous response has been sent. The
  value is the register's in some cycle between the header and the rise of
  host_ready.

Registers
---------

Every register is 32 bits wide. Addresses that are not listed read 0 and ignore
writes, without an error. Bits that a table does not list read 0 and ignore
writes. Writes to read-only registers are ignored.

Channel registers
~~~~~~~~~~~~~~~~~

Each channel (unit 0 to 5) has the same set.

.. list-table::
   :header-rows: 1
   :widths: 7 12 12 12 57

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - Bit 0 RUN. Reads the same as STATUS.RUNNING.
   * - 0x01
     - STATUS
     - RO
     - 0
     - Bit 0 RUNNING, bit 1 DONE, bit 2 STARVED, bit 3 RING_ERROR, bit 4
       KNOT_ERROR, bit 5 WRITE_REFUSED.
   * - 0x02
     - KNOT_RING
     - RW when idle
     - 0x0006_0000
     - Bits 8:0 base slot, bits 25:16 length (6 to 512).
   * - 0x03
     - CP_RING
     - RW when idle
     - 0x0004_0000
     - Bits 8:0 base slot, bits 25:16 length (4 to 512).
   * - 0x04
     - SEG_RING
     - RW when idle
     - 0x0001_0000
     - Bits 7:0 base slot, bits 24:16 length (1 to 256).
   * - 0x05
     - U
     - RO
     - 0
     - Curve parameter u after the channel's last completed tick.
   * - 0x06
     - FREE
     - RO
     - 0
     - Bits 9:0 free knot slots, bits 19:10 free control-point slots, bits 28:20
       free descriptor slots.
   * - 0x07
     - FEED_SCALE
     - RW
     - 0x0000_8000
     - Bits 15:0 feed override, unsigned Q1.15 (0x8000 is 1.0). It is used from
       the channel's next turn, which is in the tick in progress if the
       channel's turn has not come. A write acknowledged during the channel's
       turn may be used in that turn or from the next (order free).

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 6 16 78

   * - Bit
     - Name
     - Meaning
   * - 0
     - RUNNING
     - The channel moves along its program. It is set at the tick at which a
       start takes effect.
   * - 1
     - DONE
     - The channel reached the end of a segment flagged LAST. It is cleared by the
       next start.
   * - 2
     - STARVED
     - The channel stands at the end of a segment and no next descriptor is
       visible. It clears when motion resumes, and reads 0 while RUNNING is 0.
   * - 3
     - RING_ERROR
     - Sticky. A data packet was discarded because its ring was full.
   * - 4
     - KNOT_ERROR
     - Sticky. A knot in the channel's window was below its predecessor, or a
       tick passed more than nine knots. The channel has stopped.
   * - 5
     - WRITE_REFUSED
     - Sticky. A ring register write was refused.

Bits 3 to 5 are cleared when a start takes effect.

A ring register write is accepted only while the channel is idle and not armed,
that ring is empty, the length is in the range of the table, and base plus length
is at most the memory depth (512, or 256 for descriptors). A refused write leaves
the register unchanged and sets WRITE_REFUSED. An accepted write restarts the ring
at its base slot, so the next packet of that kind writes index 0 of the ring.
Rings of different channels must not overlap, which the chip does not check.

After a reset the ring registers read the smallest lengths at base 0, but a ring
takes data only after its register has been written. Until then every data packet
to it is discarded and sets RING_ERROR.

FREE counts the slots that the host port can still write. It is the ring length
less the entries written and not yet released by the channel, and it lags a
release by a few CLK_HOST cycles.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 7 16 16 10 51

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4E55_0100
     - Design identifier.
   * - 0x01
     - GSTATUS
     - R/W1C
     - 0x10
     - Bit 0 SP_OVERFLOW, bit 1 BIST_LOST, bit 2 BAD_PACKET, bit 4 RELOAD (each
       sticky, cleared by writing 1), bit 3 copy of TICK_CTRL.ENABLE (read only).
   * - 0x02
     - TICK_CTRL
     - RW
     - 0
     - Bit 0 ENABLE starts the servo tick. A write of 1 while ENABLE is 1
       changes nothing.
   * - 0x03
     - IRQ_ENABLE
     - RW
     - 0
     - Same layout as IRQ_STATUS.
   * - 0x04
     - IRQ_STATUS
     - R/W1C
     - 0x0200_0000
     - Bits 5:0 DONE events, bits 13:8 STARVED events, bits 21:16 error events
       (RING_ERROR or KNOT_ERROR set), with channel c in the field's bit c. Bit 24
       SP_OVERFLOW event, bit 25 RELOAD event.
   * - 0x05
     - TICK_COUNT
     - RO
     - 0
     - Bits 15:0 sequence number of the last tick.
   * - 0x06
     - STEP_CYCLES
     - RO, write clears
     - 0
     - Longest correction step since cleared, in CLK_CORE cycles from the start
       of its evaluation to the corrected u.
   * - 0x07
     - CHANNEL_CYCLES
     - RO, write clears
     - 0
     - Longest channel tick since cleared, in CLK_CORE cycles from the channel's
       start in the tick until its positions are written.
   * - 0x08
     - TICK_CYCLES
     - RO, write clears
     - 0
     - Longest tick since cleared, in CLK_CORE cycles from the synchronized tick
       until all positions and the status word of the frame are written.

An event bit in IRQ_STATUS is set when the matching condition becomes true (a
rising edge of DONE, STARVED or the channel's error, a dropped frame, or a
functional reset). When an
event and a write of 1 to the same bit fall on the same cycle, the event wins and
the bit stays set. host_irq is high while IRQ_STATUS AND IRQ_ENABLE is not zero.

GSTATUS.RELOAD and the RELOAD event are set by every reset of either functional
domain, alone or together, and stay set until you write 1 to them. While RELOAD
is set, the rings and channel registers have been cleared since you last
cleared the bit, and you must load them again (see Resets).

While TICK_CTRL.ENABLE is 1 the chip counts CLK_HOST cycles and makes a servo tick
after 1,562 and 1,563 cycles alternately, starting with 1,562 after ENABLE is
written 1. This gives 31.25 us on average. Writing 0 stops the count and the next
enable starts it afresh. A write of 0 whose last word is taken in the cycle in
which a tick falls due (1,562 or 1,563 cycles after the last one, the first
1,562 cycles after the cycle that took the last word of the enabling write), or
later, does not stop that tick; one taken a cycle earlier does. TICK_COUNT counts up by one at every tick, including
ticks whose frame is dropped, so the first tick after reset carries 1.

Channel operation
-----------------

Rings
~~~~~

Each channel has three rings: knots in knot_mem, control points in cp_mem0 to
cp_mem5 (one coordinate in each, all at the same slot) and descriptors in
seg_mem0 and seg_mem1. Entries are numbered from the last time the ring was
emptied: knots k0, k1 and so on, control points P0, P1 and descriptors D0, D1. In
the span k_s <= u < k_(s+1) the cubic uses knots k_(s-2) to k_(s+3) and control
points P_(s-3) to P_s.

.. list-table:: Descriptor
   :header-rows: 1
   :widths: 14 12 74

   * - Word
     - Bits
     - Field
   * - feed
     - 31:0
     - Commanded feed, unsigned Q16.16 in nm per tick.
   * - word1
     - 31:16
     - Chord tolerance in nm, unsigned.
   * - word1
     - 15:7
     - End knot index e, modulo 512. This is the knot's number in the ring, not
       its slot. The segment ends at u = k_e. With s the span in which the
       segment starts, e - s (modulo 512) must lie from -16 to 495.
   * - word1
     - 6:0
     - Flags. Bit 0 LAST marks the last segment of a program. Send the other bits
       as 0.

At u = k_e the span search moves past every knot equal to k_e, to the span m
that holds k_e (m is the last index with k_m = k_e, and m = e unless k_e is
repeated). So before you send a descriptor with end index e, you must have sent
the knots up to k_(m+3) and the control points up to P_m. The end of a program
therefore needs three knots and one control point beyond it, which are never
traversed (a straight continuation will do). The chip relies on this rule and
does not check it. The channel releases knots below k_(s-2) and control points
below P_(s-3) of its span at the start of each tick, and a descriptor when its
segment ends.

Knots must not decrease within the channel's window. Knots are compared modulo
2^32 (see the specification, section Data formats), and equal knots are
allowed. In one tick u may pass at most nine knots, a repeated knot counted once
for each repetition; a program whose feed passes more stops with KNOT_ERROR.
A ring of fewer than 7 knots or 5 control points holds only segments of length
0.

Start, motion and stop
~~~~~~~~~~~~~~~~~~~~~~

Writing CTRL.RUN = 1 to an idle channel arms it, and the start takes effect at
the channel's next turn, which is in the tick in progress if its turn has not
come. The channel reads k3 then, so the knots k0 to k3 must already be
written. It begins in span 3 with u = k3 and descriptor D0, and on every tick it advances u by
the Taylor step and the corrections given in the specification. A step never
passes the end k_e of the segment. When u reaches k_e the tick ends there, the
descriptor is released, and the next tick goes on with the next descriptor.

Each tick moves the tool along the curve by a chord of at most 1.415 V (or
V + 1/8 nm if that is larger), where V is the descriptor's feed scaled by
FEED_SCALE and limited by the chord tolerance. The chord is shorter where a
segment ends or where no correction came within the bound, and longer only when
all three corrections of the tick found longer chords (the specification,
section Stepping, gives the rule). Positions move in steps of \|C'\| times
the larger of 2^-22 and 1/h, where h is the span's length in LSBs of u, so at
feeds near that step the chord can differ from V by one step. u advances by at
least one LSB in every tick before the segment end while V is above 0, so a
feed below \|C'\|/h per tick is exceeded on a span shorter than 2^22 LSBs.

At the end of a segment flagged LAST the channel stops at u = k_e. It sets DONE,
clears RUNNING and becomes idle with its rings empty.

A channel that finds no descriptor at the start of a tick holds its u and sets
STARVED. It resumes at the first tick that starts after a descriptor has become
visible.

A channel started with no descriptor in its ring is RUNNING and STARVED from its
first tick. It reports its previous position until D0 arrives and then begins at
u = k3.

Writing CTRL.RUN = 0 to a running channel stops it at its next turn, which is
in the tick in progress if its turn has not come. The frame of that tick shows its held position with RUNNING at 0, and
every entry written to its rings up to then is dropped.

A decreasing knot in the channel's window sets KNOT_ERROR. The channel stops as
for CTRL.RUN = 0 and reports the position of its last completed tick.

An idle channel reports its last position in every frame. After a reset of
either functional domain the positions are 0.

Setpoint port
-------------

A half-word moves on a rising edge of clk_host on which sp_valid and sp_ready are
both high. sp_data stays unchanged until the half-word is taken. Each 32-bit
word goes as two half-words, bits 15 to 0 first.

sp_valid frames the frames. It rises with the first half-word of a frame (a tick
frame or a response frame) and stays high until the last half-word of that frame
is taken, with sp_ready holding back any half-word as usual. Between two frames
sp_valid is low for at least one clk_host cycle, so the first half-word after
any low cycle of sp_valid is always a frame header. A reset of either functional
domain lowers sp_valid on a clk_host edge and cuts the frame in progress. The
rest of that frame is never sent, and sp_valid stays low for at least one cycle
after the reset. You must discard a frame whose sp_valid fell before its last
half-word. A response frame that was cut is sent again whole unless the host
side itself was reset.

At every tick the core writes a tick frame into the setpoint buffer, which holds
eight frames. The port sends them in order. When the port is between frames and a
read response is waiting, the response goes first. A response is waiting from
the clk_host edge on which host_ready rises at the end of its REG_READ. A tick
frame that the port starts before that edge goes first, and its first
half-word can appear up to two cycles after host_ready rises. The port sees a frame that the core has written
through a two-stage synchronizer, so a tick frame written in the last three
CLK_HOST cycles before that edge may go before or after the response, and one
written later goes after it.

.. list-table:: Tick frame (32 words)
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Contents
   * - 0
     - Header: bits 31:28 = 1, bits 27:16 = 0, bits 15:0 tick sequence number.
   * - 1 + 5c + a
     - Position of channel c (0 to 5) on axis a (0 X, 1 Y, 2 Z, 3 A, 4 B), signed
       32-bit in nm.
   * - 31
     - Status word.

.. list-table:: Status word
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Name
     - Meaning
   * - 5:0
     - RUNNING
     - STATUS.RUNNING, channel c in bit c.
   * - 13:8
     - STARVED
     - STATUS.STARVED, channel c in bit 8 + c.
   * - 21:16
     - ERROR
     - STATUS.RING_ERROR or STATUS.KNOT_ERROR, channel c in bit 16 + c.
   * - 24
     - SP_OVERFLOW
     - A frame has been dropped since the last reset of the CLK_CORE domain.
   * - 25
     - BIST_LOST
     - A memory test has run since the last reset of the CLK_CORE domain.

All other bits are 0. Bits 24 and 25 are kept in the core and are not cleared by
writes to GSTATUS. The status bits are those the core holds when it writes the
status word, so a bit that changes during the frame write can show the old or the
new value.

.. list-table:: Response frame (2 words)
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Contents
   * - 0
     - Header: bits 31:28 = 2, bits 27:24 unit, bits 23:16 register address, bits
       15:0 = 0.
   * - 1
     - Register value.

A frame counts as read once its last half-word has been placed on sp_data, even
if the drive has not yet taken it. At each tick the core
writes the frame only if fewer than eight frames are unread. Otherwise it drops
the frame, sets GSTATUS.SP_OVERFLOW and the SP_OVERFLOW event, and the channels
still advance, so the next frame written shows a gap in the tick sequence
numbers. A frame finished on the port within a few CLK_CORE cycles of a tick may
or may not count as read for that tick. Before the metal-only ECO, an overflow
does not assert fault. After the ECO, fault is also high while GSTATUS.SP_OVERFLOW
is set.

Interrupt and fault
-------------------

host_irq follows IRQ_STATUS and IRQ_ENABLE within two CLK_HOST cycles. fault is
high while any channel has RING_ERROR or KNOT_ERROR set, and falls when the last
of them is cleared by a start. A reset of either functional domain clears every
channel's error bits, so fault falls with the stop of the host side and stays
low afterwards until a new error. The RELOAD event reaches host_irq only if you
enable it after the reset, since a host-side reset also clears IRQ_ENABLE.

Concurrent requests
-------------------

The table gives the outcome wherever two requests meet on one address or
resource. "Order free" means that either of the two listed outcomes is correct,
and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Host writes into the ring of a running channel
     - This is normal streaming. The packet goes to the next free slot, which is
       never a slot that the channel can still read. The channel reads new knots
       and control points only through a descriptor that was written after them.
   * - Data packet to a full ring
     - Discarded, RING_ERROR and its event set, fault high. The ring is unchanged.
   * - Ring becomes free while a packet to it is taken
     - The fill level just after the last word decides. A release that has
       crossed by then lets the packet in. Order free within the few cycles that
       a release takes to cross.
   * - Ring empty, channel running
     - See STARVED above. The channel never reads a descriptor that is not fully
       written.
   * - Descriptor written as a tick starts, after the previous segment ended
     - If its write count has crossed by the channel's turn in that tick, motion
       goes on. Otherwise the channel is STARVED for that tick. Order free.
   * - Setpoint buffer holds eight unread frames at a tick
     - The frame is dropped as described above. No fault before the ECO.
   * - CTRL.RUN = 1 to a running channel
     - No effect.
   * - CTRL.RUN = 0 to an idle or armed channel
     - No effect. An armed channel still starts at its next turn.
   * - CTRL.RUN = 1 while a stop is pending
     - Ignored. Wait until CTRL reads 0 before a new start.
   * - Data packets between CTRL.RUN = 0 and CTRL reading 0
     - They may be emptied with the ring or kept as the start of the next
       program. Order free. Send a new program only after CTRL reads 0.
   * - Data packet written in the turn that empties its channel's rings (a
       stop, an error or the end of a program)
     - It may be kept or emptied, each ring on its own. Order free. Send a new
       program only after CTRL reads 0 and the ring registers have been
       written.
   * - Packet to a full ring discarded as its channel's start takes effect
     - The start may clear the RING_ERROR that the discard set, with fault high
       for one CLK_HOST cycle. The error event stays set in IRQ_STATUS. Order
       free.
   * - Ring register write to a running or armed channel, to a ring that is not
       empty, or with a length or base out of range
     - Refused, register unchanged, WRITE_REFUSED set.
   * - FEED_SCALE write to a running channel
     - Used from the channel's next turn after the write is acknowledged, which
       is in the tick in progress if the channel's turn has not come. A write
       acknowledged during the channel's turn may be used in that turn or from
       the next. Order free.
   * - Read of CTRL, STATUS or U while the channel computes a tick
     - Returns the value before or after that tick. Order free. A RING_ERROR
       or WRITE_REFUSED that is set during the tick reads as set from then on.
   * - Write of 1 to a W1C bit as its event recurs
     - The bit stays set.
   * - Write to STEP_CYCLES, CHANNEL_CYCLES or TICK_CYCLES while a measurement
       ends
     - The register reads either 0 or the new measurement. Order free.
   * - BIST_START while any channel is running, armed or stopping
     - Refused: BIST_RESULT shows done, refused and not pass. The host port
       resumes at once. No ring is emptied and BIST_LOST is not set.
   * - BIST_START while a packet is on the host port, or while a register
       access is crossing to the core
     - The host port parks after that packet and after the access has been
       answered, and only then are the channels judged. A CTRL.RUN = 1 write
       taken this way arms its channel, so the request is refused and the
       channel starts at its next turn.
   * - BIST_START dropped during a test
     - If the channels have not been judged yet, the request is withdrawn and
       nothing changes. Once the test has been accepted it runs to its end,
       the rings are emptied and BIST_LOST is set, and the ports resume.
   * - Host word offered on the clk_host edge on which a functional reset stops
       the host side
     - host_ready is registered, so the word is taken by both sides if
       host_ready was high before that edge, and by neither otherwise.

Resets
------

The chip has three resets: rst_core_n for CLK_CORE, rst_host_n for CLK_HOST and
trst_n for the TAP. Each must be held low for at least 560 ns, alone or together
with the others, with clk_core and clk_host running (the specification derives
this length in section Reset lengths). trst_n acts at once. A functional reset
pin first stops the other functional domain within five of its clock periods,
and then resets its own domain on an edge of its own clock. After the pin rises
the domain leaves reset within two edges of its own clock, and the other domain
resumes a few cycles after that.

No port takes a transfer while the logic behind it is in reset or stopped.
host_ready and sp_valid fall on a clk_host edge within six clk_host cycles of a
functional reset pin falling, and stay low until both domains have resumed. At
power-up the pins are low before the clock runs: host_ready and sp_valid can be
high in the first six clk_host cycles, and are low from then until both
domains have resumed. A
word offered in the first cycle in which host_ready is high is taken. Either
functional reset clears the rings and channel registers on both sides and sets
GSTATUS.RELOAD with its event.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What you see
   * - rst_host_n alone
     - host_ready and sp_valid fall on a clk_host edge, and a frame being sent
       is cut. A packet in progress is lost, and the next word after host_ready
       rises must be a header. Every host-side register returns to its reset
       value, so the tick stops until TICK_CTRL.ENABLE is written again. Every
       channel is idle with position 0, every ring is empty, every ring and
       channel register is back at its reset value, and the setpoint buffer
       holds no unread frame. The first frame after the reset is the one of the
       first tick after enable.
   * - rst_core_n alone
     - host_ready and sp_valid fall on a clk_host edge, and a frame being sent
       is cut. The host port keeps its place in the packet stream, so you go on
       with the rest of your stream. A data packet in progress is taken to its
       end after the reset, discarded, and sets RING_ERROR because its ring is
       back at length 0. A register write in progress to any unit has no effect,
       so a write that clears GSTATUS.RELOAD must be sent again after the
       reset, and a channel register read in progress returns the value 0. A response frame that was
       cut is sent again whole. Every channel is idle with position 0, every
       ring is empty, every ring and channel register is back at its reset
       value, and unread frames are dropped. The host-side global registers
       keep their values, so the tick runs on, the core writes its next frame
       at the first tick after the reset, and its sequence number shows the
       gap. A tick in the cycles between the release of rst_core_n and the
       ports' resume may or may not write its frame, and its sequence number
       shows which.
   * - rst_core_n and rst_host_n together
     - As after power-up.
   * - trst_n
     - The TAP goes to Test-Logic-Reset with IDCODE selected, and the test
       request falls. A test that has been accepted still runs to its end. No
       reset of one side can start a test.

A reset of either functional domain during a memory test ends the test. The rings
are empty as after any such reset, the memory contents are undefined, and
BIST_RESULT reads not done and not busy. The TAP drops a request while the core
side is in reset, so you must write BIST_START again afterwards.

Test access port
----------------

The TAP follows IEEE 1149.1. Its instruction register is 4 bits long and captures
the value 0001. After trst_n, or five TCK cycles with TMS high, IDCODE is selected. The TAP
and the boundary-scan register stay outside the scan chains.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 16 12 10 62

   * - Instruction
     - Code
     - DR bits
     - Function
   * - EXTEST
     - 0000
     - 40
     - Output pins are driven from the boundary register's update stage. Input
       cells capture the pins.
   * - IDCODE
     - 0001
     - 32
     - Reads 0x14E5_5001 (version 1, part 0x4E55, manufacturer field 0, bit 0 set).
   * - SAMPLE/PRELOAD
     - 0010
     - 40
     - Captures the pins and loads the update stage while the chip runs normally.
   * - BIST_START
     - 1000
     - 1
     - Update-DR with 1 raises the memory test request, with 0 drops it.
   * - BIST_RESULT
     - 1001
     - 32
     - Read only. Captures the test result.
   * - BYPASS
     - 1111 and every other code
     - 1
     - Bypass.

The boundary-scan register has one cell on every system pin except the TAP's own
pins, the clocks, test_mode and scan_en. Input cells only capture. Output cells
capture the value that the core drives towards the pad and have an update stage
that drives the pad in EXTEST. Position 0 is next to TDI and position 39 next to
TDO.

.. list-table:: Boundary-scan register
   :header-rows: 1
   :widths: 20 30 50

   * - Position from TDI
     - Pin
     - Cell
   * - 0 to 15
     - host_data[15] to host_data[0]
     - input
   * - 16
     - host_valid
     - input
   * - 17
     - sp_ready
     - input
   * - 18
     - rst_core_n
     - input
   * - 19
     - rst_host_n
     - input
   * - 20
     - host_ready
     - output
   * - 21
     - host_irq
     - output
   * - 22 to 37
     - sp_data[15] to sp_data[0]
     - output
   * - 38
     - sp_valid
     - output
   * - 39
     - fault
     - output

The pad for tdo has no high-impedance state, so tdo is held high outside
Shift-IR and Shift-DR, as a released line with a pull-up would be.

Memory test
~~~~~~~~~~~

The memory test runs March C- over both ports of all ten SRAMs through their BIST
ports, with both clock pins at 120 MHz (the bist mode of the specification). You
start it with BIST_START and read the outcome with BIST_RESULT.

When the request rises, the host port first stops at the next packet boundary
with host_ready low, after the packet in progress and any register access it
started have been answered. Only then does the chip check the channels. If any
channel is running, armed by a CTRL.RUN write or stopping, it refuses the test,
and the host port resumes at once. Otherwise the setpoint port stops at a frame
boundary with sp_valid low, and port A of every SRAM is tested on CLK_HOST and
then port B on CLK_CORE. No word moves on either port during the test. Ticks
during the test write no frame and do not count as an overflow, but TICK_COUNT
still advances. Every ring is emptied and GSTATUS.BIST_LOST is set before done
rises, and the setpoint buffer holds no unread frame. The ports resume when you
write BIST_START with 0, so the first host word after the test lands in an empty
ring. A new test starts only on a rising request after the chip has seen the
request low.

.. list-table:: BIST_RESULT
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - done
     - The last request has finished or was refused.
   * - 1
     - pass
     - The test finished with no mismatch. Valid when done is 1.
   * - 2
     - refused
     - The last request was refused because a channel was running, armed or
       stopping.
   * - 3
     - busy
     - A test is running.
   * - 7:4
     - macro
     - First failing memory: 0 to 5 cp_mem0 to cp_mem5, 6 knot_mem, 7 seg_mem0,
       8 seg_mem1, 9 sp_buf.
   * - 8
     - port
     - Port of the first failure, 0 for A and 1 for B.
   * - 17:9
     - address
     - Address of the first failure.
   * - 31:18
     - none
     - Reads 0.

Every field reads 0 until the first request. A new request clears the fields
while it runs. The bits of one capture are taken together, so a capture that
shows done always carries the pass, refused and failure fields of that result.
The result is cleared only when rst_core_n, rst_host_n and trst_n are asserted
together, so a lone reset of any domain leaves a finished result in place. The
failure fields are 0 when pass is 1.

Scan test
---------

With test_mode high the chip is in scan test. scan_en high shifts the six chains
from host_data[5:0] (scan_in) to sp_data[5:0] (scan_out), one bit per chain per
cycle, with clk_core and clk_host both at 25 MHz and in phase. The asynchronous
resets then come straight from rst_core_n and rst_host_n. Present scan_in no
later than 20 ns after a rising clock edge. scan_out is valid no later than 24 ns
after the edge. The other outputs carry
functional values that have no meaning during shift. The TAP works in every mode,
and EXTEST overrides the scan outputs.

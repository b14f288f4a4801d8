The channel sequencer (``chan_seq``) starts on each synchronized servo tick and
serves channels 0 to 5 in turn. For a running channel it reads the current segment
descriptor, evaluates the curve at the channel's parameter u0 with the second
derivative, takes a second-order Taylor step limited by the chord tolerance, and
then makes up to three arc-length corrections, each with its own evaluation. The
position of the last evaluation goes into the tick frame. The arithmetic runs on
``step_math`` (one 33 x 33 signed multiplier, a normalizer and two radix-4 divide
and square-root units) and ``feed_limit``, on a fixed schedule, so that the cycle
count of a channel depends only on the evaluator's cycles and on the number of
corrections. The reference model (``model/nurbs_model.py``) follows this section
bit for bit and counts the same cycles.

Formats
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Quantity
     - Format
     - Notes
   * - Parameter u, knots
     - unsigned 32-bit fraction
     - Compared and subtracted modulo 2^32
   * - Feed F (descriptor word 0)
     - unsigned Q16.16
     - nm per tick
   * - Chord tolerance (descriptor word 1, bits 31..16)
     - unsigned 16-bit
     - nm, 0 turns the limiter off
   * - FEED_SCALE K
     - unsigned Q1.15
     - 0x8000 is 1.0
   * - C, C', C'' from the evaluator
     - signed Q32.16, 48 bits
     - Derivatives against the span-local t, so du = h dt
   * - h
     - unsigned 32-bit
     - k(s+1) - k(s) in units of u
   * - Frame positions
     - signed 32-bit
     - nm

Every mantissa below is 24 bits with its leading one at bit 23 unless stated.
``norm(x)`` gives the mantissa m and exponent e of a non-negative integer, so
that x is m 2^e truncated (a zero gives m = 0, e = 0). ``shift(x, n)`` is a left
shift for n >= 0 and a right shift that rounds toward minus infinity otherwise.
Divides give floor(n/d) limited to 2^24 - 1 (long, 12 iterations) or 2^16 - 1
(short, 8 iterations), and roots give floor(sqrt(x)).

Normalized vectors
^^^^^^^^^^^^^^^^^^

C' and C'' are brought to 30-bit components before any product. For a vector X,
the magnitude envelope M is the OR over the five axes of X XOR its sign, and the
shift is n = bitlength(M) - 29 (from -29 to 18). Each component becomes
shift(X, -n), which lies in [-2^29, 2^29). The shifts of C' and C'' are n1 and n2,
and the normalized components d1 and d2.

Arc length and the step are measured over all five axes (X, Y, Z, A and B in
nm), so the feed applies to the whole tool motion and a pure rotary move still
advances. A program that wants Cartesian feed only must give the rotary axes the
matching scale in its control points.

Taylor step
^^^^^^^^^^^

The step in t is dt = x - x^2 k / 2, with x = V/\|C'\| the commanded travel in t and
k = (C'.C'')/\|C'\|^2. This is the usual du = V a - V^2 b with a = T/\|C'\| and
b = T^2 (C'.C'') / (2 \|C'\|^4), where the tick T is 1 because the feed is given per
tick. The parameter moves by du = h dt. The sequencer forms the terms as follows.

1. Vc = min((F K) >> 15, 2^32 - 1), the commanded travel in Q16.16.
2. S = sum d1^2, Q = sum d2^2 and P = sum d1 d2, all exact.
3. r1 = isqrt(S >> 14), which is \|C'\| in units of 2^(n1 - 9) nm.
4. x: (mv, ev) = norm(Vc), qx = div_long(mv 2^21, r1), so x = qx 2^(ev - n1 - 28).
5. k: (mp, ep) = norm(\|P\|), (ms, es) = norm(S), qk = div_long(mp 2^23, ms) (0 when
   S = 0), so k = +-qk 2^(ep - es - 23 + n2 - n1) with the sign of P.
6. The limiter below may replace x by xmax and Vc by the limited travel V.
7. w = min(shift(mx qk, ex + ek + 29), 2^29) with the sign of P, and the factor
   f = 2^30 - w (Q2.30 for 1 - x k / 2). The limit keeps f between 1/2 and 3/2,
   where the truncated series would otherwise stop or reverse the step.
8. (mxh, exh) = norm(mx h), du = min(shift(mxh f, exh + ex - 30), 2^32 - 1), and
   du = 1 when it comes out 0 while V is nonzero.
9. The first corrected offset is min(du, R), where R is the distance to the segment
   end below.

Chord-error limiter
^^^^^^^^^^^^^^^^^^^

A step of x in t on a curve with normal acceleration \|C''perp\| leaves a chord
error of about x^2 \|C''perp\| / 8, so the limit is xmax^2 = 8 tol / \|C''perp\| =
8 tol \|C'\| / sqrt(\|C'\|^2 \|C''\|^2 - (C'.C'')^2). It takes two roots and one divide,
which run on unit B while unit A forms the Taylor terms.

1. G = max(0, (S >> 29)(Q >> 29) - (P >> 29)^2).
2. The limit is on when G, the tolerance and S are all nonzero.
3. L = bitlength(G) rounded up to an even number, rg = isqrt(shift(G, 32 - L)) (short).
4. (mt, et) = norm(tol r1), then mt16 = mt >> 8 and et16 = et + 8.
5. z = div_short(mt16 2^15, rg), with exponent ez = et16 - (L - 48)/2 - 26 - n2.
6. The root of z uses an even exponent: for odd ez, rx = isqrt(z 2^15) and
   xe = (ez - 15)/2, otherwise rx = isqrt(z 2^16) and xe = (ez - 16)/2 (short).
7. The step is limited when the limit is on, x is nonzero and rx 2^xe < x (an exact
   compare after both mantissas are normalized). Then x = rx 2^xe and
   V = min(Vc, min(shift(rx r1, xe + n1 + 7), 2^32 - 1)), otherwise V = Vc.

V is the target chord of the corrections. Short operations carry 16 bits, which
places the limit within 2^-15 of its exact value. The limit is first order, from
the curvature at the tick's start, so the chord error can exceed the tolerance
where the curvature changes within a tick.

Corrections
^^^^^^^^^^^

Each correction evaluates C and C' at u = u0 + offset and compares the squared
chord to the tick's start point C0 (the Taylor evaluation's C) with V^2. Newton's
method on f(u) = \|C(u) - C0\|^2 - V^2 needs no root, because
f'(u) = 2 (C - C0).C' / h, so one divide serves the whole update. (ev is the
exponent of norm(V), taken once in the Taylor part.)

1. D = C - C0 per axis, shifted right by 3 and limited to [-2^30, 2^30 - 1] (Q.13).
2. E = ((V V) >> 6) - sum D^2, the error of the squared chord in 2^-26 nm^2. The
   chord is short when E > 0 and long when E < 0.
3. The correction is accepted when \|E\| <= V 2^8 (V^2 and the squared chord
   are within V/4 nm^2, which puts the chord within about 1/8 nm of V once V is
   a few nm), when the offset equals R and E > 0 (the segment end is nearer
   than V), or
   when it is the third and either sum D^2 <= 2 ((V V) >> 6) (the chord is at
   most 1.415 V) or its offset is below the fallback's and the fallback is long.
4. A first or second correction that is not accepted becomes the tick's fallback
   point when its chord is short, when there is no fallback yet, or when the
   fallback is long and its offset is the smaller. The fallback keeps u, the
   rounded position, the span and both slots.
5. (me, ee) = norm(\|E\|) and the distance d = ee - 2 ev - 19. When E < 0 and
   d >= 0 (the chord is above about 1.4 V), the new offset is the old one shifted
   right by (d + 2) >> 1, the nearest power of two to V over the chord.
6. Otherwise, when Pd = sum D d1 is zero or negative, the offset doubles for a
   short chord and halves for a long one.
7. Otherwise (mh, eh) = norm(h), (md, ed) = norm(Pd), g = div_long(mh 2^23, md), and
   the step is min(shift(me g, ee + eh - ed - n1 - 21), 2^33). A short chord adds
   it and a long chord subtracts it.
8. The new offset is limited to [1, R].

An accepted correction ends the channel's turn at its u, and a third correction
that is not accepted ends it at the fallback. The frame therefore shows either
the point evaluated last or the fallback's stored position, and the next tick
starts from it.

These rules bound every tick. u advances by at least one LSB in every tick with
V > 0 before the segment end, because no offset falls below 1. The chord of a
tick is at most 1.415 V, or V + 1/8 nm when that is larger, unless the tick ends
at a long fallback, which happens only when all three chords were longer. A tick
that ends at a short fallback travels less than V. The evaluator resolves t to
2^-22 of a span, and u moves by at least one LSB, so positions move in steps of
up to \|C'\| times the larger of 2^-22 and 1/h nm, where h is the span's length
in LSBs of u, and the chord can differ from V by one such step. On a span
shorter than 2^22 LSBs a feed below \|C'\|/h per tick is exceeded.
``python3 model/nurbs_model.py`` checks the bound, with a step of \|C'\| 2^-22
nm and the rounding of both frame positions added, and the advance of u on
random polynomial and rational curves.

Divisors
^^^^^^^^

No divider ever starts with a zero divisor. When a divisor would be zero (S = 0
for a vanishing C', Pd = 0 for a zero chord, rg = 0), ``step_math`` starts the unit
with divisor 1 and an all-ones dividend instead, so the quotient saturates. A
saturated x is cut to the segment end, which moves u off a point where C'
vanishes, and the corrections then scale the offset down. k is forced to 0 when
S = 0. The quotient for Pd = 0 is never used, because such a correction doubles or
halves its offset. An assertion in
``div_sqrt_unit`` checks the rule in simulation.

Positions
^^^^^^^^^

A frame position is C rounded to the nearest nm, with halves rounded up, and
limited to the signed 32-bit range: (C + 2^15) >> 16.

Segments
^^^^^^^^

The descriptor at the read pointer of the channel's descriptor ring is read again
on every tick. Its end knot index e (modulo 512) gives k(e) at the knot slot
k(s) + (e - s), and R = k(e) - u0, taken as 0 if it is negative. The difference
e - s is taken modulo 512 as a signed number from -16 to 495. When it is
negative, e lies below the span inside the repeated knot that holds the span,
and R = 0 without a knot read. Such a knot has at most nine entries, because a
tick passes at most nine knots. Every offset is kept in [0, R], so u never
passes the segment end.

When a tick ends with the offset equal to R, the segment has ended. The descriptor
is released. If it had LAST set, the channel sets DONE, stops and empties its
rings. Otherwise the next tick takes the next descriptor from u = k(e). A tick that
ends a segment travels less than V, because the step is not carried over into the
next segment.

If a running channel finds its descriptor ring empty at the start of its turn, it
sets STARVED, makes no evaluation and reports its last position. It resumes in the
first tick that finds a descriptor.

Knot, control-point and descriptor indices count from the start of the program.
At a start the oldest knot in the ring is k0, the oldest control point P0 and the
oldest descriptor D0. The channel takes s = 3, reads u = k3 straight from the knot
memory and runs a full step in the same tick. When you write the ring registers
before each program, as the register rules require after a stop or a finished
program, these indices are the counts from the ring setup. The evaluator reads
k(s-2) to k(s+3), and at a segment end it is called with u = k(e) itself, so its
search enters span e. You must therefore write knots up to k(e+3) and control
points up to P(e) before the descriptor that ends at e.

Rings
^^^^^

At the start of each turn a running channel releases knots below k(s-2) and
control points below P(s-3) of its current span, by advancing its read counts and
slots. A descriptor is released when its segment ends. Each slot counter wraps at
the ring's length. A stop, a finished program and an evaluation error empty the
channel's rings, which sets every read count to the synchronized write count. The
end of a march empties every ring and returns each slot counter to the ring's base.

Read counts leave as free-running Gray counts (10 bits for knots and control
points, 9 for descriptors), each held in its own register. That register moves
by one Gray step per cycle toward the read count, so a release of n entries
takes n cycles to leave the core, and only one bit changes at a time at the
host's synchronizers. A ring register write treats the ring as empty only when
this register has caught up with the write count.

Stop and errors
^^^^^^^^^^^^^^^

CTRL.RUN written 0 takes effect in the channel's next turn: the channel makes no
step, holds its position, goes idle and empties its rings. An evaluation that
reports a decreasing knot sets KNOT_ERROR and stops the channel in the same way,
with the position of the previous tick. The evaluator's error flag is taken one
cycle after its done pulse.

Tick frame
^^^^^^^^^^

At each synchronized tick the sequencer writes the header, then after each
channel's turn the five positions of that channel, then the status word, into the
frame slot of its write count. A frame is written only if fewer than eight are
unread. Otherwise the whole frame is dropped, the sticky overflow bit is set and
``sp_overflow_toggle`` changes, while the channels still step. The frame count
advances after the status word, so a frame is visible to the setpoint port only
when it is complete.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Contents
   * - 0
     - [31:28] 4'h1, [15:0] tick sequence number from the host side
   * - 1 + 5c + a
     - Position of channel c on axis a (X, Y, Z, A, B)
   * - 31
     - [5:0] RUNNING, [13:8] STARVED, [21:16] RING_ERROR or KNOT_ERROR, 24 overflow,
       25 BIST_LOST

RUNNING, STARVED and the error bits show the state after the channel's turn in
this tick. Bits 24 and 25 are the core's own sticky copies, which only a core reset
clears. The frame write count leaves as a 4-bit Gray count in its own register,
which follows the count by one Gray step per cycle.

The host port toggles ``ring_error_toggle[c]`` when it discards a packet to a full
ring of channel c. The sequencer synchronizes each bit and sets that channel's
sticky RING_ERROR on every change. RING_ERROR drives ``chan_error`` and bit 16 + c
of the status word, and it clears on the channel's next start like KNOT_ERROR.

Registers in the core
^^^^^^^^^^^^^^^^^^^^^

The host port forwards channel registers and unit 15 registers 0x06 to 0x08 by the
toggle handshake. The sequencer answers in the first cycle in which it is not
changing channel state, which is at most a few cycles. A write returns bit 0 set
when it was accepted.

A channel's turn changes its status bits as it begins and again as it ends. The
sequencer therefore copies the channel's STATUS bits in the turn's first cycle,
and a read of that channel's CTRL or STATUS takes the copy until the turn's frame
words are written. RING_ERROR and WRITE_REFUSED are ORed into the copy from the
live bits, because the host side can set them during the turn. U is
written once in a turn, when its outcome is known: the corrected u at the
accepted correction, the turn's first u (k3 at a start) at an evaluation error,
and k3 at a start without a descriptor.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Address
     - Register
     - Core behaviour
   * - 0x00
     - CTRL
     - RUN set while idle starts the channel at its next turn, RUN clear while
       running stops it at its next turn. The next turn is in the tick in
       progress if the channel's turn has not come.
   * - 0x01
     - STATUS
     - RUNNING, DONE, STARVED, RING_ERROR, KNOT_ERROR and WRITE_REFUSED
   * - 0x02..0x04
     - Ring registers
     - Accepted only while idle, not starting, with the ring empty as sent to the
       host and a legal base and length, otherwise WRITE_REFUSED is set
   * - 0x05
     - U
     - Parameter at the end of the last tick
   * - 0x07
     - FEED_SCALE
     - Used by the next Taylor step of the channel
   * - 15:0x06
     - STEP_CYCLES
     - Longest correction, from its eval_start cycle to its decision cycle, both
       counted
   * - 15:0x07
     - CHANNEL_CYCLES
     - Longest channel turn, from its first cycle to its last frame word
   * - 15:0x08
     - TICK_CYCLES
     - Longest tick, from the cycle that sees the tick to the status word

A write to 0x06, 0x07 or 0x08 of unit 15 clears that register.

Resets and BIST
^^^^^^^^^^^^^^^

A reset of either functional domain, alone or together with the other, clears
the sequencer, every channel's state and position and every crossing register,
in both domains. All channels stop, the rings are empty, every position reads 0,
and the frame in progress is discarded without advancing the frame count. The
next frame is written at the next tick. The measurement registers and the sticky
status copies are cleared by rst_core_n only. While ``bist_active`` is high no
channel starts and ticks are ignored without a frame, so no core access reaches a
memory during a march.

While ``bist_active`` is high the frame write count is also set to the
synchronized read count in every cycle, so frames left unread at the start of a
march are never sent after it. The setpoint port leaves its park a few cycles
before ``bist_active`` falls, which is why the count follows the read count during
the whole march and not only at its end.

Cycle schedule
^^^^^^^^^^^^^^

Step 0 is the cycle after the evaluator's done pulse. In the done cycle itself the
sequencer registers n1 and n2, keeps C0 and selects the first axis of the
evaluator outputs. Every request to the shared units is decoded one cycle ahead of
its step into registered selects. The operands of one axis (d1, d2 and D) pass two
registers: the axis is selected and registered two cycles before issue, and the
shift or the subtraction is formed and registered one cycle before issue. The
first prepared operand can therefore be issued at step 1. The multiplier
delivers a product three cycles after issue, the normalizer one cycle after its
input, long unit operations 13 cycles after their start and short ones 9 cycles
after. The scaler takes its shift amount from a register and its result is
registered, so a scaled value is used one step after its product arrives. The
magnitude of P or Pd is registered a cycle after the sum is complete, and a
product that the limiter subtracts is registered on arrival.

.. list-table:: Taylor arithmetic
   :header-rows: 1
   :widths: 16 84

   * - Step
     - Work
   * - done
     - Shifts n1 and n2 from the envelopes, C0 kept, axis 0 selected
   * - 0
     - F K issued, d1 of axis 0 formed
   * - 1..15
     - d1 d1, d2 d2 and d1 d2 issued, one a cycle, k(e) read at step 1
   * - 3, 4
     - Vc and R formed, Vc normalized
   * - 9
     - S complete, unit A starts the root r1
   * - 10
     - S normalized
   * - 16, 19
     - (S >> 29)(Q >> 29) and (P >> 29)^2 issued, \|P\| registered at 19
   * - 20
     - \|P\| normalized
   * - 22
     - r1 ready, unit A starts x, tol r1 issued, (P >> 29)^2 registered
   * - 23
     - G formed
   * - 24
     - L registered, unit B starts the root of G on the shifted G
   * - 33
     - Unit B starts z
   * - 35
     - x ready, unit A starts k
   * - 42
     - Unit B starts the root of z
   * - 48
     - k ready
   * - 51
     - xmax ready and compared with x
   * - 52..54
     - x k, x h and xmax r1 issued
   * - 55, 56
     - w scaled, factor f formed, x h normalized
   * - 57, 58
     - mxh f issued, V scaled and registered
   * - 59, 60
     - V normalized, ev registered
   * - 60, 61
     - du scaled, first offset, so the Taylor arithmetic takes 63 cycles with the
       done cycle

.. list-table:: Correction arithmetic
   :header-rows: 1
   :widths: 16 84

   * - Step
     - Work
   * - done
     - Shift n1 registered, axis 0 selected
   * - 0
     - D and d1 of axis 0 formed, nothing issued
   * - 1..5
     - D d1 issued for the five axes, h normalized at 1
   * - 6..10
     - D0^2 to D4^2 issued
   * - 9
     - Pd complete, \|Pd\| registered
   * - 10
     - \|Pd\| normalized
   * - 11
     - Unit A starts g, V^2 issued, Pd = 0 registered
   * - 14
     - E formed as a sign and a magnitude, sum D^2 compared with 2 V^2, offset
       compared with the fallback's
   * - 15
     - Decision. An accepted correction or the fallback ends the turn here (17
       cycles with the done cycle), E is normalized and the fallback taken
       otherwise
   * - 17
     - Distance d registered
   * - 24
     - g ready, me g issued, or the offset issued alone for a power-of-two scale
   * - 27
     - Step or offset scaled
   * - 28
     - New offset, so an updating correction takes 30 cycles

A channel's turn is one cycle to begin (plus one for the k3 read at a start), the
Taylor evaluation and its 63 cycles, the corrections, and five cycles of frame
words. A tick adds one cycle for the header and one for the status word. The
Taylor evaluation always needs a single window read, because u0 was evaluated at
the end of the previous tick (or is k3 in span 3). A correction can need up to
four window reads. With the evaluator's cycles E_T (Taylor, one read) and E_C
(correction, four reads), the bounds are:

- correction step: E_C + 30
- Taylor part: 2 + E_T + 63 + 5
- channel: Taylor part + 2 (E_C + 30) + (E_C + 17)
- tick: 2 + 6 x channel

.. list-table:: Worst cases in CLK_CORE cycles
   :header-rows: 1
   :widths: 10 10 10 14 14 14 14 14

   * - LANES
     - E_T
     - E_C
     - Correction
     - Taylor part
     - Channel
     - Tick
     - Bounds
   * - 2
     - 112
     - 110
     - 140
     - 182
     - 589
     - 3,536
     - 140, 188, 608
   * - 3
     - 95
     - 107
     - 137
     - 165
     - 563
     - 3,380
     - 128, 176, 560
   * - 4
     - 94
     - 107
     - 137
     - 164
     - 562
     - 3,374
     - 128, 176, 560

At two lanes, the lane count of the chip, every bound holds with the tick of
3,750 cycles. At three and four lanes the correction exceeds its bound of 128
cycles by nine, because the evaluator's correction pass takes 107 cycles there.
Running ``python3 model/nurbs_model.py`` prints this table together with the
figures measured on a triple-knot crossing, rational spans and a binding limiter.

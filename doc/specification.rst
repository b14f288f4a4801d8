NURBS path interpolator
=======================

The chip follows six cubic NURBS curves, one for each machining channel of a
five-axis machine, and on every servo tick of 31.25 us it sends the next position
of every channel to the drive. A host streams the curves in as knots, weighted
control points and segment descriptors over a 16-bit port. For each channel and
tick the core advances the curve parameter u by a second-order Taylor step from
the commanded feed, evaluates the curve, and then makes up to three arc-length
corrections, each of which evaluates the curve again. A chord-error limiter lowers
the feed where the curvature is high. The positions of all six channels leave the
chip as one frame per tick on a second 16-bit port.

The design is flat: one core (``nurbs_core``) inside a ring of 73 pads
(``nurbs_chip``) in IHP SG13G2, with ten two-port SRAMs. What you see at the pins
and registers is specified in the interface document, which this specification
does not repeat.

.. list-table:: Targets
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Target
   * - CLK_CORE, CLK_HOST, TCK
     - 120 MHz, 50 MHz, 10 MHz, asynchronous to each other
   * - Corners
     - Setup at slow (1.08 V, 125 C) with 5% OCV, hold at slow and fast
   * - Clock uncertainty
     - Setup 3% of the period, hold 50 ps
   * - Host and setpoint ports
     - Input delay 10 ns, input hold 2 ns, output delay 8 ns, 8 pF
   * - JTAG
     - 45% of the TCK period on every path
   * - CLK_HOST insertion and skew
     - At most 3.5 ns from the pad to every sink, skew at most 0.6 ns per domain
   * - Correction step, channel tick, servo tick
     - At most 140, 608 and 3,750 CLK_CORE cycles at two lanes, the chip's lane
       count (128, 560 and 3,750 at three lanes)
   * - Utilization
     - 53%
   * - Static IR drop
     - 2% per rail at 1.25 times the workload power
   * - Decap and spares
     - Decap in at least 4% of the row area in every 200 um square, spare gates
       and a spare flop within 150 um of every flop

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 12 14 60

   * - Clock
     - Pad
     - Period
     - Sinks
   * - CLK_CORE
     - clk_core
     - 8.333 ns
     - Channel sequencer, span, basis and point units, step arithmetic, feed
       limiter, core-side memory test, port B of every SRAM
   * - CLK_HOST
     - clk_host
     - 20 ns
     - Host port, setpoint port, servo tick counter, interrupt and fault outputs,
       host-side memory test, port A of every SRAM
   * - TCK
     - tck
     - 100 ns
     - TAP and boundary-scan register

The three clocks are asynchronous to each other, and each keeps its SDC name in
every mode. There are no generated or divided clocks.

Every clock gate is an ``sg13g2_slgcp_1`` cell inside ``clock_gate``. The cell's
latch holds the enable while the clock is low. A register group behind a gate has
no enable of its own, so the gate's enable is exactly the condition under which
the group loads. On CLK_CORE and CLK_HOST the test enable is scan_en, so that the
shift clocks reach every scan flop. The gates on TCK take a low test enable,
because the TAP and the boundary-scan register stay off the chains.

Every gate is placed in the RTL through ``clock_gate``, on a group of at least
four flops that load under one condition, and synthesis adds none. The row of
u_chan_seq includes the step arithmetic and the feed limiter inside it. The
synthesized netlist at LANES 2 has these gates:

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 30 16 14 40

   * - Unit
     - Clock
     - Gates
     - Flops behind them
   * - u_host_port
     - CLK_HOST
     - 71
     - 962
   * - u_sp_port
     - CLK_HOST
     - 5
     - 49
   * - u_mbist_host
     - CLK_HOST
     - 13
     - 128
   * - u_mbist_core
     - CLK_CORE
     - 14
     - 134
   * - u_span_unit
     - CLK_CORE
     - 40
     - 1,750
   * - u_basis_unit
     - CLK_CORE
     - 7
     - 411
   * - u_point_eval
     - CLK_CORE
     - 43
     - 1,958
   * - u_chan_seq
     - CLK_CORE
     - 131
     - 4,643
   * - u_jtag_tap
     - TCK
     - 4
     - 59
   * - Total
     -
     - 328
     - 10,094

Each SRAM BIST clock pin is tied to the same net as its port's functional clock
pin (A_BIST_CLK with A_CLK, B_BIST_CLK with B_CLK). The Liberty views of
``RM_IHPSG13_2P_512x32_c2_bm_bist`` and ``RM_IHPSG13_2P_256x32_c2_bm_bist`` time
A_DOUT only from A_CLK and B_DOUT only from B_CLK, so a BIST clock on another net
would leave the test reads untimed.

.. list-table:: Modes
   :header-rows: 1
   :widths: 10 14 16 60

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - CLK_CORE 8.333 ns, CLK_HOST 20 ns, TCK 100 ns
   * - shift
     - 1
     - timed as an input
     - CLK_CORE and CLK_HOST both 40 ns from their own pads, in phase, TCK 100 ns
   * - bist
     - 0
     - 0
     - CLK_CORE and CLK_HOST both 8.333 ns and asynchronous, TCK 100 ns

In the bist mode the host and setpoint pins are parked and never strobed, so the
paths through them are cut in that mode with this reason.

In the func and bist modes the paths that start at the lockup latches of the
scan chains are bounded to one period of the faster clock and their hold is
cut, because those latches drive only scan-data pins, which the low scan_en
deselects. The layout is built with CLK_HOST at 8.333 ns, the faster of its two
periods, and with the func mode's budgets at the host and setpoint pins.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception of the three sign-off modes is listed in the table below, with
the endpoints that it covers in each mode of run route-5. The crossings between
the clocks keep a setup bound of one period of the faster clock and lose only
their hold check, the reset pins are bounded in the same way, and the paths from
the lockup latches end only at scan-data pins. No path exception of the func or
shift mode covers a path that one clock launches and captures. The only ones in
the bist mode are the two false paths of the parked host and setpoint pins, and
the func mode times those pins with the board's budgets. The case analyses set
the mode. scan_en is held low in func and bist and timed as an input in shift.
test_mode is static in every mode, low in func and bist, where the resets come
through their synchronizers, and high in shift, where they come straight from
their pins.

The table is generated by ``scripts/exception_counts.tcl``. Run it from the
repository root::

    EXCEPTION_RUN=route-5 openroad -no_init -exit scripts/exception_counts.tcl

It reads the final database (EXCEPTION_ODB, by default
``build/flow/results/ihp-sg13g2/nurbs_chip/base/6_final.odb``), the slow corner's
Liberty and the sign-off's slow SPEF (EXCEPTION_SPEF, by default
``build/signoff/full/parasitics/slow_1p08V_125C.spef``). Which endpoints a path
reaches does not depend on the corner, so the typical and fast corners are not
read. Each mode is timed in an
openroad session of its own, two at a time, which reads the mode's SDC with
every exception held back and then counts them in their order:

- A case analysis covers the endpoints that have a path from its pin before the
  pin is held. It is applied before the next line is counted.
- A path exception covers the endpoints that find_timing_paths reaches through
  its own -from, -through and -to objects, with unconstrained paths included and
  no path exception applied. The count is taken on the side of the check that
  the line changes: setup for set_max_delay, hold for -hold, both for a full
  false path.
- An endpoint is a pin with a timing check, or an output port. Other pins where
  a path stops are counted apart in the totals.

The script stops with FAIL on an exception form that it does not read (an option
such as -rise, or a command such as unset_path_exceptions), on an empty object
list and on a path search that fails. On ``tests/cases/exception_unknown.sdc`` it
stops at the multicycle path with -rise, and on ``constraints/flow.sdc`` at
unset_path_exceptions. The flow's own SDC files (``flow.sdc`` and
``flow_scan.sdc``) bound test_mode, scan_en and the lockup latches and put back
the hold checks of the crossings, for the implementation only. They are not
sign-off modes, and they are not counted.

.. include:: exceptions.inc

The sign-off's record of route-5 (``runs/signoff.csv``) gives 22,380 excepted
endpoints of 135,473 timed ones. Both are sums over the three modes at the slow
corner, and the totals table gives both exactly in its rows that count the pins
where a path ends. The 22,380 is not a count of distinct endpoints. It counts
every exception line apart, so each set_max_delay and the set_false_path -hold
beside it count the same endpoints twice, and it includes 90 pins where a reset
pin's path stops without a check (antenna diodes, pad bond pins and gate inputs
whose output a case analysis holds). The shift mode gives 18,954 of it, because
there test_mode is high, the reset pins reach 9,409 endpoints directly, and both
reset lines count them. Counted once each, 790 of the 40,212 endpoints of the
func mode (2.0%) are under a path exception, 9,476 of 55,227 in shift (17.2%)
and 1,056 of 39,989 in bist (2.6%).

Note that the reason given in ``ports_reset.tcl`` does not hold in the shift
mode. With test_mode high the reset pins bypass their synchronizers, so the
40 ns bound and the cut hold take the place of the recovery and removal checks
at those 9,409 endpoints, mostly the reset pins of flops, and the release of a
reset against the shift clocks is not checked.

Resets
------

Each domain has its own reset pin: rst_core_n for CLK_CORE, rst_host_n for
CLK_HOST and trst_n for TCK. Each is released through a ``reset_sync`` in its
own domain, which holds the domain in reset for two more edges of its clock.
trst_n is asserted asynchronously. The two functional resets are sequenced
instead, so that no crossing register is cleared under logic that still runs on
the other clock. In test mode every reset comes straight from its pin.

A functional reset pin first stops the other functional domain, and only then
resets its own. Take rst_core_n as the example, since rst_host_n works the same
way with the domains exchanged:

1. The CLK_HOST domain sees rst_core_n low through a two-flop synchronizer that
   only its own reset clears.
2. On the next CLK_HOST edge it stops. host_ready and sp_valid fall as
   registered outputs, so a beat on that edge is taken by both sides or by
   neither. Every transfer in flight to the core is abandoned, and every
   host-side crossing register, its synchronized copies and every ring register
   are cleared synchronously. The host side's active flag falls on the same edge.
3. The CLK_CORE domain sees that flag low through its own synchronizer. The
   input of its ``reset_sync`` is the pin OR the synchronized flag, so the core
   reset asserts just after a CLK_CORE edge.
4. When the pin rises, the core leaves reset after two CLK_CORE edges and raises
   its own active flag once it sees rst_host_n high. It resumes once it sees
   the host side's active flag high.
5. The host side resumes after it has seen rst_core_n high, the core's active
   flag high and the core's stop flag low, each through a two-flop
   synchronizer. The host side alone waits for the other side's resume, so
   host_ready and sp_valid rise only once both domains run.

A domain stays stopped while the other pin is low or the other domain's active
flag is low, and it clears its side on every edge of the stop. The active flag
follows only the other domain's pin, so the two domains cannot hold each other
stopped. With both pins low, as at power-up, each domain is stopped by the
other's pin and both reach reset. Both clocks must run during a functional
reset, because every step of the sequence is clocked.

.. list-table:: Reset handshake registers (in ``nurbs_core``)
   :header-rows: 1
   :widths: 26 14 60

   * - Register
     - Domain
     - Meaning
   * - u_host_pin_sync, u_core_pin_sync
     - CLK_CORE, CLK_HOST
     - The other domain's reset pin, high when it is released
   * - core_stop, host_stop
     - CLK_CORE, CLK_HOST
     - Clear this side of every crossing and every channel register on the
       next edge, and hold the ports
   * - core_active, host_active
     - CLK_CORE, CLK_HOST
     - Low while this domain is in reset, and while it sees the other
       domain's pin low. It never depends on the other domain's flag, so the
       two domains cannot hold each other in reset. The other domain's reset
       asserts only while its own pin is low and this flag is seen low.
   * - u_host_active_sync, u_core_active_sync
     - CLK_CORE, CLK_HOST
     - The other domain's active flag. These two synchronizers have no reset,
       because the reset of their own domain depends on them.
   * - u_core_running_sync
     - CLK_HOST
     - core_stop inverted, high once the core side has resumed. The host side
       stays stopped while it is low.

A reset of either functional domain, alone or together with the other, stops
every channel and clears in both domains the run state of every channel
(running, armed, stop pending, starved and the error bits), the ring base and
length registers, the read and write address and slot counters, the ring and
frame pointers, the descriptor in use, and FEED_SCALE. Every position reads 0
afterwards and the setpoint buffer holds no unread frame. GSTATUS.RELOAD and
its interrupt event are set, so the host knows that it must load rings and
channel registers again. On a lone rst_core_n the host-side global registers
keep their values, and the packet parser keeps its place in the stream. A data
packet in progress runs to its end when the host side resumes, finds its ring
at length 0 and is discarded with RING_ERROR. A register write in progress is
dropped whatever its unit, so that it cannot clear the RELOAD bit that the stop
has just set, and a channel register read in progress returns 0. On a lone rst_host_n the host port is
reset with its domain and the next word after host_ready rises must be a
header. The core's cycle measurements and the sticky SP_OVERFLOW and BIST_LOST
bits of the status word are cleared only by rst_core_n. The outcome at each
port is tabled in the interface document (section Resets).

The memory test handshake between TCK and CLK_CORE uses a level request and
acknowledge whose idle state is the reset state of both sides. A stop of the
core side clears the core engine as its reset does, except for its result
registers (pass, done, refused and the first failure), which only the three
reset pins together clear, so that a lone reset leaves a finished result to
be read. The core side accepts a
request only after it has seen the request low, so neither a lone functional
reset nor a lone trst_n can start a test.

Reset lengths
~~~~~~~~~~~~~

A reset is complete when every register that it clears, and every synchronized
copy of those registers in another domain, holds its reset value. A two-flop
synchronizer passes a new value after two edges of its clock, and the change
can arrive anywhere in a cycle, so it needs three periods at most. The stop
register and the clear or active flag behind it add two periods of the stopping
domain.

.. list-table::
   :header-rows: 1
   :widths: 14 48 12 26

   * - Reset
     - Chain
     - Clock
     - Time to clear
   * - rst_core_n
     - Host side sees the pin, stops and drops its active flag
     - CLK_HOST
     - 3 x 20 ns + 2 x 20 ns = 100 ns
   * - rst_core_n
     - Core side sees the flag and asserts its reset
     - CLK_CORE
     - 3 x 8.333 ns = 25 ns
   * - rst_core_n
     - Memory test ready, acknowledge and busy, two-flop synchronizers in the
       TAP, which then drops its request
     - TCK
     - 3 x 100 ns + 100 ns = 400 ns
   * - rst_host_n
     - Core side sees the pin, stops, clears the core engine and drops its
       active flag
     - CLK_CORE
     - 5 x 8.333 ns = 42 ns
   * - rst_host_n
     - Host side sees the flag and asserts its reset
     - CLK_HOST
     - 3 x 20 ns = 60 ns
   * - rst_host_n
     - TAP copy of the cleared core engine, as above
     - TCK
     - 400 ns
   * - trst_n
     - Own ``reset_sync``, TAP, instruction and boundary-scan registers, status
       synchronizers
     - TCK
     - Asynchronous
   * - trst_n
     - Memory test request, two-flop synchronizer in the core engine
     - CLK_CORE
     - 3 x 8.333 ns = 25 ns

The chains of a functional reset run one after the other. rst_core_n needs
100 + 25 + 400 = 525 ns until the TAP drops its request, and the core engine's
copy of that request takes 25 ns more, so 550 ns. rst_host_n needs
42 + 400 + 25 = 467 ns, since its own assertion (42 + 60 = 102 ns) runs beside
the TAP chain. The minimum length of both functional resets is therefore
560 ns, which is 28 CLK_HOST periods. The TAP terms assume TCK at 10 MHz. With
a slower TCK each of its three periods and the request edge scale with it, so
the minimum becomes 160 ns plus four TCK periods. trst_n needs only 25 ns by its
own chains (120 ns with the 40 ns shift clocks) and is given 560 ns as well, so
560 ns is the length of every reset, alone or together.

A functional reset pulse shorter than the minimum is outside this
specification. In particular a pulse that the other domain sees but that ends
before that domain's stop has crossed back can clear one side of the crossings
and not the other.

The chains need their clocks running only for the copies to settle. If TCK is
stopped during a functional reset, the core engine keeps its ready low until it
has seen the request low, so the TAP drops a request left over from before the
reset as soon as TCK runs, and no test can start in between. A stopped TCK
therefore does not make a longer reset necessary. CLK_CORE and CLK_HOST must
both run for the whole functional reset and for the two release edges of each
``reset_sync``.

Data formats
------------

Positions are 32-bit two's complement in nm, which covers about plus or minus
2.1 m. The parameter u is a 32-bit unsigned fraction, and knots share its format.
Both are compared and subtracted modulo 2^32, as a signed difference. The host
renumbers knots as it streams, and a channel's live knot window (k_(s-2) to
k_(s+3)) must span less than 2^31, so a long program keeps the full resolution in
every span. The formats that the host writes besides these are:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Quantity
     - Format
     - Range
   * - Feed
     - Unsigned Q16.16, nm per tick
     - Up to 65,535 nm per tick (125 m/min)
   * - FEED_SCALE
     - Unsigned Q1.15
     - 0 to 1.99997
   * - Chord tolerance
     - Unsigned 16 bits, nm
     - Up to 65.5 um

The weighted control points, the weights and every format inside the evaluator
are given in Curve evaluation, and those of the step arithmetic in Stepping.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - Unit
     - Instance
     - Domain
     - Function
   * - Host port
     - u_host_port
     - CLK_HOST
     - Parses packets, writes port A of nine SRAMs, keeps the host-side
       registers, counts the servo tick, and passes register accesses and ring
       pointers to the core
   * - Channel sequencer
     - u_chan_seq
     - CLK_CORE
     - Starts on each synchronized tick, runs channels 0 to 5 in turn, holds each
       channel's state and writes the frame. It contains the step arithmetic and
       the feed limiter.
   * - Step arithmetic
     - u_step_math
     - CLK_CORE
     - One 33 x 33 signed multiplier and two radix-4 divide and square-root
       units, shared by the Taylor step, the corrections and the limiter
   * - Feed limiter
     - u_feed_limit
     - CLK_CORE
     - Limits the feed from the curvature and the chord tolerance
   * - Curve evaluator
     - u_curve_eval
     - CLK_CORE
     - Span unit, basis unit and point evaluator
   * - Span unit
     - u_span_unit
     - CLK_CORE
     - Finds the span of u over the whole knot window, forward or back over
       every knot that u has passed, repeated knots included, and forms the knot-difference ratios on entry in a
       bank of dividers. A zero divisor never reaches a divider.
   * - Basis unit
     - u_basis_unit
     - CLK_CORE
     - Cox-de Boor for the cubic: four basis values with first and second
       derivatives against t
   * - Point evaluator
     - u_point_eval
     - CLK_CORE
     - LANES multiply-accumulate lanes (32 x 24 bits, three stages) over the four
       control points in six homogeneous coordinates, weight terms first, then
       the quotient rule
   * - Setpoint port
     - u_sp_port
     - CLK_HOST
     - Sends frames from the setpoint buffer and read responses
   * - Memory test
     - u_mbist_core, u_mbist_host
     - CLK_CORE, CLK_HOST
     - March C- engines for port B and port A, with a comparator beside each
       macro
   * - TAP
     - u_jtag_tap
     - TCK
     - IEEE 1149.1 controller and boundary-scan register

LANES is a parameter of ``nurbs_core`` from 2 to 4. The plan assumed 3, but the
design is built with 2, because at every lane count the first syntheses gave
more than the 32,000-cell estimate and two lanes come nearest to it.

The servo tick lasts 1,562 or 1,563 CLK_HOST cycles, which is never less than
3,740 CLK_CORE cycles while both oscillators are within 0.1% of their nominal
frequency. A channel must finish within 560 cycles at three lanes (176 for the
Taylor part and 3 x 128 for the corrections), so six channels take at most 3,360
cycles. At two lanes the bounds are 140 and 608, and six channels take 3,648. The
cycle schedules follow in the two sections below.

.. include:: spec_evaluation.rst

Stepping
--------

Sequencer and step arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. include:: spec_stepping.rst

Memories and rings
------------------

Every memory is an ``RM_IHPSG13_2P`` macro behind ``sram_2p_512x32`` or
``sram_2p_256x32``. Port A is always the host side on CLK_HOST and port B the
core side on CLK_CORE. A_DLY and B_DLY are tied high and the bit masks are all
ones.

.. list-table::
   :header-rows: 1
   :widths: 20 14 33 33

   * - Instance
     - Macro
     - Port A (CLK_HOST)
     - Port B (CLK_CORE)
   * - cp_mem0 to cp_mem5
     - 512x32
     - Host writes wX, wY, wZ, wA, wB and w
     - Point evaluator reads
   * - knot_mem
     - 512x32
     - Host writes knots
     - Span unit and sequencer read
   * - seg_mem0, seg_mem1
     - 256x32
     - Host writes the feed and the second descriptor word
     - Sequencer reads
   * - sp_buf
     - 256x32
     - Setpoint port reads
     - Sequencer writes frames

A read of a 512x32 wrapper takes two cycles: the address goes in at edge n, the
macro output follows edge n+1, and a capture register inside the wrapper presents
the data from edge n+2 until the next read. A read of a 256x32 wrapper takes one
cycle, because its output is used directly.

Rings and pointers
~~~~~~~~~~~~~~~~~~

Each channel has three rings, set by its ring registers: knots in knot_mem,
control points in cp_mem0 to cp_mem5 at the same slot in all six, and descriptors
at the same slot in seg_mem0 and seg_mem1. Each side of a ring keeps two things: a
slot counter that wraps at the ring's length and gives the memory address (base
plus slot), and a free-running count of the entries that it has written or
released. Only the counts cross between the clocks, in Gray code.

A Gray code changes one bit per step only when it runs over its full binary range.
A counter that wrapped at the ring's length (42 descriptors, for example) would
change several bits at the wrap, and a synchronizer could capture a mixture of the
old and new values. So the counts run free and the slot counters, which never
cross, do the wrapping. The counts are one bit wider than the largest ring (10
bits for knots and control points, 9 for descriptors, 4 for the eight setpoint
frames), so that their difference modulo 2^n tells a full ring from an empty one.
When a ring is set up, both slot counters restart at its base while the counts
run on, so each side's slot stays the count since setup modulo the ring length.
An empty ring is one whose two counts are equal. A release that moves the count by
more than one entry is made one Gray step per cycle, so every crossing count
changes at most one bit per cycle.

The host side computes the free slots as the ring length less the difference
between its write count and the synchronized release count. The core side sees a
new descriptor through the synchronized write count, and the host writes a
descriptor only after its knots and control points, so the core never reads a slot
that port A is writing. Port A never writes a slot that the core may still read,
because such a slot is not free until its release count has crossed.

The setpoint buffer holds eight frames of 32 words at address {frame[2:0],
word[4:0]}. The core's frame write count and the port's read count are 4-bit Gray
counts. The core writes a frame only if fewer than eight are unread and advances
its count after the status word, so the port never sends a frame that is still
being written.

Crossings
---------

Every crossing between CLK_HOST and CLK_CORE starts from a flop in the sending
domain and goes through a ``sync_bit`` (two flops) in the receiving domain. Each
crossing path has a set_max_delay of 8.333 ns (one period of the faster clock)
with the clock latency ignored and hold cut, so the bits of one bus arrive within
one receiving cycle of each other. The receiving side converts each synchronized
Gray pointer to binary in a register stage of its own, and registers the
selection of one channel's count before any compare or add. The added latency
only delays a fill level or a release by a cycle.

.. list-table::
   :header-rows: 1
   :widths: 32 14 30 24

   * - Crossing
     - Direction
     - Scheme
     - Bound
   * - Register request (reg_req_toggle with the held packet unit, address,
       opcode and data)
     - Host to core
     - Toggle, data held until the acknowledge returns
     - Data stable 2 cycles before the toggle is seen
   * - Register acknowledge (reg_ack_toggle with read data)
     - Core to host
     - Toggle, data held until the next request
     - As above
   * - Servo tick (tick_toggle with tick_seq)
     - Host to core
     - Toggle, data held for the whole tick
     - One toggle per 1,562 cycles
   * - Ring write counts (knot, control point, descriptor)
     - Host to core
     - Gray, free-running, 10, 10 and 9 bits per channel
     - One bit change per host cycle
   * - Ring release counts
     - Core to host
     - Gray, as above
     - One bit change per core cycle
   * - Frame write count (sp_wr_gray)
     - Core to host
     - Gray, 4 bits
     - One change per frame
   * - Frame read count (sp_rd_gray)
     - Host to core
     - Gray, 4 bits
     - One change per frame
   * - Channel running, done, starved and error
     - Core to host
     - Independent levels, each from its own register, events made from
       synchronized edges
     - Each bit is a level on its own
   * - Setpoint overflow (sp_overflow_toggle)
     - Core to host
     - Toggle
     - At most one per tick
   * - Ring errors (ring_error_toggle, one per channel)
     - Host to core
     - Toggle
     - At most one per data packet
   * - Functional reset pins (rst_core_n into CLK_HOST, rst_host_n into
       CLK_CORE)
     - Pin to the other domain
     - Level
     - Held for at least the minimum reset length
   * - Active flags of the reset handshake (core_active, host_active)
     - Both ways
     - Level, changes only with the other domain's reset pin
     - Held for a whole reset
   * - Memory test, core engine to host engine (park, march and clear
       requests and their acknowledges)
     - Both ways
     - Level request and acknowledge
     - Each level held until answered
   * - Memory test request (bist_req)
     - TCK to core
     - Level request
     - Held until the acknowledge
   * - Memory test ready, acknowledge, busy and result
     - Core to TCK
     - Levels, result held while done is high, and registered in the TAP
       on the same TCK edge as its copies of done and busy
     - Result stable 2 TCK cycles before it is captured

A stop clears both ends of every crossing between CLK_HOST and CLK_CORE on a
clock edge of their own domain (section Resets). The two flops inside a
``sync_bit`` are not cleared by a stop. They hold the other side's cleared value
before the stopped side resumes, because the other side clears its end when it
enters reset, and raises the active flag that the stopped side waits for only
several cycles later.

The boundary-scan cells sample the host and setpoint pins, and the registers
behind the output pins, at a TCK edge unrelated to CLK_HOST. The registers are
bounded like the crossings above. In EXTEST a pin driven at Update-DR is
captured at Capture-DR at least half a TCK period later, so the paths between
the pins and the boundary-scan cells are bounded to 50 ns less the pin's own
budget.

Floorplan, pads and clocking
----------------------------

Pads
~~~~

The die is square. Every side holds its signal pads and supply pads between two
corner cells, with the clocks in the middle of the north side. The host port is on
the west side and the setpoint port on the east side, so that each strip of logic
faces its own pins.

.. list-table::
   :header-rows: 1
   :widths: 12 52 24 12

   * - Side
     - Signal pads
     - Supply pads
     - Total
   * - West
     - host_data[15:0], host_valid, host_ready, host_irq (19)
     - VDD, VSS, IOVDD, IOVSS
     - 23
   * - East
     - sp_data[15:0], sp_valid, sp_ready, fault (19)
     - VDD, VSS, IOVDD, IOVSS
     - 23
   * - North
     - clk_core, clk_host, tck, tms, tdi, tdo, trst_n (7)
     - 2 each of VDD, VSS, IOVDD, IOVSS
     - 15
   * - South
     - rst_core_n, rst_host_n, scan_en, test_mode (4)
     - 2 each of VDD, VSS, IOVDD, IOVSS
     - 12

The twelve core supply pads are the only feed of the core ring. Inputs are
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The order along each side
is set in the pad ring script:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Side, direction
     - Pads in order
   * - West, south to north
     - host_data[0] to [3], IOVDD, host_data[4] to [8], VDD, VSS, host_data[9] to
       [13], IOVSS, host_data[14], host_data[15], host_valid, host_ready, host_irq
   * - East, south to north
     - sp_data[0] to [3], IOVDD, sp_data[4] to [8], VDD, VSS, sp_data[9] to [13],
       IOVSS, sp_data[14], sp_data[15], sp_valid, sp_ready, fault
   * - North, west to east
     - IOVDD, tck, tms, tdi, VDD, VSS, clk_core, IOVSS, clk_host, VDD, VSS, tdo,
       trst_n, IOVDD, IOVSS
   * - South, west to east
     - IOVDD, VDD, VSS, rst_core_n, rst_host_n, IOVSS, IOVDD, scan_en, test_mode,
       VDD, VSS, IOVSS

An IOVSS pad stands between the two clock pads to keep them apart.

Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~

The RM macros have every signal pin on one long edge (the south edge in R0, from
the macro LEF) and their supply pins as vertical Metal4 stripes over the whole
height. They are placed in five rows of two columns, with pin edges facing the
logic channels and the backs of the rows against each other.

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 38

   * - Row (north to south)
     - Macros (west, east)
     - Orientation
     - Pin edge faces
   * - R1, at the north core edge
     - knot_mem, seg_mem0
     - R0
     - C1 below
   * - R2
     - seg_mem1, sp_buf
     - MX
     - C1 above
   * - R3
     - cp_mem0, cp_mem1
     - R0
     - C2 below
   * - R4
     - cp_mem2, cp_mem3
     - MX
     - C2 above
   * - R5
     - cp_mem4, cp_mem5
     - R0
     - C3 below

Each column is as wide as the wider macro (702.83 um), so the two columns take
1,405.66 um. A vertical spine of 120 um separates them, and the rest of the
2,000 um core width gives a strip of (2,000 - 1,405.66 - 120) / 2 = 237.2 um on the
west and on the east. Each macro keeps a halo of 40 um on its pin edge and 20 um
on the other edges, counted inside the channels, spine and strips.

The pin-edge halo holds one antenna diode (sg13g2_antennanp) for each SRAM
input, on the free sites nearest the pin, and its placement blockage is cut
around them. Each gate that an SRAM output drives has a diode within 25 um as
well. The router's antenna check sees no metal or gate inside a macro, so
these diodes are placed whatever it reports, and ``make check-macro-diodes``
holds the final database to this rule.

The rows take 4 x 219.77 + 136.97 = 1,016.1 um of height (R2 holds the two
256x32 macros). R2 and R3, and R4 and R5, stand back to back with their two 20 um
halos between them, so the gaps take 2 x 40 um. That leaves
2,000 - 1,016.1 - 80 = 903.9 um for the three channels. The channels run the full
core width between the macro rows and merge with the strips at both ends.

.. list-table::
   :header-rows: 1
   :widths: 8 36 12 14 14 16

   * - Channel
     - Contents
     - Cells
     - Cell area
     - Height
     - Row fill
   * - C1
     - Span unit, sequencer control
     - 3,800
     - 0.080 mm\ :sup:`2`
     - 200 um
     - 33%
   * - C2
     - Point evaluator, basis unit, step arithmetic, fed directly by cp_mem0 to
       cp_mem3
     - 14,600
     - 0.285 mm\ :sup:`2`
     - 443.6 um
     - 39%
   * - C3
     - Channel state, capture registers of cp_mem4 and cp_mem5, core-side memory
       test
     - 6,000
     - 0.234 mm\ :sup:`2`
     - 260 um
     - 53%

The cell areas count each flop at 63.5 um\ :sup:`2` and each other cell at
14.5 um\ :sup:`2` (about 500 flops in C1, 1,500 in C2 and 3,000 in C3). The row
fill is the cell area over the channel's width of 2,000 um times its height less
the pin-edge halos (80 um for C1 and C2, 40 um for C3). At 60% fill the channels
would need 147, 318 and 235 um. C1 and C3 are set to 200 and 260 um, and C2 takes
the remaining 443.6 um, because the evaluator's fill sets the timing. All of
these figures are estimates until trial synthesis gives each unit's area, and no
channel's rows may then be more than about 60% full.

These heights were derived for the planned 2,000 um core. The built core
(section Area and die) is 2,660 um wide and 2,661 um tall, so the strips are
567 um wide, C1 and C3 keep 200 and 260 um, and C2 takes the remaining
1,105 um.

The west strip holds the host port, the host-side memory test engine and the
boundary-scan cells of the west pins. The east strip holds the setpoint port and
the east boundary-scan cells. The data of
cp_mem4 and cp_mem5 is captured in C3 and reaches C2 through the spine, and soft
placement blockages keep the mouths of the spine clear for it and for the clock
trunks.

Clock trunks
~~~~~~~~~~~~

CLK_HOST must reach every sink, the ten A_CLK pins included, within 3.5 ns of its
pad at the slow corner with the late derate. A buffered trunk on Metal4 and Metal5
runs from the north pad down the spine, with branches into each channel and into
both strips. The trunk is built by script before clock tree synthesis, which then
builds only the leaf clusters. CLK_CORE gets a trunk of the same shape with its
own buffers, and TCK a small tree below the north pads.

Power grid
~~~~~~~~~~

The grid has Metal1 rails on the cell rows and a mesh of 2.2 um straps at 75.6 um
pitch on TopMetal1 and TopMetal2, with a 5 um core ring on the two top metals fed
only from the twelve core supply pads. Over each macro, Metal5 straps (2 um at
12 um pitch) cross its Metal4 supply stripes and connect them to TopMetal1. Signals route on Metal2 to Metal5. Decap covers at least 4%
of the row area in every 200 um square, and a cluster of spare gates with one
spare flop lies within 150 um of every flop.

Sizes and margins
-----------------

Area and die
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Area
     - Source
   * - Seven 512x32 macros, 7 x 685.49 x 219.77 um
     - 1.0546 mm\ :sup:`2`
     - Macro LEF
   * - Three 256x32 macros, 3 x 702.83 x 136.97 um
     - 0.2888 mm\ :sup:`2`
     - Macro LEF
   * - 5,500 scan flops at 63.5 um\ :sup:`2` (``sg13g2_sdfrbpq_1``)
     - 0.349 mm\ :sup:`2`
     - Estimate
   * - 26,500 other cells at 14.5 um\ :sup:`2` mean
     - 0.384 mm\ :sup:`2`
     - Estimate
   * - Clock tree and repair buffers
     - 0.04 mm\ :sup:`2`
     - Estimate
   * - Total
     - 2.116 mm\ :sup:`2`
     - 

At 53% utilization (cells without fill and decap, plus macros, over the core
area) this estimate needs 2.116 / 0.53 = 3.99 mm\ :sup:`2`, a core of 2,000 x
2,000 um. The synthesized design is larger, so the core is sized again from
the trial synthesis (run synth-3) with the same rule.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Area
     - Source
   * - Ten macros, as above
     - 1.343 mm\ :sup:`2`
     - Macro LEF
   * - 14,364 flops and 80,453 other logic cells, buffers aside
     - 1.432 mm\ :sup:`2`
     - Synthesis, run synth-3
   * - Scan flops, 14,364 x 15 um\ :sup:`2` more than a plain flop
     - 0.215 mm\ :sup:`2`
     - Cell areas
   * - Spares, tree and repair, 15% of the logic
     - 0.247 mm\ :sup:`2`
     - Run route-1
   * - Total
     - 3.237 mm\ :sup:`2`
     - 

The core needs 3.237 / 0.53 = 6.11 mm\ :sup:`2`. The back-end trial of run
route-1 ended 3.5 points above its estimate, so the core was first given 6%
more (2,550 um square). The first routed chip on it (run route-3) ended at
54.9%, that is 3.567 mm\ :sup:`2` of cells and macros, before repair at global
route and the shift mode's hold buffers. The core now runs from (349.92,
351.54) to (3,009.60, 3,012.66) um on the site grid, which is 2,659.68 x
2,661.12 um (7.078 mm\ :sup:`2`), where route-3's cells and macros would fill
50.4%. Run route-4 ended at 51.9%, and run route-5 at 52.4%. The macro columns and the spine keep their
widths, so the strips grow to (2,660 - 1,405.66 - 120) / 2 = 567 um and the
channels take 2,661 - 1,016.1 - 80 = 1,565 um of height.

This change of the floorplan came from trial synthesis, as the plan foresees
for the channel heights, but it also changes the core and die sizes of the
plan. It is checked against the same floorplan rules (check-floorplan), and
its effect on the clock insertion and the IR drop is row C6 of the design
review.

The pad ring sits inside a 70 um seal ring zone and a 70 um bond pad zone (the
SG13G2 platform settings IO_SEALRING_OFFSET and IO_BONDPAD_SIZE), and the pads
(``sg13g2_IOPadIn`` and the others) and corners (``sg13g2_Corner``) are 180 um
deep. With 30 um between the pad ring and the core for the core ring, the die is
2,660 + 2 x (30 + 180 + 70 + 70) = 3,360 um square. Between the corners each side
has 3,360 - 2 x (140 + 180) = 2,720 um, and the longest side needs 23 x 80 =
1,840 um.

SRAM read path
~~~~~~~~~~~~~~

The macro read is the longest path on CLK_CORE. The figures come from the slow
Liberty views of the two macros and of ``sg13g2_stdcell`` at 1.08 V and 125 C.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item (512x32, port B)
     - ns
     - Left
   * - Period
     - 8.333
     - 8.333
   * - Setup uncertainty, 3%
     - 0.250
     - 8.083
   * - B_CLK to B_DOUT, worst table entry (6.555 to 6.864)
     - 6.864
     - 
   * - Late derate 5% on it
     - 0.343
     - 0.876
   * - DOUT to capture register, within 100 um (estimate)
     - 0.020
     - 0.856
   * - Setup of ``sg13g2_sdfrbpq_1`` (data slew 0.08 ns, clock slew 0.2 ns)
     - 0.300
     - 0.556
   * - Derate on the clock paths below their common point (0.5 ns, estimate)
     - 0.050
     - 0.506

The 0.5 ns margin allows no logic between DOUT and the register, so every DOUT
bit of a 512x32 goes straight into a capture register inside its wrapper, placed
within 100 um of the pin. Clock tree synthesis may clock the capture registers up
to 0.3 ns after their macro's B_CLK as useful skew, inside the 0.6 ns skew limit.
The 256x32 has B_CLK to B_DOUT of 5.255 to 5.567 ns, or 5.845 ns with the derate,
which leaves 2.24 ns for the setup and the logic after the pin. Port A is read at
20 ns in the func mode and at 8.333 ns in the bist mode, where the same capture
registers apply.

CLK_HOST insertion
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - ns
     - Source
   * - ``sg13g2_IOPadIn`` pad to p2c, rising, up to 0.24 pF
     - 0.37
     - IO Liberty, slow
   * - Trunk from the north pad down the spine to the branch ends, about 3 mm
       buffered on Metal4 and Metal5
     - 1.60
     - Estimate
   * - Leaf clusters
     - 0.60
     - Estimate
   * - Sum
     - 2.57
     - 
   * - With the 5% late derate
     - 2.70
     - Against 3.5

The margin is 0.8 ns. The pad input falls much more slowly than it rises (0.68 to
2.65 ns falling), but every CLK_HOST sink uses the rising edge, so the falling
delay only shortens the low phase. The low phase left at 120 MHz in the bist mode
(at least 1.6 ns) is above the 0.4 ns minimum pulse width of the macro clock
pins. The trunk and leaf figures
must be confirmed by the insertion report after clock tree synthesis.

Port budgets
~~~~~~~~~~~~

.. list-table:: Output, sp_data and the other CLK_HOST outputs
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - ns
     - Source
   * - CLK_HOST insertion, late
     - 2.70
     - Above
   * - Clock to Q, ``sg13g2_sdfrbpq_1`` (clock slew 0.17 ns, 39 fF)
     - 0.54
     - Cell Liberty, slow
   * - Buffers and wire to the pad
     - 0.50
     - Estimate
   * - ``sg13g2_IOPadOut16mA`` at 8 pF (rising, input slew 0.17 ns)
     - 3.96
     - IO Liberty, slow
   * - Late derate 5% on the data path
     - 0.25
     - 
   * - Sum
     - 7.95
     - 
   * - Available: 20 - 8 - 0.6
     - 11.40
     - Margin 3.45

The pad slews 3.1 ns into 8 pF, and its Liberty max_capacitance (2.1 pF) is below
the board load, so the outer pad pins are exempt from the capacitance check with
this reason.

.. list-table:: Input, host_data and host_valid
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - ns
     - Source
   * - Input delay
     - 10.00
     - 
   * - ``sg13g2_IOPadIn``, falling, pad slew 0.24 ns, 48 fF
     - 0.75
     - IO Liberty, slow
   * - Hold buffers and wire (estimate)
     - 1.50
     - 
   * - Late derate 5%
     - 0.11
     - 
   * - Arrival
     - 12.36
     - 
   * - Required: 20 + 2.44 early insertion - 0.6 - 0.30 setup
     - 21.54
     - Margin 9.2

The hold requirement of 2 ns decides the input path. With no added delay the data
arrives 2.0 + 0.12 (the pad's rising delay at slow, derated early) + 0.02 = 2.14 ns
after the edge, but the capturing clock arrives 2.70 + 0.05 = 2.75 ns after it.
About 0.6 ns of hold buffering is therefore needed on each host input at the slow
corner, and up to 1.4 ns if the insertion reaches its 3.5 ns limit. At the fast
corner the pad takes 0.05 ns and both the clock tree and the buffers shrink to
roughly 0.45 times, so the slow corner sets the buffering. Both figures are
estimates until the routed database is timed.

The JTAG pins have 45 ns on every path. TDI and TMS are captured on the rising
edge of TCK and TDO launched on the falling edge, and none of these paths comes
near the budget.

IR drop
~~~~~~~

The static IR limit is 2% per rail at 1.25 times the workload power. Static drop
scales with current, so the flow holds it as 1.6% at the workload power.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Value
     - Source
   * - Workload power
     - 30 mW
     - Estimate
   * - Core current at 1.2 V
     - 25 mA
     - 4.2 mA per VDD pad
   * - Limit at the workload, 1.6% of 1.08 V
     - 17.3 mV
     - Per rail
   * - Core ring, 5 um TopMetal1 at 0.021 ohm/sq, up to 700 um from a pad
     - 1.5 mV
     - Estimate
   * - TopMetal1 and TopMetal2 mesh to the core centre (2.2 um straps at 75.6 um)
     - 1.2 mV
     - Estimate
   * - Via stacks and Metal1 rails (0.44 um at 0.135 ohm/sq)
     - 1.0 mV
     - Estimate
   * - Total
     - 3.7 mV
     - Margin 13.6 mV

The sheet resistances are those of the SG13G2 technology LEF. The power figure
must be replaced by the one that the workload run's activity gives, and the drop
by the static IR report of the routed database.

Test
----

Every flop outside the TAP is a scan flop. Six chains of equal length (within one
flop) run from host_data[5:0] to sp_data[5:0] in test mode, stitched by placement.
Where a chain passes from one clock domain to the other, a lockup latch
(``sg13g2_dllrq_1``) is inserted. The TAP and the boundary-scan register stay off
the chains, so they keep test access while the chains shift. Each chain leaves
through a mux ahead of its sp_data pad, after the boundary-scan cell, which
selects the chain while test_mode is high and the TAP's instruction is not
EXTEST, so that EXTEST overrides the scan outputs. Placement puts the mux in,
and a stage on the routed chip drives its select (``flow/scan_out_select.tcl``).

The memory test runs March C- at 120 MHz in the bist mode, in this order:

1. On a request from the TAP, the core engine asks the host engine to park the
   host port. The port stops at the next packet boundary with host_ready low,
   once its SRAM writes and its register access have finished. The core engine
   then waits four cycles more, so that the last ring write count has passed
   its synchronizer and decoder.
2. The core engine judges. If any channel is running, armed or stopping, the
   request is refused. BIST_RESULT shows done and refused, the host port is
   released at once, and nothing else changes.
3. Otherwise no channel may start, a tick in progress finishes its frame, the
   host engine parks the setpoint port at a frame boundary and tests port A of
   all ten macros on CLK_HOST, and then the core engine tests port B on
   CLK_CORE.
4. The core side empties every ring and waits until its release pointers have
   reached their counts. The host side then resets its slot counters, sets
   GSTATUS.BIST_LOST and waits four cycles for the pointers to pass its
   synchronizers. Only then is the result marked done.
5. The ports are released when the request falls.

Each BIST_EN changes only with MEN and BIST_MEN low for one cycle before and
after, as the macro's datasheet requires. A test that has been accepted runs to
its end even if the request falls. A reset or stop of either functional domain
ends it at once, drops the BIST pins like a reset, and leaves done low.

The metal-only ECO makes fault also assert on a setpoint-buffer overflow. It uses
the sticky overflow bit that exists before the ECO, an inverter and a mux of the
spare cluster nearest the fault logic, and new wiring on metal only, so the base
layers of the two GDS files XOR empty. A lone OR gate is not enough, because
fault must stay low while the host side is stopped.

RTL freeze
----------

The RTL was frozen at commit ``cf5c276``, and runs route-4 to route-9 were
built from it. On route-4's final netlist the sign-off checks rtl, equiv and
gatesim passed. A later change of ``rtl/`` needs a reason from a report, a
review or a failing test, and its commit names that reason.

One change has been made since, to ``chan_seq.sv`` alone (commits ``64e781a``
and ``8d7e2b6``), for a reason from a report. Record place-5 read the
unrepaired route of its flow (func, slow corner): 177 of its 255 failing
endpoints started at ``reg_unit_q[0]``, whose decode and multiplexer over the
six channels crossed the SRAM columns three times on the way to the host's
write enables of the channel arrays, and 62 started at ``channel[0]``,
through the multiplexer of the start decision into the writes of
``knot_first``, ``cp_first`` and ``done``. The change keeps every port's
behaviour cycle for cycle:

- The captured unit and address are decoded a cycle ahead into registers, a
  one-hot channel select and five address flags, as the range check of a new
  ring already was. A request is granted at the earliest a cycle after its
  fields are captured, and the assertion ``select_current`` checks at every
  grant that these registers hold the decode of the captured fields. Each
  channel forms its own ring-empty flag and its own write enables from them,
  and the selected channel's flag answers the host.
- Each channel decides its own start from its own flags (the sequencer in
  CH_BEGIN with that channel, not running, a start pending and no march),
  which is what ``start_now`` reads for the selected channel, and then
  writes ``knot_first``, ``cp_first`` and ``done`` from its own counts.

The read path is left as it was: its data register takes the captured
fields in the cycle after the capture, when a decode a cycle ahead would not
yet hold them. The bench passes with the change, coverage and mutants reach
their bars with the same survivors as before (record place-6), and record
place-6 gives its effect on the flow.

A second change mends five faults that tests at the pins found, each with a
bench test or check that fails on the RTL before it (record faults-1):

- ``jtag_tap`` takes BIST_RESULT's done and busy on the same TCK edge as the
  result fields (bist run).
- ``chan_seq`` gives R = 0 for an end index below the span, inside a repeated
  knot (curves run, case zero_length).
- ``chan_seq`` and the model bound the chord of every tick and advance u in
  every tick, as section Stepping gives (curves run, cases slow_feeds,
  rest_start and segment_hold, and the model's chord check).
- ``chan_seq`` answers a read of CTRL, STATUS or U during the channel's turn
  with the value before or after the turn (packets run).
- Every clock gate is a ``clock_gate`` instance in the RTL, with scan_en as its
  test enable, and synthesis no longer infers gates (``make
  check-clock-gates``).

A third change mends three faults that tests at the pins found, each with a
bench test that fails on the RTL before it (records faults-2 and faults-3):

- ``chan_seq`` and the model take e - s from -16 to 495, where the second
  change had taken it from -256 to 255 and so ended at once, with no motion,
  every segment that ends 256 or more knots after the span in which it
  starts (curves run, case long_segment).
- The Gray-step assertions of ``host_port``, ``chan_seq`` and ``sp_port``
  hold only while scan_en is low, since with scan_en high every clock gate
  passes the clock and a gated register loads in every cycle (test scan_tap,
  first in the tap run).
- ``nurbs_core`` holds the host side stopped until it sees the core side
  resumed, so that host_ready and sp_valid stay low until both domains have
  resumed, as the interface's Resets section requires (record faults-3, the
  bench's reset window check in every run).

A fourth change touches assertions alone, and the synthesized netlist is
byte for byte the one before it (record faults-4). Every assertion that
checks the inputs or the state of logic behind a clock gate passes while
scan_en is high, as the Gray-step assertions do: the start checks of
``recip_divider`` (divisor nonzero, dividend below the divisor),
``zero_divisor`` of ``div_sqrt_unit`` and ``select_current`` of
``chan_seq``. A shift entered while the channels compute a tick stopped the
RTL at the first of these (test scan_in_tick, second in the tap run). The
BIST_EN assertion of ``mbist`` reads no gated register and is unchanged.

The outline is fixed with the RTL: the die runs from (0, 0) to (3,360, 3,360)
um and the core from (349.92, 351.54) to (3,009.60, 3,012.66) um. The die's
area, 11,289,600 um2, is a goal of the limits (die_area_um2 at most that), and
the core stays sized for 53% utilization at the end of the flow.

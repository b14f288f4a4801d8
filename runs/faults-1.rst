faults-1: five faults at the pins mended in the RTL
===================================================

A simulation of the chip at its pins against the interface and the
specification found five faults. Each is mended at its cause in the RTL, and
each has a test in the project's bench that fails on the RTL before the mend
(commit ``d138292``) and passes after it. No layout has been built from the
mended RTL yet, so every layout figure in the README is still that of
``route-10``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Fault
     - Cause
     - Mend
     - Test, and how it failed before
   * - BIST_RESULT showed done without pass for one TCK cycle
     - ``jtag_tap`` formed done from ``done_sync & ~pending`` while the pass
       and failure fields were loaded a TCK edge later
     - done and busy are registered on the same TCK edge as the fields
       (commit ``ccb534f``)
     - bist run, ``bist_done_edge``: captures every six TCK cycles at 147 ns
       in six marches, one per phase. Before: ``phase 4: BIST_RESULT captured
       done without pass 995 TCK cycles after the request``
   * - A zero-length segment inside a repeated knot moved the channel past its
       end
     - ``chan_seq`` and the model read e - s modulo 512, so an end index below
       the span read a released knot slot
     - e - s is signed from -256 to 255, and a negative one gives R = 0
     - curves run, case ``zero_length``. Before: ``tick 3: channel 0 U
       0xfa7fa361 passed the end of segment 2, k7 = 0xfa7e2c10``
   * - The corrections could move the tool millimetres in one tick, or hold a
       running channel
     - a factor 1 - x k / 2 at or below 0 gave a zero step, a zero chord gave a
       saturated Newton step cut to R, a negative projection clamped the
       offset to 0, and the third correction was accepted whatever its chord
     - the factor limited to [1/2, 3/2], a first step of at least one LSB,
       power-of-two scales for a long chord and without a forward projection,
       offsets in [1, R], the third correction accepted within 2 V^2 and
       otherwise a fallback point (the specification, section Stepping)
     - curves run, cases ``slow_feeds``, ``rest_start``, ``segment_hold``,
       with bounds that rest on no model. Before: ``channel 0 moved 8868935
       nm from P0 in one tick, above 2.0 V + 1 = 2001.0 nm`` and ``channel 0
       running has held its position for 4 ticks``
   * - A read of U, STATUS or CTRL during the channel's turn could return a
       value from part-way through it
     - the turn set RUNNING and cleared STARVED and the errors as it began,
       and wrote the start's k3 into U, while reads of that channel were
       granted and took the live registers
     - reads of that channel's CTRL and STATUS take a copy of its status bits
       made as the turn begins (RING_ERROR and WRITE_REFUSED from the host
       side still show), and U is written once, at the turn's end (commit
       ``793ccc1``)
     - packets run, ``reads_during_turns``. Before: ``knot error, pass 2:
       read 29 of channel 1 STATUS ... gave 0x00000001, neither 0x00000010
       before nor 0x00000010 after``
   * - The clock gates were inferred by synthesis, behind no wrapper
     - ``flow/synth.tcl`` ran the Yosys clockgate pass
     - every gate is a ``clock_gate`` instance in the RTL with scan_en as its
       test enable, and the pass is gone
     - ``make check-clock-gates`` (in CI after synthesis). Before: ``FAIL
       clock gates: 296 of 296 gates break the rule``

Stepping
--------

The corrections now stop in a bounded place. A long chord (E < 0 with
\|E\| at least about 2 V^2) scales the offset by the nearest power of two,
through the multiplier and the shared scaler at step 24, and so does a
correction without a forward projection (doubled or halved). The third
correction is accepted within a squared chord of 2 V^2, and otherwise the
tick ends at its fallback: the last short chord, else the smallest offset.
The cycle schedule is unchanged (63 Taylor cycles, 17 and 30 per
correction). The model and the RTL matched frame for frame on every bench case
and on seven scratch cases (the four reported inputs and three random
six-channel programs with fallbacks), run in the bench and not committed.

``python3 model/nurbs_model.py`` now checks every tick of four random
six-channel programs (polynomial and rational, 2,856 ticks) against a chord of
1.415 V + 1/8 nm plus the evaluator's step (\|C'\| 2^-22) and the frame
rounding, and that u advances: no chord over its bound, no tick with u held,
one tick at a short fallback. With the old correction rule put back into the
same model, the check reported one chord over its bound (6,526 nm against
3,555 nm).

A first form accepted the third correction within 5 V / 4 ((5 V / 8)^2 kept in
a register) and limited each Newton step to a factor of four. Synthesis gave
it 99,103 logic cells. The factor-of-four limits changed no tick but one
fallback on eight random programs and the reported inputs, so they were taken
out with the 5 V / 4 square, which gave 96,951.

Cells and timing
----------------

Logic cells of ``make synth`` (buffers, ties, pads and macros aside) against
the sign-off's bar of 96,000:

.. list-table::
   :header-rows: 1

   * - RTL
     - logic cells
     - flip-flops
   * - ``d138292``, before the mends
     - 95,258
     - 14,375
   * - ``727a735``, stepping, first form
     - 99,103
     - 14,809
   * - ``418377f``, stepping, second form
     - 96,951
     - 14,653
   * - ``0c07bbc``, with the RTL gates of every module but ``chan_seq``
     - 96,825
     - 14,649
   * - ``6a1b912``, every fault mended and every gate in the RTL (328)
     - 96,952
     - 14,655

The last count is 952 cells over the bar, and the size check has not run on
it (it needs a layout's sign-off), so it is listed in ``signoff/pending``. The
fallback point alone costs about 1,100 cells: a synthesis of the sequencer
without it gave 1,145 fewer.

The adders are mapped as Kogge-Stone trees (``flow/synth.tcl``). Mapped the
Yosys default way, the chip of ``418377f`` came to 91,288 logic cells, and with
Kogge-Stone kept only for adders of 40 bits and more to 91,660. Placed (make
place, 5 and 6 threads), the stepping's first form ``727a735`` gave:

.. list-table::
   :header-rows: 1

   * - Adders
     - first timing repair, start
     - end
     - second repair, end
   * - Kogge-Stone
     - -1.103 ns on 317 endpoints
     - 0.000 ns
     - 0.000 ns
   * - Yosys default
     - -1.450 ns on 377 (``u_chan_seq.sum3_magnitude``)
     - -0.175 ns on 11
     - +0.002 ns

Both close at placement, so the cost of the cheaper mapping shows only after
routing, which was not run. The placement of the 40-bit form was stopped
before its repair. The mapping is left as it is for now. Placement of
``0c07bbc`` (Kogge-Stone) started its repair at -1.184 ns on 412 endpoints
(worst into ``u_chan_seq.taylor`` through the unrepaired buffering of the
channel select) and ended at +0.007 ns; its global route, with the tree fix
below, started the repair at -0.662 ns on 91 endpoints (worst again into
``u_chan_seq.taylor``) and was stopped there.

The tree stage on that placement stopped with ``[ERROR CTS-0056] Error when
finding -clk_nets in DB``: the RTL gates' clock nets have names with escaped
brackets, which a Tcl list braces. ``flow/clock_trunk.tcl`` now passes the
names as one string (commit ``d0ff4a7``), and the tree builder then ran.

Checks
------

CI's steps on a clean clone of ``6a1b912`` with an empty HOME passed in
1,812 s: the bench 17 of 17 (its runs took 141 s in all, against about 58 s
before the clock gates were simulated), coverage 99.15% of lines and 98.41% of
branches, mutants 26 of 30 and 17 of 20 in control logic, the clock gate check
on 328 gates and its fault, the floorplan check and its faults, and the early
check. Two survivors are new (the README lists all seven). On its own commit
(``d526c98``), ``make power-up-fault`` made the bench fail on a copy of the
RTL with sp_valid high until the ninth clk_host edge of power-up.

Not run: no layout was built from the mended RTL, so gatesim, equiv, rtl,
structure, crossings, the size check and every layout check wait for the next
full build.

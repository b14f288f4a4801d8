faults-2: a long segment and the Gray-step assertions in scan shift
===================================================================

A simulation of the chip at its pins, after the mends of record faults-1,
found two more faults. Each is mended at its cause (commit ``dc0c3bd``), and
each has a test in the project's bench that fails on the RTL before the mend
(``dc0c3bd~1``) and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Fault
     - Cause
     - Mend
     - Test, and how it failed before
   * - A segment that ends 256 or more knots after the span in which it
       starts ended at once, with no motion
     - ``chan_seq`` and the model took e - s as a signed number from -256 to
       255, so such a segment read as an end below the span and gave R = 0
     - e - s is taken from -16 to 495. An end index lies below the span only
       inside the repeated knot that holds it, which has at most nine
       entries
     - curves run, case ``long_segment`` (300 spans of 2^22 from k3 to k303,
       control points 1,000 nm apart along X, 2,000 nm a tick). Before:
       ``0 of 152 frames matched the model`` and ``STATUS 0x02 with U
       0x40000000 after 0 of 1 segments, expected DONE 0``
   * - The RTL simulation stopped at a Gray-step assertion in scan shift
     - with scan_en high every clock gate passes the clock, so a gated
       register group loads its functional input in every cycle, and the
       host port's three write-pointer assertions read a next value formed
       from the selected channel's count
     - the eight Gray-step assertions behind clock gates (``host_port``,
       ``chan_seq``, ``sp_port``) hold only while scan_en is low
     - test ``scan_tap``, first in the tap run. Before: ``%Error:
       host_port.sv:853: Assertion failed in
       nurbs_chip_tb.dut.u_core.u_host_port.g_ring[0].seg_gray_step`` at
       0.78 us

The model's frames for ``long_segment`` move 2,000 nm a tick (2,001 nm in
four ticks) for 150 ticks and 996 nm in tick 151, and end at x = 151,000 nm
with U = k303 = 0x8B000000, DONE set and RUNNING clear. The curves run also
holds every case to a new rule that rests on no model: after the last frame,
STATUS.DONE is set only if U has reached the end of a segment with LAST. On
the old ``chan_seq`` with case files made by the old model, the frames
matched (that model also stood still at P0) and the run failed on this rule
alone.

``scan_tap`` starts from power-up with both clocks at 40 ns and in phase,
rst_core_n and rst_host_n high, host_data at 0x002A, and test_mode and
scan_en high. It shifts 1,011 cycles in all. While the chains shift it
resets the TAP with TMS, reads IDCODE (0x14E55001), and checks SAMPLE/PRELOAD
and EXTEST, which must drive sp_data[5:0] over the scan outputs. It then
returns to the functional clocks, resets the chip and checks the registers'
reset values. The sign-off allows at most twelve bench runs, so ``+test``
takes a list and the tap run is ``+test=scan_tap,tap``. The sign-off's
Verilator (5.046) keeps immediate assertions on by default, and a failed
assertion fails its run.

The old ``chan_seq`` assertions did not fire in the shift: each of those
registers loads its own count plus one, so the one-bit step holds with the
gate open. They are mended all the same, because the rule they state holds
only while the gate's enable governs the load.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time
   * - sign-off bench (``--only lock,design,bench -j 2``) before the change
     - 17 of 17, curves run 27.1 s
     - 4 min 4 s
   * - the same at ``8084908``
     - 17 of 17, curves run 50.8 s, ``scan_tap,tap`` 1.3 s
     - 6 min 34 s
   * - the same (``--only design,bench -j 2``) on ``9369dbc`` with all of
       ``rtl/`` from ``dc0c3bd~1``
     - FAIL, 15 of 17: the curves run (``frame 1 (model frame 0) word 1:
       0xfffdb610, model 0xfffdbde0``) and the tap run
       (``seg_gray_step``)
     - 374 s of build and runs

Not run here: the mutants, coverage and the gate-level runs, which the
chip's sign-off makes (record route-13). ``scan_tap`` does not judge the
boundary-scan output cells during the shift, and the shift covers only an
idle chip with host_data at 0x002A. The runs of the bench now take about
146 s together, against the sign-off's guidance of 40 s (127 s before).

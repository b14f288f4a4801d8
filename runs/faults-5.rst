faults-5: cycle measurements held to the model
==============================================

A one-cycle change to the correction arithmetic passed every bench run. In
``chan_seq``'s ARITH state an updating correction returns to EVAL_START at
step 28, so that it takes 30 cycles (specification, Stepping, Cycle
schedule). With the return at step 29 it takes 31. The positions do not
change, so every frame still matched the model. Only the measurement
registers of unit 15 show the fault. CHANNEL_CYCLES and TICK_CYCLES grow by
one cycle for each updating correction in the longest turn and tick, while
STEP_CYCLES stays the same, because it takes its count at step 28. The bench
read these registers in the workload run alone and required them to be
nonzero.

The test
--------

The bench change is commit ``4065ede``. After each case that starts from a
core reset (the eleven cases of the curves run, ring42 in the rings run and
the workload), the bench stops the tick between the case's last model tick
and the next one, and requires TICK_COUNT to have moved by exactly the
case's frames. It then reads STEP_CYCLES, CHANNEL_CYCLES and TICK_CYCLES, and
each must equal the case file's ``lanes`` figure for the bench's lane count
(``+lanes``, default 2). The workload run still prints its ``FIGURE`` lines
and checks that a write clears each register. The old message with figures
at three lanes (step 108, channel 468, tick 2720) was stale, because the case
file gives 119, 499 and 2,894 there, and it is replaced by the case file's
figures. No run was added.

The fault was applied to a copy of the worktree (not committed), whose
design file kept only the workload, curves and rings runs.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Case
     - Model, LANES 2
     - RTL of ``9d0b6eb``
     - With the fault
     - Increase
   * - workload
     - 122, 525, 3,050
     - 122, 525, 3,050
     - 122, 527, 3,062
     - 0, 2, 12
   * - rational_arc
     - 122, 516, 548
     - 122, 516, 548
     - 122, 518, 550
     - 0, 2, 2
   * - limiter
     - 122, 403, 435
     - 122, 403, 435
     - 122, 404, 436
     - 0, 1, 1
   * - back_knots
     - 131, 570, 602
     - 131, 570, 602
     - 131, 572, 604
     - 0, 2, 2
   * - slow_feeds
     - 113, 508, 2,818
     - 113, 508, 2,818
     - 113, 510, 2,828
     - 0, 2, 10
   * - rest_start
     - 140, 562, 1,616
     - 140, 562, 1,616
     - 140, 564, 1,622
     - 0, 2, 6
   * - ring42 (rings run)
     - 113, 508, 540
     - 113, 508, 540
     - 113, 510, 542
     - 0, 2, 2

Each cell gives STEP_CYCLES, CHANNEL_CYCLES and TICK_CYCLES. The other six
curves cases match the model on the current RTL and differ by one or two
cycles in CHANNEL_CYCLES and TICK_CYCLES with the fault.

Runs
----

On the current RTL with the new bench, ``signoff run signoff/nurbs_chip.toml
--only lock,design,bench -j 4`` (version 1.6d, 14:36 to 14:43 UTC) printed::

  PASS  bench        17 of 17 items passed, 423 s
          note: the runs took 168 s in all; over 40 s makes gatesim and mutants slow
  figures: bench_step_cycles=122 bench_channel_cycles=525 bench_tick_cycles=3050

with, for example::

  [ 863.00 us] workload: case workload: STEP_CYCLES 122, CHANNEL_CYCLES 525, TICK_CYCLES 3050; model at LANES 2: 122, 525, 3050

The same command with the bench before the change passed 17 of 17 in 418 s
(runs 181 s in all). The three runs that carry the check simulated the same
ticks as before (24, 416 and 126 tick frames) and took 4.2, 60.9 and 17.9 s
(5.7, 64.9 and 18.1 s before).

On the copy with the fault, ``signoff run signoff/nurbs_chip.toml --only
design,bench -j 4`` (16:16 to 16:23 UTC, beside a layout run) failed all
three runs::

  FAIL  bench        0 of 3 items passed, 417 s
  fail run/test=workload: BENCH FAIL, after: [ 862.80 us] workload: ERROR case workload: CHANNEL_CYCLES reads 527, the model gives 525 at LANES 2
  fail run/test=curves,...: BENCH FAIL, after: [1134.72 us] curves: ERROR case rational_arc: CHANNEL_CYCLES reads 518, the model gives 516 at LANES 2
  fail run/test=rings: BENCH FAIL, after: [1524.58 us] rings: ERROR case ring42: CHANNEL_CYCLES reads 510, the model gives 508 at LANES 2

Every frame of every case still matched the model there, and the errors were
only the 26 cycle comparisons (two for each of the 13 cases).

Not done, and weaknesses
------------------------

- Gatesim, coverage and mutants were not run with the new check, and neither
  was the ECO level's bench (``make eco-bench``). The ECO patches still apply
  (``git apply --check eco/*.patch``), the bench patch at an offset of 155
  lines.
- LANES 3 and 4 were not simulated. ``+lanes`` only picks the case file's
  figures, because the bench cannot set the parameter of ``nurbs_core``.
- Cases that do not start from a core reset are not compared: rational_arc
  in the bist run, the second pass of ring42 and the knots case with a late
  descriptor in the rings run.
- The workload's tick is now stopped right after its 24th tick rather than
  after the frame check. The sign-off's power and IR checks read this run's
  activity and were not run again.

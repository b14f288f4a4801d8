coverage-1: line and branch coverage of the twelve runs
=======================================================

``signoff run signoff/nurbs_chip.toml --only design,bench,coverage`` on the
RTL of commit ``cf5c276``, before and after the bench checks of commit
``2d58105``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Bar
   * - Lines
     - 97.59% (3,279 of 3,360)
     - 98.92% (3,302 of 3,338)
     - 90%
   * - Branches
     - 96.14% (1,247 of 1,297)
     - 97.90% (1,259 of 1,286)
     - 90%

The new checks reached the TAP states that were missed, the memory test's
withdrawn request and its wait for a tick, and the span unit's decreasing
knot. Three exclusions in signoff/nurbs_chip.toml take out code that no pin
reaches: the compare-failure decisions of ``mbist_compare`` and ``mbist``,
which need a macro that returns a wrong word, and the sequencer's arm for a
unit other than 0 to 5 and 15, which the host port never forwards. Note that
an exclusion covers every branch point on a matching line.

Still not reached: saturation and zero-curvature arms in the sequencer, the
point evaluator and the feed limiter (25 branch points), default arms of the
memory test's state codes, and the test_mode arms of ``reset_sync`` and
``nurbs_core``, which the bench never drives.

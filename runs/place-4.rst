place-4: CLK_HOST built for the memory test's period
=====================================================

In place-3 the host port's ring select missed the bist mode's 8.333 ns by
2.143 ns. The logic of that path is short (an AND-OR select, then a Gray
decode of eight XOR gates, about 2.9 ns), but the one-hot channel register
fans out to about 300 loads, and the placer had built that fan-out from
chains of up to eight ``sg13g2_buf_1`` cells, 7 ns in all. The flow's
constraints ran CLK_HOST at its functional 20 ns, where that path had 8 ns to
spare, so repair never looked at it.

The flow's constraints (``constraints/flow.sdc``) now take the bist mode's
clocks, so CLK_HOST is built for 8.333 ns. The host and setpoint pin budgets
are moved back by the difference of the periods, which keeps the func mode's
10 ns in and 12 ns out at each pin. The RTL is unchanged.

Two constraint faults that only the modes' constraints showed were fixed at
the same time:

* In func and bist the lockup latches of the scan chains reach the scan-data
  pins of the next domain's flops. The timer does not carry the held scan_en
  into those setup checks, so six such paths missed by 0.45 ns in place-3.
  They are now bounded as crossings (one period of the faster clock, hold
  cut). A plain false path was tried first, and ``signoff run --early``
  failed it, because a crossing must keep a bound.
* The EXTEST paths (pins to boundary-scan capture, update cells and
  instruction to output pins) were bounded to one CLK_HOST period, which left
  4 to 5 ns in the bist mode, less than the pads alone take (up to -4.028 ns).
  They are now bounded to half a TCK period less each pin's budget, since a
  pin driven at Update-DR is captured at Capture-DR at least half a TCK period
  later.

The run is the placement that ``.ci/run`` made on a clean clone of commit
``df07c30`` (LANES 2), on four threads, 26 minutes for the whole CI. Timing at
the slow corner with placement parasitics, ideal clocks, scan flops, clock
gates, 5% OCV and 3% uncertainty:

.. list-table::
   :header-rows: 1

   * - Clock and mode
     - place-3
     - place-4
   * - CLK_CORE, func and bist
     - -0.278 ns (136 endpoints)
     - -0.275 ns (175 endpoints)
   * - CLK_HOST, func
     - met, apart from 6 lockup paths at -0.45 ns
     - met
   * - CLK_HOST, bist at 8.333 ns
     - -2.143 ns (46 endpoints)
     - +0.692 ns (``sp_buf`` read into ``sp_data``)
   * - EXTEST paths, bist
     - -4.028 ns (not reported in place-3)
     - met
   * - shift
     - not run
     - no violation
   * - TNS, all clocks, func
     - -12.1 ns
     - -13.6 ns

The 512x32 read paths (R8) are as in place-3: cp_mem5 A_CLK to its capture
register +0.817 ns in bist, B_CLK to its capture register +0.537 ns in func.
The CLK_CORE misses left are the point evaluator's result into the channel
positions (-0.275 ns, 25 endpoints), the knot memory's read data into the span
unit's knot compare, and the sequencer's channel and register selects into the
per-channel slot counters and ring registers, all within -0.42 ns.

CI's items on the same database::

   PASS utilization: 49.4% (cells 1866909 um2, macros 1343351 um2, core 6497297 um2), band 40..53%
   PASS  sdc          31 of 31 items passed, 90 s
   PASS  constrained  26 of 26 items passed, 90 s
   PASS  exceptions   3 of 3 items passed, 90 s

Not run on this database: the clock trees, routing, hold and the fast corner.

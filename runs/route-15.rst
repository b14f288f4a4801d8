route-15: the current RTL, sizing in two rounds
===============================================

Run route-14 failed the sign-off's setup by 0.021 ns on two endpoints after
its sizing stage's route (record route-14). Commit ``e44a3b5`` runs that
stage twice: ``flow/route_sizing.tcl`` takes its databases from
``SIZING_IN`` and ``SIZING_OUT``, the first round reads the repair stage's
route (``5_route``) and writes ``5_5_sized``, and the second reads the first
round's own route and writes ``6_1_fill``, the final stage's input. Its swap
and DRC reports are named after the round's output.

``make gds NUM_CORES=12`` ran at ``e44a3b5`` from 04:45 to 06:06 UTC in a
copy of route-14's build folder. Every stage up to the repair stage's route
is route-14's (their input stamps matched), so the RTL is ``f5f9aa2``'s.
The sizing stage's inputs had changed, and ``make`` ran both rounds, the
final stage and the GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (minutes)
     - Result
   * - sizing, first round: extraction, session, route
     - 37 (04:45 to 05:22 UTC)
     - the same session as route-14's (-1.011 ns on 43 endpoints before,
       +0.001 ns after; 35 cells swapped, 48 added; 159 nets routed again);
       ``5_5_sized.odb`` is byte for byte route-14's ``6_1_fill.odb``
   * - sizing, second round: extraction, session, route
     - 31 (05:22 to 05:53 UTC)
     - before: func -0.021 ns on 2 endpoints (TNS -0.023 ns), the
       sign-off's figure on route-14, hold 0.063 ns at fast; skew 0.578 ns
       (CLK_CORE) and 0.558 ns (CLK_HOST). Four delay chains ahead of clock
       gates (one ``sg13g2_buf_4`` each) brought the skew to 0.512 and
       0.505 ns; two swaps (``_253722_`` and ``_253732_``, ``sg13g2_inv_1``
       to ``sg13g2_inv_2``) brought func and bist to +0.016 ns; shift 4.691
       ns. 6 cells moved by legalization (farthest 17.34 um), 12 nets routed
       again, 0 violations after one antenna round (1 net, 2 diodes)
   * - final stage, GDS
     - 7.1, 5.1
     - the flow's IR report (default activity, not the workload): 2.11% VDD,
       1.81% VSS

Sign-off and own checks
-----------------------

The chip's sign-off (``signoff run signoff/nurbs_chip.toml --record -j 8``,
version 1.6d, from 06:09 UTC in the checkout of ``e44a3b5``) was stopped at
06:34 UTC, once route-14's gate-level runs had shown the scan-out fault that
this layout shares (record route-14), so that the next layout could build.
By then these checks had passed: lock, design, placement, size, structure,
antenna, grid, crossings (21 of 21), bench (17 of 17), equiv (6 of 6),
parasitics (3 of 3), electrical (28 of 28), slack (60 of 60), corners,
exceptions, constrained, clocks (24 of 24) and sdc. Setup at slow was met
with 0.016 ns at its least (func and bist), the second round's own figure,
so its route of 12 nets lost nothing; hold at fast 0.063 ns at its least.
No other check ran to its end, no own check ran, the ECO's build was stopped,
and no row was recorded.

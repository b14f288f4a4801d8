route-14: the current RTL, one sizing round
===========================================

``make gds NUM_CORES=12`` started at 00:11 UTC on commit ``f5f9aa2``, the
RTL of records faults-2 and faults-3 with the flow of ``3a992b3`` and the
sizing stage of ``2853bc9``, the same flow as route-13. The end of work
stopped it at about 03:22 UTC, while the final stage wrote its reports: the
sizing stage had ended at 03:20 UTC (its log and ``6_1_fill.odb``), and the
final stage had already written ``6_final.odb``, its DEF, netlist and SPEF.

In the next session, in the same build folder (a checkout of ``e94bfaf``,
whose changes since ``f5f9aa2`` are in the Makefile, tests and documents
only, so every stage's input stamp matched), ``make gds NUM_CORES=12`` went
on to the GDS. The final database was then moved aside and ``make gds
NUM_CORES=12`` ran the final stage again in full (468 s, its IR drop and
reports included) and the GDS after it (04:00 to 04:12 UTC). The new
``6_final.odb`` is byte for byte the one written before the stop.

The figures are the flow's, with its extraction scaled as the sign-off
scales it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (minutes)
     - Result
   * - synthesis, floorplan
     - 1.7, 0.3
     -
   * - placement: global, resize, detailed with repair
     - 13.2, 0.8, 2.2
     - +0.002 ns after repair
   * - tree stage
     - 19.1
     - 0.000 ns; clock balance left CLK_CORE at 1.016 ns of spread
       (2.505 to 3.521 ns) and CLK_HOST at 0.718 ns
   * - global route with repair
     - 13.2
     - -0.017 ns, no overflow
   * - detailed route
     - 36.7
     - 0 violations, 0 antenna nets
   * - repair stage: session, route of the repaired placement
     - 14, 52
     - 29 endpoints failing before (-0.356 ns, func, slow); +0.005 ns and
       hold met (0.081 ns, func, fast) after the session; route 0
       violations after two antenna rounds
   * - sizing stage: extraction, session, route of the changed nets
     - 32 in all (02:48 to 03:20 UTC)
     - -1.011 ns on 43 endpoints (TNS -19.24 ns) before; skew 0.936 ns
       (CLK_CORE) and 0.690 ns (CLK_HOST) before, 0.580 ns and 0.564 ns
       after 43 delay chains (45 cells). The session ended at +0.001 ns,
       hold 0.063 ns at fast, skew 0.573 ns and 0.561 ns, with 35 cells
       swapped and 48 added; 67 of the 83 moved by legalization (farthest
       48.56 um); 159 nets routed again, 0 violations after one antenna
       round (5 nets, 9 diodes)
   * - final stage, GDS
     - 7.8, 3.9
     - the flow's IR report, at the flow's default activity and not the
       workload, 2.11% VDD and 1.81% VSS (route-12's: 2.40% and 3.59%);
       the sign-off judges IR drop on the workload. Density fill by
       ``scripts/density_fill.py``

The paths that the repair stage's route lost
--------------------------------------------

The repair session ended at +0.005 ns on its estimates, and the sizing
stage read its route at -1.011 ns (-0.160 ns in route-13). The func paths
were read on ``5_route.odb`` with the sizing stage's extraction
(``5_route.spef``, scaled as the stage scales it) and ``constraints/func.sdc``,
by a scratch script in the build folder that is not part of the flow. The 43
failing endpoints are in ``chan_seq``: ``reg_rdata[0]`` (-1.011 ns), the
ring gates of channel 5 and their clones, ``cp_rd_slot``, ``knot_rd_slot``
and ``seg_rd_slot`` (-0.16 to -0.88 ns), and a few of ``knot_mem``'s read
registers and the BIST's compare registers (-0.01 to -0.27 ns). The worst
path runs from ``cp_wr_count[3]`` through three placement buffers that drive
long routed wires: ``place53408`` (``sg13g2_buf_2`` on 0.478 pF, 1.01 ns and
a 1.51 ns slew), ``place45265`` (``sg13g2_buf_2`` on 0.458 pF, 0.78 ns) and
``place44647`` (``sg13g2_buf_1`` on 0.119 pF, 0.73 ns). These are the same
kind of misses as route-11's (record route-12): placement buffers on nets
that the route of the repaired placement made longer than the repair
session had estimated. The sizing stage met them with 24 swaps in its first
pass, ``place45265`` to ``sg13g2_buf_4`` and ``place44647`` to
``sg13g2_buf_8`` among them.

Sign-off and own checks
-----------------------

The chip's sign-off (``signoff run signoff/nurbs_chip.toml --record -j 8``,
version 1.6d, from 04:12 UTC in the checkout of ``e94bfaf``) ran beside the
own checks and the metal-only ECO's build, with the commands of ``make
signoff``.

- slack failed: setup at slow in func and bist, -0.021 ns on 2 endpoints
  (0.023 ns in all), ``seg_mem0``'s ``B_DOUT[10]`` to
  ``u_mbist_core.compare[7].shallow.u_compare.group_mismatch[2]``, through
  ``wire56764``, ``wire56763`` (``sg13g2_buf_4`` on 410 fF, 0.47 ns, 0.65 ns
  slew) and ``wire56762`` (0.66 ns on that slew). The sizing stage's session
  had read +0.001 ns with its new nets timed without wires; the route of its
  159 nets took the rest.
- routing open on its top layer item alone (the same 49 bond pads on
  TopMetal2, the ``tool:`` row).
- Passed: lock, design, placement, size, structure, antenna, equiv (6 of
  6), crossings (21 of 21, with ``core_stop`` in the crossing list),
  parasitics (3 of 3), electrical (28 of 28), corners, bench (17 of 17),
  grid, exceptions, clocks (24 of 24), constrained, sdc, power, macros, coverage,
  ir, lvs (25 of 25) and drc (3 of 3).
- gatesim failed 23 of 24: on the final netlist, test scan_tap (in the tap
  run, all four seeds and the all-ones run) read under EXTEST with test_mode
  high "ready 1 irq 0 data 0xc381 valid 1 fault 0 after PRELOAD" and "ready
  0 irq 1 data 0x3c62 valid 0 fault 1 after Update-DR", against sp_data
  0xC3A5 and 0x3C5A: sp_data[5:0] carried the scan chains' ends.
  ``flow/scan_stitch.tcl`` puts each chain's scan-out mux after the
  boundary-scan cell, selected by test_mode alone, where the interface has
  EXTEST override the scan outputs. Every layout since the chains were
  stitched has it; the RTL and the synthesized netlist have no stitched
  chains, so the RTL bench and the gate-level runs on the synthesized netlist
  pass. The other 23 gate-level items passed.
- mutants, rtl and goals had not ended when the run was stopped at 06:16 UTC,
  after gatesim, since the layout had failed and the next one was building.
  No row was recorded in ``runs/signoff.csv``.

Own checks, all passed: clocks (CLK_CORE 2.539 to 3.117 ns, skew 0.578 ns;
CLK_HOST 2.544 to 3.101 ns, 0.558 ns), utilization 50.8%, decap (lowest tile
6.14%), spares (worst 144.2 um), density, routing layers (817,197 signal
segments, none above Metal5), split nets, scan flush (6 chains, 2,500 to
2,501 flops) and four-state.

The metal-only ECO was built on this final database (``flow/eco.tcl`` chose
``spare_363_inv`` and ``spare_363_mux2``, 52.0 um from the fault register,
and touched six nets, with no antenna net), and its base layer check passed
(56 pairs equal, and its fault caught), as did its split-net and routing
layer checks (817,227 signal segments). Its level's sign-off was started and
then stopped, since the chip had failed slack and a new layout was to
follow.

What followed
-------------

The sizing stage's second round reads the first round's routed wires (run
route-15, commit ``e44a3b5``). Its first round, run again by ``make`` on a
copy of this build, wrote a database byte for byte equal to this run's
``6_1_fill.odb``. The scan-out select is mended by a stage after the sizing
stage, ``flow/scan_out_select.tcl`` (run route-16, commit ``baec754``).

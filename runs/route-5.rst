route-5: make signoff from a clean checkout
===========================================

``make signoff`` ran once on a clean clone of commit ``9006c73`` (RTL of
``cf5c276``, frozen), with an empty build folder, on eight threads: synthesis,
floorplan, placement with scan, spares and decap, clock trees, global and
detailed route, the final stage, the seal ring and the filled GDS, then
``signoff run signoff/nurbs_chip.toml --record -j 6`` and, beside it, the own
checks (``make own-checks``). It started at 22:10 and the GDS was written at
00:46 (UTC); the sign-off and the own checks followed. This is the first run in
which the synthesis maps only basis_unit's beta array word by word.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 2:07
     - 94,731 logic cells by the project's count; the size check passes
   * - Floorplan and placement
     - about 14 min
     - six chains of 2,453 or 2,454 flops with two lockup latches each
   * - Clock trees and repair
     - 37:17
     - 3,467 balance chains of 10,518 cells; setup -0.661 ns on 490 endpoints,
       hold met with 4,342 buffers
   * - Global route and repair
     - 29:49
     - no overflow, 11.7 m; setup -0.690 ns on 956 endpoints by the
       global-route estimate, hold met with 790 more buffers; 0 antenna
       violations after the repair
   * - Detailed route
     - 1:00:03
     - 0 violations; three antenna rounds (69 diodes, then 2), 0 antenna
       violations
   * - Final stage and GDS with fill
     - about 12 min
     - fill 4:03

Stage times are wall-clock times from the flow's logs. The clock tree and
global route stages ran beside a CI dry run for their first half hour.

Own checks on the final database (slow corner, late derate, extracted through
SPEF), from ``build/own/checks.log``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - CLK_HOST insertion, every sink
     - 2.683 to 3.189 ns, passes
     - 3.5 ns
   * - CLK_HOST skew
     - 0.506 ns, passes
     - 0.6 ns
   * - CLK_CORE skew
     - 0.666 ns (4.029 to 4.695 ns), fails
     - 0.6 ns
   * - Utilization
     - 52.4%, passes
     - 53%
   * - Decap, lowest 200 um tile
     - 6.14%, passes
     - 4%
   * - Spare flop, farthest flop
     - 133.9 um, passes
     - 150 um
   * - Density deck on the filled GDS
     - no marker, passes
     -
   * - Scan flush, six chains of 2,453 or 2,454
     - passes, 2,554 bits through each chain
     -
   * - Four-state simulation
     - passes, no output unknown for 8,000 ns after the resets
     -

Sign-off, in the order it reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figures and cause, as read from the report
   * - lock, design, structure, placement, antenna, equiv, bench, grid,
       macros, crossings, coverage, parasitics, corners, exceptions,
       constrained, clocks, sdc, power, lvs, ir
     - pass
     - lvs 25 of 25 items; gatesim 24 of 24; rtl 6 of 6; power 110.0 mW on
       the workload; IR drop 0.95% on VDD and 0.87% on VSS; coverage 9 of 9
       items
   * - size
     - every item passes; the check fails only on its stale pending row
     - 94,731 cells against 96,000
   * - electrical
     - open, 1 of 28 items
     - at slow, 145 pins over slew (4.03 ns at worst against 2.507 ns) and 104
       over capacitance (517 fF against 300 fF); SRAM address and BIST inputs
       over their slew limit at typical (26) and fast (19); two clock buffers
       over the fanout limit of 8 (16 and 9)
   * - slack
     - open, 49 of 60 items
     - func and bist setup -2.004 ns at slow on 784 and 785 endpoints (372 ns
       in all); hold -0.008 ns at slow, -0.007 ns at typical and -0.019 ns
       at fast in every mode, on one scan input
       (``g_lane[0].product[15]`` to ``product[14]``'s SCD)
   * - routing
     - open, 5 of 6 items
     - the 49 pad ports on TopMetal2 (no routing fault)
   * - mutants
     - open, 1 of 2 items
     - 25 of 30 caught (83.3% against 85%), the same survivors as mutants-3;
       control logic 16 of 20
   * - drc
     - open, 2 of 3 items; not finished
     - the main decks found no counted marker (947 Pad.fR markers where the
       kit's bond pads meet their I/O cells, which the check notes and does
       not count); the density deck and five of the six extra decks found
       none. The sixth extra deck runs flat on one thread; it was still
       running after 2 h 38 min, at 03:42, and was stopped so that the run
       could end and record its figures. The check reports it as a run error.
   * - goals
     - pass, 3 of 3
     -
   * - record
     - fails only on its stale pending row
     - 16 figures written to ``runs/signoff.csv``, not compared

The verdict was ``SIGNOFF FAIL nurbs_chip (not signed off): 23 passed; failed:
size, record; open: mutants, routing, drc, slack, electrical``. The pending
rows of size and record were stale and are removed. The run printed these
figures: setup slack -2.0036 ns, hold slack -0.019303 ns, power 110.04 mW,
wire length 9.03 m, cell area 2.363 mm2, core 7.078 mm2, die 11.29 mm2.

The sign-off took 2 h 59 min on six jobs, of which the drc decks were the last
hour; the other checks ended 2 h 23 min in. With the back end's 2 h 36 min,
``make signoff`` took 5 h 35 min. The own checks ran beside the sign-off and
ended 38 minutes into it.

Cause of the setup miss, as read from the worst path. A register behind a
clock gate, ``g_release[4].cp_sent[3]``, is clocked at 4.53 ns through the gate
and a balance chain of 1.4 ns, and it drives the enable of another clock gate,
``_363966_``, whose own clock arrives at 2.04 ns after the period. On the way a
nor4_2 drives 308 fF with 4.0 ns of slew. The balance chains delay the
registers behind a gate, but not the gate itself, so an enable computed from
such a register loses the chain's delay from its period: here the launch comes
2.49 ns after the gate's clock. Repair at global route read this path with
less load and left it.

Route-4 met its setup on these gating checks better (-1.884 ns, at an SRAM
address), with fewer balance cells (8,661). This run's placement differs, since
the netlist of the new synthesis is smaller, and it came to 10,518.

Runs
====

One row per run that decided something. Slacks are setup at the slow corner
with placement parasitics and ideal clocks (func mode). Hold, overflow after
global routing and DRC counts are blank until the design is routed.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - CLK_CORE WNS
     - TNS (all clocks)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-1
     - LANES 3, before the area work (about ``afdbb29``)
     - synthesis
     -
     -
     -
     -
     -
     - 130,519 logic cells, 1.67 mm2
     - `synth-1 <synth-1.rst>`_
   * - floorplan-1
     - LANES 3, ``a476526``
     - floorplan, stopped (MPL-0065)
     -
     -
     -
     -
     -
     - about 92,600 logic cells
     - `floorplan-1 <floorplan-1.rst>`_
   * - place-1
     - LANES 3, RTL of synth-1, core 2.4 mm
     - placement
     - -4.560 ns
     - -3,414.6 ns
     -
     - 14% of tiles (placer estimate)
     -
     - 59.6% utilization
     - `place-1 <place-1.rst>`_
   * - synth-2
     - LANES 2, 3 and 4, ``d09dfe7``
     - synthesis
     -
     -
     -
     -
     -
     - 86,049 / about 92,600 / 97,124 logic cells
     - `synth-2 <synth-2.rst>`_
   * - place-2
     - LANES 2, ``d09dfe7``, core 2.4 mm
     - placement
     - -5.418 ns
     - -4,187.5 ns
     -
     - 11.7% of tiles (placer estimate)
     -
     - 49.4% utilization
     - `place-2 <place-2.rst>`_
   * - synth-3
     - LANES 2, ``b47cf07``
     - synthesis
     -
     -
     -
     -
     -
     - 94,817 logic cells, 1.432 mm2
     - `synth-3 <synth-3.rst>`_
   * - route-1
     - LANES 2, ``687d6e8``, core 2.4 mm
     - GDS without fill
     - -5.66 ns at global route
     - -7,268 ns at global route
     - -0.153 ns
     - none
     - 0
     - 57.0% utilization
     - `route-1 <route-1.rst>`_
   * - place-3
     - LANES 2, ``d59f837``, core 2.55 mm
     - placement with repair
     - -0.278 ns
     - -12.1 ns
     -
     -
     -
     - 49.4% utilization
     - `place-3 <place-3.rst>`_
   * - place-4
     - LANES 2, ``df07c30``, core 2.55 mm
     - placement with repair (CI)
     - -0.275 ns
     - -13.6 ns
     -
     -
     -
     - 49.4% utilization
     - `place-4 <place-4.rst>`_
   * - route-3
     - LANES 2, ``22d6207``, core 2.55 mm
     - filled GDS, sign-off run
     - -7.047 ns (sign-off, slow)
     - -3,196 ns (func, slow)
     - -0.065 ns (fast)
     - none
     - 0
     - 54.9% utilization
     - `route-3 <route-3.rst>`_
   * - route-4
     - LANES 2, ``22d6207``, flow ``569d55e``, core 2.66 mm
     - filled GDS, sign-off run in parts
     - -1.884 ns (sign-off, slow)
     - -186.8 ns (func, slow)
     - met in func; shift -0.046 ns (fast)
     - none
     - 0
     - 51.9% utilization, 96,129 cells
     - `route-4 <route-4.rst>`_
   * - eco-1
     - route-3 database
     - repair on the routed database, detailed route stopped
     - -0.210 ns (own extraction, before route)
     -
     - met in func; shift -0.556 ns (slow)
     -
     - 777 after 11 passes
     - 1,402 cells added
     - `eco-1 <eco-1.rst>`_
   * - eco-2
     - route-4 database
     - repair on the routed database, routed clean, stopped in its reports
     - -0.515 ns (own extraction, after routing)
     -
     - met in func (+0.061 ns fast)
     -
     - 0
     - 580 cells added, 520 diodes
     - `eco-2 <eco-2.rst>`_
   * - route-5
     - LANES 2, ``cf5c276``, ``make signoff`` from a clean clone of ``9006c73``
     - filled GDS and a whole sign-off run
     - -2.004 ns (sign-off, slow)
     - -372.3 ns (func, slow)
     - -0.019 ns (fast) on one scan input, every mode
     - none
     - 0
     - 52.4% utilization, 94,731 cells
     - `route-5 <route-5.rst>`_
   * - eco-3
     - route-5 database
     - repair on the routed database; detailed route stopped (DRT-1231)
     - -0.420 ns (own extraction, before route)
     -
     - met in every mode (own extraction, before route)
     -
     - not routed
     - 1,899 cells added, 561 diodes
     - `eco-3 <eco-3.rst>`_
   * - correlation-1
     - route-5 databases
     - timing only: sign-off, repair stage and global-route estimate compared
     - -1.430 ns at global route with ``flow/wire_rc.tcl`` (-0.718 ns with
       the platform's values, -2.004 ns sign-off)
     - -331.9 ns (-281.8 ns with the platform's values, -372.3 ns sign-off)
     -
     -
     -
     -
     - `correlation-1 <correlation-1.rst>`_
   * - tree-1
     - LANES 2, ``cf5c276``, route-5's placement, ``1aeeaca``
     - clock tree and global route, platform wire values
     - -0.239 ns (tree), -0.345 ns (global route)
     - -7.6 ns (tree)
     -
     -
     -
     - 5,835 balance cells (10,518 in route-5)
     - `tree-1 <tree-1.rst>`_
   * - eco-4
     - route-5 database, eco-3's repair
     - repaired placement routed afresh from DEF; sign-off slack and
       electrical only
     - -1.546 ns (sign-off, bist, slow)
     -
     - -0.016 ns (shift, fast) on one input
     -
     - 0
     - 69 slew and 22 capacitance misses (slow)
     - `eco-4 <eco-4.rst>`_
   * - route-6
     - LANES 2, ``cf5c276``, flow of ``133966e`` from route-5's floorplan
     - detailed route; no sign-off
     - -0.488 ns (own extraction, slow), -0.378 ns at global route
     - -58.6 ns (func, slow)
     - shift -0.017 ns (fast) on one SRAM input
     - none
     - 0
     - CLK_HOST insertion 3.878 ns, CLK_CORE skew 1.466 ns
     - `route-6 <route-6.rst>`_
   * - tree-3
     - LANES 2, ``cf5c276``, route-6's placement, flow of ``6647f86``
       without the fixed buffer distance
     - global route; stopped in detailed route
     - -0.551 ns (tree), -0.203 ns (global route, fitted estimate)
     - -47.9 ns (tree), -8.0 ns (global route)
     -
     - 0
     -
     - CLK_HOST latest sink 3.941 ns by the tree estimate (4.198 ns in
       tree-2), 5,290 balance cells
     - `tree-3 <tree-3.rst>`_
   * - handoff-1
     - route-5 database
     - hand-off views (``make handoff``), a trial
     - -2.004 ns (views' timing report, as route-5's sign-off)
     -
     - -0.019 ns (func, fast)
     -
     -
     - IR 5.91% VDD under a vectorless activity, not the workload's
     - `handoff-1 <handoff-1.rst>`_
   * - metal-eco-1
     - route-5 database, ``eco/`` patches
     - metal-only fault ECO, final views and filled GDS; frozen and equiv
       only
     -
     -
     -
     -
     - 0
     - 0 cells added, 6 nets rerouted, base layers XOR empty
     - `metal-eco-1 <metal-eco-1.rst>`_
   * - tree-4
     - LANES 2, ``cf5c276``, route-6's placement, flow of ``1ecf0c9``
       (clock gates cloned beside their sinks)
     - tree stage
     - -0.889 ns (tree)
     - -69.9 ns (tree)
     - 0.125 ns (tree)
     -
     -
     - CLK_HOST latest sink 3.449 ns and CLK_CORE 3.616 ns by the tree
       estimate, 3,939 balance cells, 624 gate clones
     - `tree-4 <tree-4.rst>`_
   * - route-7
     - LANES 2, ``cf5c276``, flow of ``1ecf0c9`` from a clean clone
       (``make signoff``)
     - filled GDS and ECO; sign-off killed for memory after its macros check
     - -0.698 ns (sign-off, func and bist, slow), 411 endpoints
     - -83.15 ns (sign-off, func, slow)
     - met in every mode and corner (sign-off)
     - 0
     - 0
     - CLK_HOST 2.661 to 3.147 ns, skews 0.486 and 0.404 ns, 17 slew and 4
       load misses, 50.9% utilization
     - `route-7 <route-7.rst>`_
   * - route-8
     - LANES 2, ``cf5c276``, flow of ``43ce6cc`` from a clean clone
       (``make signoff``)
     - filled GDS and the chip's whole sign-off (SIGNOFF FAIL: drc on its
       stale pending row; slack, electrical, routing, parasitics open)
     - -0.597 ns (sign-off, func and bist, slow), 544 endpoints
     - -113.5 ns (sign-off, func, slow)
     - met in every mode and corner (sign-off)
     - 0
     - 0 (router); drc no counted marker; lvs 25 of 25
     - CLK_HOST 2.636 to 3.186 ns, skews 0.550 and 0.406 ns, 15 slew and 2
       load misses, 50.9% utilization
     - `route-8 <route-8.rst>`_
   * - eco-5
     - route-7 and route-8 databases
     - second repair round on the routed chip, four trials
     - -0.932 ns (trial A, sign-off, on route-7), -1.683 ns (trial D,
       sign-off, on route-8)
     -
     -
     -
     -
     - trial D: 1,339 nets routed into kept wires, no DRT-1231; its
       session's estimate within 0.05 ns of the sign-off
     - `eco-5 <eco-5.rst>`_
   * - eco-6
     - route-8's unrepaired route
     - the repair round with the routed wires kept, as the first round:
       trials F, G, H and H2
     - -0.377 ns (trial F, the round's own extraction), -0.682 ns (trial H2); trial I not routed
     -
     - met (the round's report)
     -
     - 0 (router, trials F and H2); trial H stopped at 70
     - changed nets judged on global routes (``scripts/merge_spef.py``);
       unchanged nets keep their extraction within -5% and +5%
     - `eco-6 <eco-6.rst>`_
   * - route-9
     - LANES 2, ``cf5c276``, flow of ``5c28152`` from a clean clone
       (``make signoff``)
     - filled GDS, the chip's whole sign-off (SIGNOFF OPEN: slack,
       electrical, routing, parasitics, all listed) and the ECO level's
     - -0.897 ns (sign-off, func and bist, slow), 308 endpoints
     - -78.03 ns (sign-off, func, slow)
     - met in every mode and corner (sign-off)
     - 0
     - 0 (router); drc no counted marker; lvs 25 of 25
     - CLK_HOST 2.659 to 3.180 ns, skews 0.521 and 0.428 ns, 14 slew and 2
       load misses, 50.9% utilization
     - `route-9 <route-9.rst>`_
   * - release-1
     - route-9's build, checkout of ``c7cfadc`` (no flow input changed)
     - ``make release``: ``signoff run --release`` of both levels, SIGNOFF
       FAIL at both on route-9's four items
     - -0.897 ns (sign-off, func and bist, slow), 308 endpoints
     - -78.03 ns (sign-off, func, slow)
     - met in every mode and corner (sign-off)
     - 0
     - drc no counted marker; lvs 25 of 25
     - record check 18 of 18 at both levels: the figures equal route-9's
     - `release-1 <release-1.rst>`_
   * - eco-7
     - route-9's unrepaired route
     - the repair session traced, and trial B: the setup repair repeated
       until a fresh reading agrees, routed
     - -0.541 ns (trial B, the round's own extraction), 361 endpoints
     - -66.87 ns (trial B, func, slow)
     - met (the round's report, least 0.052 ns)
     -
     - 0 (router, trial B)
     - a net whose cells a repair touches reads its placement estimate
       (234 fF) in the session against 418 fF extracted
     - `eco-7 <eco-7.rst>`_
   * - place-5
     - LANES 2, ``cf5c276``, flow of ``9704ea2`` with the chains removed
       (a clean build, 14 threads), and three forms of the repair stage
     - the unrepaired route, then each form of the repair stage routed; the
       unrepaired route and A1's final database read by ``signoff run
       --only slack,electrical``
     - -0.339 ns, 255 endpoints (unrepaired route, sign-off); -0.700 ns,
       183 (the committed repair stage, the round's own extraction);
       -1.149 ns, 124 (A1, sign-off)
     - -31.58 ns (unrepaired route, sign-off), -18.72 ns (committed repair
       stage), -14.56 ns (A1, sign-off)
     - met (the rounds' reports; A1 at the sign-off, least 0.031 ns)
     - 0
     - 0 (router, every route)
     - tree stage -0.079 ns against route-9's -0.889 ns; 11 slew and 4 load
       misses at slow (A1, sign-off)
     - `place-5 <place-5.rst>`_
   * - place-6
     - LANES 2, ``8d7e2b6`` (``chan_seq.sv`` changed, record place-6),
       flow of ``a7c078d``, a clean build on 14 threads
     - ``make route``; then the kept-wire repair round on its routed chip
       (trial, route stuck at 18 shorts), an antenna round (stopped), and
       the capture registers placed beside their pins (trial, to the
       unrepaired route: -0.230 ns on 18)
     - -0.214 ns, 16 endpoints (unrepaired route, the repair stage's
       extraction); 0.020 ns at the repair session's end; -0.083 ns, 5
       (kept-wire round, session)
     -
     - met (the repair session's reading)
     - 0
     - 0 (router, both routes of the flow); 18 shorts (kept-wire trial)
     - placement before its repair -0.583 ns on 97 endpoints (place-5:
       -2.326 ns on 827); tree stage -0.026 ns at its end
     - `place-6 <place-6.rst>`_
   * - route-10
     - LANES 2, ``8d7e2b6``, flow of ``a7c078d`` in a clean checkout
       (``make route``, then ``make signoff``)
     - filled GDS and the chip's whole sign-off (SIGNOFF FAIL: antenna;
       open: slack, electrical, routing, parasitics); the ECO level stopped
       at its antenna check on the chip's net
     - -0.266 ns (sign-off, func and bist, slow), 10 endpoints
     - -0.87 ns (sign-off, func, slow)
     - met in every mode and corner (sign-off, least 0.078 ns)
     - 0
     - 0 (router); drc no counted marker; lvs 25 of 25; one antenna net
     - CLK_HOST 2.478 to 3.017 ns, skews 0.538 and 0.437 ns, 7 slew and 3
       load misses, 50.6% utilization
     - `route-10 <route-10.rst>`_
   * - faults-1
     - LANES 2, ``6a1b912`` (five faults mended, every clock gate in the RTL)
     - synthesis (CI's clean clone); placement and the tree stage on
       ``0c07bbc``, global route stopped at its repair
     - placement +0.007 ns after its repair (``0c07bbc``); global route
       -0.662 ns on 91 endpoints before its repair
     -
     -
     -
     -
     - 96,952 logic cells, 14,655 flip-flops, 328 clock gates
     - `faults-1 <faults-1.rst>`_
   * - route-11
     - LANES 2, ``3a992b3`` (the RTL of faults-1; Kogge-Stone only for
       adders of 40 bits or more), ``make grt`` on 7 threads beside a build
       with every adder Kogge-Stone, then ``make signoff`` on 12
     - filled GDS and the chip's whole sign-off (SIGNOFF OPEN: slack,
       electrical, routing); the ECO level built by hand after a script
       fix, its sign-off by hand (SIGNOFF OPEN: slack, electrical, routing)
     - -0.435 ns (sign-off, func and bist, slow), 132 endpoints; global
       route -0.065 ns on 5 (the all-Kogge-Stone build: -0.028 ns on 1)
     - -17.82 ns (sign-off, func, slow)
     - met in every mode and corner (sign-off, least 0.007 ns)
     - 0
     - 0 (router); drc no counted marker; lvs 25 of 25; antenna pass
     - 90,728 logic cells; CLK_CORE skew 0.960 ns and CLK_HOST 0.675 ns
       (own check, over 0.6); 30 slew and 6 load misses; 51.0% utilization
     - `route-11 <route-11.rst>`_
   * - route-12
     - LANES 2, route-11's stages to the repair stage (``3a992b3``), then
       the sizing stage, final report and GDS by ``make`` at ``2853bc9`` on
       6 threads
     - filled GDS and the chip's whole sign-off (SIGNOFF OPEN: routing); the ECO level
       built, its sign-off after the chip's (SIGNOFF OPEN: routing)
     - 0.055 ns (sign-off, least, func and bist, slow), met
     - 0
     - met in every mode and corner (sign-off, least 0.007 ns)
     - 0
     - 0 (router); drc no counted marker; lvs 25 of 25; antenna pass
     - 90,728 logic cells; CLK_CORE skew 0.551 ns and CLK_HOST 0.543 ns
       (own check); slew, load and fanout met; 51.0% utilization
     - `route-12 <route-12.rst>`_
   * - route-13
     - LANES 2, ``dc0c3bd`` (the RTL of faults-2), ``make gds`` on 11
       threads, flow of ``3a992b3`` with the sizing stage of ``2853bc9``
     - filled GDS, not signed off (the RTL changed again, record faults-3)
     - +0.012 ns (sizing stage, func and bist, slow, the flow's extraction)
     - 0
     - 0.014 ns (sizing stage, fast)
     - 0
     - 0 (router)
     - CLK_CORE skew 0.589 ns and CLK_HOST 0.515 ns (sizing stage)
     - `route-13 <route-13.rst>`_
   * - route-14
     - LANES 2, ``f5f9aa2`` (the RTL of faults-3), ``make gds`` on 12
       threads, the flow of route-13
     - filled GDS and the chip's sign-off: failed slack (-0.021 ns on 2
       endpoints) and gatesim (scan_tap under EXTEST on the final netlist);
       routing open on its ``tool:`` item
     - -0.021 ns (sign-off, func and bist, slow), 2 endpoints
     - -0.023 ns (sign-off)
     - met (sign-off, least 0.063 ns, fast)
     - 0
     - 0 (router); drc no counted marker; lvs 25 of 25; antenna pass
     - CLK_CORE skew 0.578 ns and CLK_HOST 0.558 ns (own check); slew, load
       and fanout met; 50.8% utilization
     - `route-14 <route-14.rst>`_
   * - route-15
     - LANES 2, route-14's stages to the repair stage's route, the sizing
       stage in two rounds (``e44a3b5``)
     - filled GDS; the chip's sign-off stopped after slack and 17 other
       checks had passed
     - 0.016 ns (sign-off, least, func and bist, slow), met
     - 0
     - met (sign-off, least 0.063 ns, fast)
     - 0
     - 0 (router)
     - CLK_CORE skew 0.512 ns and CLK_HOST 0.505 ns (second round's session)
     - `route-15 <route-15.rst>`_
   * - route-16
     - LANES 2, route-15's stages, the scan-out select stage, final stage and
       GDS (``baec754``)
     - filled GDS and the chip's whole sign-off (stopped before its end: 24 checks passed, none failed; gatesim, mutants, rtl, goals and routing not ended); the ECO
       level built, its sign-off stopped by the memory guard
     - 0.016 ns (sign-off, least, func and bist, slow), met
     - 0
     - met in every mode and corner (sign-off, least 0.063 ns, fast)
     - 0
     - 0 (router); drc no counted marker; lvs 25 of 25; antenna pass
     - CLK_CORE skew 0.512 ns and CLK_HOST 0.505 ns (own check); 50.8%
       utilization
     - `route-16 <route-16.rst>`_
   * - route-17
     - LANES 2, every stage from synthesis (``be31a44``; the netlist of
       ``b899a1b``)
     - filled GDS; the chip's sign-off in runs of some checks each, all
       passed but routing's top layer item (``tool:``) and the record
       check's excepted_endpoints against route-12's rows; no whole run; the ECO
       built and its own checks passed, its sign-off not run
     - 0.007 ns (sign-off, least, func and bist, slow), met
     - 0
     - met in every mode and corner (sign-off, least 0.026 ns, fast)
     - 0
     - 0 (router); drc no counted marker; lvs 25 of 25; antenna pass
     - CLK_CORE skew 0.520 ns and CLK_HOST 0.518 ns (own check); 50.8%
       utilization
     - `route-17 <route-17.rst>`_
   * - route-18
     - LANES 2, route-17's stage inputs from synthesis (``c5d050d``; the RTL
       of ``be31a44``)
     - filled GDS and both levels' whole sign-offs, recorded: the chip
       SIGNOFF FAIL (28 passed; the record check's stale pending row, since
       removed; routing open on its ``tool:`` item), the ECO level SIGNOFF
       OPEN (29 passed; routing open on its ``tool:`` item)
     - 0.009 ns (sign-off, least, func and bist, slow), met
     - 0
     - met in every mode and corner (sign-off, least 0.063 ns, fast)
     - 0
     - 0 (router); drc no counted marker; lvs 25 of 25; antenna pass
     - CLK_CORE skew 0.519 ns and CLK_HOST 0.518 ns (own check); 50.8%
       utilization
     - `route-18 <route-18.rst>`_
   * - route-19
     - LANES 2, the RTL of ``be31a44``; flow of ``9aa29de`` (a diode beside
       every SRAM input and every gate that an SRAM output drives)
     - the first sizing round's route; no final database, no GDS, no
       sign-off
     - +0.006 ns after the repair stage, 0.000 ns after the first sizing
       round (the flow's extraction)
     - 0
     - -0.026 ns at fast as the sizing stage reads it
     - 0
     - 0 (router); ``make check-macro-diodes`` on ``5_route.odb``: 47 items
       (40 SRAM clock pins, 7 gates)
     - 3,068 pin diodes and 673 gate diodes
     - `route-19 <route-19.rst>`_
   * - route-20
     - LANES 2, the RTL of ``be31a44``; flow of ``3e814cc`` (SRAM clock
       pins with diodes, gate diodes fixed, over movable cells where no
       free site is in reach)
     - final database; GDS stopped in the density fill; no sign-off
     - +0.004 ns after the first sizing round, +0.001 ns after the second
       (the flow's extraction)
     - 0
     - -0.065 ns at fast as the sizing stage reads it
     - 0
     - 0 (router); ``make check-macro-diodes``: 2 gates out of reach
       after the sizing rounds; strict antenna deck on a stream of ``5_route.odb``: pass, 8 markers at 200.5 standing
     - 3,108 pin diodes and 779 gate diodes placed over the stages
     - `route-20 <route-20.rst>`_
   * - faults-2
     - LANES 2, ``dc0c3bd`` (e - s from -16 to 495, Gray-step assertions
       only while scan_en is low)
     - the sign-off's bench, 17 of 17
     -
     -
     -
     -
     -
     -
     - `faults-2 <faults-2.rst>`_
   * - faults-3
     - LANES 2, ``f5f9aa2`` (the host side waits for the core side's resume)
     - the sign-off's bench, 17 of 17, with the reset window judged to the
       resume
     -
     -
     -
     -
     -
     -
     - `faults-3 <faults-3.rst>`_
   * - faults-4
     - LANES 2, ``be31a44`` (assertions on gated logic pass while scan_en is
       high; netlist byte for byte as before)
     - the sign-off's bench, 17 of 17, with test scan_in_tick in the tap run
     -
     -
     -
     -
     -
     -
     - `faults-4 <faults-4.rst>`_
   * - faults-5
     - LANES 2, ``9d0b6eb`` (the RTL of ``be31a44``), bench ``4065ede``
       (cycle measurements held to the model); the same bench on a copy
       whose updating correction takes 31 cycles
     - the sign-off's bench, 17 of 17; on the copy, 0 of 3 (workload,
       curves and rings fail on CHANNEL_CYCLES and TICK_CYCLES)
     -
     -
     -
     -
     -
     -
     - `faults-5 <faults-5.rst>`_

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Record
   * - mutants-1
     - ``d09dfe7``
     - 23 of 30 over all modules (bar 26), control 17 of 20
     - `mutants-1 <mutants-1.rst>`_
   * - mutants-2
     - ``e722219``
     - 25 of 30 over all modules (bar 26), control passes
     - `mutants-2 <mutants-2.rst>`_
   * - mutants-3
     - ``2d58105``
     - 25 of 30 over all modules (bar 26), control 16 of 20
     - `mutants-3 <mutants-3.rst>`_
   * - coverage-1
     - ``2d58105``
     - lines 98.92%, branches 97.90% (bar 90%)
     - `coverage-1 <coverage-1.rst>`_
   * - mutants-4
     - ``185135f``
     - 26 of 30 over all modules (bar 26), control 17 of 20; lines 98.93%,
       branches 97.92%
     - `mutants-4 <mutants-4.rst>`_
   * - place-6
     - ``8d7e2b6``
     - 26 of 30 over all modules (bar 26), control 17 of 20, the same
       survivors; lines 98.89%, branches 97.89%
     - `place-6 <place-6.rst>`_

CI runs
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Record
   * - ci-1
     - ``f22bcee`` with the flow stopped after global placement (trial)
     - early check passes, floorplan check fails on the keep-outs (1,859
       cells in halos before legalization), 27 min
     - `ci-1 <ci-1.rst>`_
   * - ci-1, dry run
     - ``d6b5638``, clean clone, empty HOME
     - passes (exit 0) in 33 min, flow through detailed placement
     - `ci-1 <ci-1.rst>`_
   * - ci-2, dry run
     - ``7311e15``, clean clone, empty HOME, bench beside the flow
     - passes (exit 0) in 1,239 s
     - `ci-2 <ci-2.rst>`_

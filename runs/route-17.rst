route-17: the current RTL laid out from synthesis
=================================================

The RTL of commit ``be31a44`` changes assertions alone (record faults-4), and
its synthesized netlist (``1_2_yosys.v``) and ``1_synth.odb`` are byte for
byte those of ``b899a1b``, whose layout was ``route-16``. That layout's
build folder was not on this machine, so every stage ran again, from
synthesis to the filled GDS, with ``make gds NUM_CORES=12`` in a checkout of
``be31a44`` (stages from the floorplan on) and ``df575d4`` (the final
stage's inputs are the same). The run did not repeat ``route-16``: the
sizing stage's first round read -0.847 ns on 36 endpoints, where
``route-14``'s had read -1.011 ns on 43, so the stages before it placed or
routed some cells differently on this machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (minutes)
     - Result
   * - synthesis
     - 2.6
     - 190,213 cells, byte for byte ``b899a1b``'s netlist
   * - floorplan, placement
     - 14.5 (16:06 to 16:20 UTC)
     -
   * - clock tree
     - 11.6
     -
   * - global route
     - 10.6
     - no overflow
   * - detailed route
     - 41.8
     - 0 violations
   * - repair stage: extraction, session, route of the repaired placement
     - 55 (17:24 to 18:19 UTC)
     - 26 endpoints failing before (-0.306 ns, func, slow); +0.039 ns and
       hold met (0.084 ns, func, fast) after the session; route 0
       violations after two antenna rounds
   * - sizing stage, first round
     - 21 (18:20 to 18:41 UTC)
     - -0.847 ns on 36 endpoints (TNS -16.93 ns) before; skew 0.938 ns
       (CLK_CORE) and 0.710 ns (CLK_HOST) before, 0.587 ns and 0.585 ns
       after 45 delay chains (47 cells); 0.000 ns after 22 cells swapped
       and 51 added; 127 nets routed again, 0 violations
   * - sizing stage, second round
     - 17 (18:42 to 18:59 UTC)
     - +0.008 ns before; 9 delay chains (skew 0.520 ns and 0.518 ns), no
       swap; 18 nets routed again, 0 violations, no antenna round
   * - scan-out select
     - 13 (18:59 to 19:12 UTC)
     - the same five cells at the same places as in ``route-16``; 9 nets
       routed again, 0 violations
   * - final stage, GDS
     - 6.9, 3.4 (density fill 202 s)
     - the flow's IR report (default activity): 25.4 mV worst on VDD

Sign-off and own checks
-----------------------

The chip's sign-off ran at commit ``df575d4`` (version 1.6d) in runs of
some checks each, not in one whole run, so nothing was recorded in
``runs/signoff.csv``:

- ``signoff run signoff/nurbs_chip.toml --only`` with every check but
  gatesim, mutants and coverage, ``-j 8``, from 19:24 UTC, beside the own
  checks and the ECO's build: lock, design, size, placement, structure (7
  of 7), antenna, grid (11 of 11), crossings (21 of 21), equiv (6 of 6),
  macros (11 of 11), bench (17 of 17; its runs took 144 s), parasitics (3
  of 3), electrical (28 of 28), slack (60 of 60), corners (15 of 15),
  exceptions (3 of 3), constrained (26 of 26), clocks (24 of 24), sdc (31
  of 31), power (5 of 5) and rtl (6 of 6) passed. Routing passed 5 of 6
  items and failed the top layer item on the 49 bond pads, which
  ``signoff/pending`` lists as a fault of the command (``tool:``).
  ir (2 of 2: 0.86% on VDD, 10.3 mV, and 0.76% on VSS, 9.1 mV), drc (3 of
  3, the main decks; 947 Pad.fR markers inside the kit's pad cells noted
  and not counted), lvs (25 of 25) and goals (4 of 4) passed. Power read
  98.0 mW. The record check failed one item of 17, since
  ``runs/signoff.csv`` holds ``route-12``'s figures::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 23072, recorded as 23010 (within 0.02)
    SIGNOFF FAIL nurbs_chip (not signed off): 25 passed; failed: record; open: routing; not applicable: frozen, rebuilt, levels, faults; not run: coverage, mutants, gatesim

  The run ended at 20:29 UTC.
- ``--only lock,design,mutants,coverage -j 3`` on the same RTL and bench,
  beside the back end: mutants 2 of 2 (2,502 s) with seven survivors, the
  seven that the README lists under Open, and coverage 4 of 4.
- gatesim has not run to its end on ``route-17``. Its run (``--only gatesim
  -j 3``, from 20:02 UTC) had 11 of 96 run logs ended at 20:55 UTC, every
  one with BENCH PASS (the workload run on both netlists from every start,
  and three curves runs on the final netlist), and was stopped with the
  session. The tap run
  (``+test=scan_tap,scan_in_tick,tap``) was run by hand on the sign-off's
  build of the final netlist, from three random starts and from all ones,
  with the command lines that the sign-off writes: all four printed BENCH
  PASS (590 us, about 87 s each).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Setup, typical (ns)
     - Setup, fast (ns)
     - Hold, least over corners (ns)
   * - func
     - 0.007
     - 3.180
     - 3.551
     - 0.026 (fast)
   * - bist
     - 0.007
     - 2.701
     - 3.140
     - 0.026 (fast)
   * - shift
     - 4.951
     - 10.596
     - 13.856
     - 0.026 (fast)

Own checks (``make own-checks``): clocks (CLK_CORE 2.683 to 3.203 ns, skew
0.520 ns; CLK_HOST 2.639 to 3.158 ns, skew 0.518 ns), utilization 50.8%,
decap (lowest tile 6.14%), spares (worst 144.2 um), density, routing layers
(819,572 signal segments, none above Metal5), split nets, four-state and the
scan flush (six chains of 2,500 to 2,501 flops, every bit out after its
chain length) passed.

The metal-only ECO was built on this final database (``make eco
eco-synth``): ``flow/eco.tcl`` chose ``spare_363_inv`` and
``spare_363_mux2``, 52.0 um from the fault register, touched six nets, and
left no antenna net. Its base layer check passed (56 pairs equal, and its
fault caught with 29 differences), and so did its split-net and routing
layer checks (819,613 signal segments). Its level's sign-off has not run.
``make -j2 handoff`` made all 18 views of the ECO level in 15 minutes
(20:30 to 20:45 UTC). Its func report reads 0.007 ns at its least, and its
IR report (every input toggling 0.1 times per clock) 61.5 mV at worst.

Still to run: the chip's whole sign-off in one recorded run, then ``make
eco-level`` in a run of its own.

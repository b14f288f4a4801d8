route-18: route-17's inputs laid out again, with both levels' sign-offs
========================================================================

``route-17``'s build folder was not on this machine, so ``make gds
NUM_CORES=12`` built the layout again from synthesis in a clean checkout of
``c5d050d``, whose RTL, constraints and flow are those of ``route-17``
(RTL of ``be31a44``). The run did not repeat ``route-17``: the repair
stage's session read -0.277 ns on 22 endpoints before its repair, where
``route-17``'s read -0.306 ns on 26, so the stages before it placed or
routed some cells differently on this machine. It is therefore recorded as
a run of its own. The back end ran from 14:28 to 17:39 UTC (3 h 11 min).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (minutes)
     - Result
   * - synthesis
     - 1.8
     - 190,213 cells, as in ``route-17``
   * - floorplan, placement
     - 12.1 (14:29 to 14:41 UTC)
     -
   * - clock tree
     - 12.2
     -
   * - global route
     - 13.0
     - no overflow
   * - detailed route
     - 37.1
     - 0 violations
   * - repair stage: extraction, session, route of the repaired placement
     - 52 (15:44 to 16:36 UTC)
     - 22 endpoints failing before (-0.277 ns, func, slow); +0.006 ns and
       hold met (0.088 ns, func, fast) after the session; route 0
       violations after two antenna rounds (39 minutes)
   * - sizing stage, first round
     - 23 (16:36 to 16:59 UTC)
     - -0.354 ns on 8 endpoints (TNS -0.713 ns) before; skew 0.966 ns
       (CLK_CORE) and 0.696 ns (CLK_HOST) before, 0.581 ns and 0.572 ns
       after 51 delay chains (54 cells); +0.010 ns after 21 cells swapped
       and 55 added; 141 nets routed again, 0 violations after one antenna
       round
   * - sizing stage, second round
     - 15 (17:00 to 17:15 UTC)
     - -0.007 ns on 1 endpoint before; 10 delay chains (skew 0.519 ns and
       0.518 ns), 1 cell swapped; +0.009 ns; 24 nets routed again, 0
       violations, no antenna round
   * - scan-out select
     - 14 (17:15 to 17:29 UTC)
     - four cells (an inverter on the instruction register's bit 0, which
       resets to 1, an OR4, a buffer and an AND2 with test_mode at the
       muxes); 9 nets routed again, 0 violations after one antenna round
   * - final stage, GDS
     - 5.7, 4.4 (density fill 232 s)
     - the flow's IR report (default activity): 25.5 mV worst on VDD

The chip's sign-off
-------------------

``make signoff SIGNOFF_FULL_JOBS=10 SIGNOFF_ECO_JOBS=12`` ran in the same
checkout and build folder from 17:39 UTC. It rebuilt nothing: it ran the
chip's whole sign-off, ``signoff run signoff/nurbs_chip.toml --record -j
10`` (version 1.6d), beside the own checks (``make own-checks``) and the
metal-only ECO's build (``make eco eco-synth``), then the ECO level's
sign-off (``make eco-level``, 12 jobs) in a run of its own.

The chip's run ended at 19:08 UTC (89 minutes) with ``SIGNOFF FAIL
nurbs_chip (not signed off): 28 passed; failed: record; open: routing``.

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - PASS
     - lock, design, size (190,179 cells, 91,087 logic cells), placement,
       structure (7 of 7), antenna, equiv (6 of 6), grid (11 of 11), bench
       (17 of 17; its runs took 143 s), crossings (21 of 21), parasitics (3
       of 3), electrical (28 of 28), slack (60 of 60), corners (15 of 15),
       coverage (4 of 4: 99.18% lines, 98.84% branches), constrained (26 of
       26), exceptions (3 of 3), sdc (31 of 31), clocks (24 of 24), macros
       (11 of 11), lvs (25 of 25), drc (3 of 3: 591 rules of the kit's main
       decks and density, no counted marker; 947 Pad.fR markers where a bond
       pad meets its I/O cell, inside the kit's pad cells, noted and not
       counted), power (5 of 5, 98.1 mW), ir (2 of 2: 0.86% VDD, 10.3 mV;
       0.76% VSS, 9.1 mV), rtl (6 of 6), mutants (2 of 2: 26 of 30, control
       17 of 20, the same seven survivors as before), gatesim (24 of 24:
       every run of the bench on the synthesized and the final netlist,
       from three random starts and from all ones), goals (4 of 4: 122, 525
       and 3,050 cycles; die area)
   * - OPEN (listed in ``signoff/pending``)
     - routing (5 of 6: the top layer item, the 49 bond pads on TopMetal2;
       tried again, as the ``tool:`` row asks)
   * - FAIL
     - record (0 of 1): ``nothing fails under the pending row
       nurbs_chip:record:excepted_endpoints: remove the row``. The run wrote
       its 16 figures to ``runs/signoff.csv`` (``--record``, so they were
       written and not compared), and with them excepted_endpoints (23,066),
       the figure that the row waited for. The row is removed from
       ``signoff/pending`` in the commit that records this run. No whole
       run of the chip's sign-off has run since, so the chip's verdict
       without the row has not been read.
   * - N/A
     - frozen, rebuilt, levels, faults (nothing of the kind in this
       configuration)

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Setup, typical (ns)
     - Setup, fast (ns)
     - Hold, least over corners (ns)
   * - func
     - 0.009
     - 3.217
     - 3.555
     - 0.063 (fast)
   * - bist
     - 0.009
     - 3.201
     - 3.444
     - 0.063 (fast)
   * - shift
     - 4.672
     - 10.450
     - 13.785
     - 0.063 (fast)

gatesim's runs on the final netlist took about nine times as long as on the
synthesized one: the curves run 2,176 to 2,220 s on the final netlist
against 261 to 268 s, the workload run 142 to 156 s against 17 to 19 s, and
the 48 runs 6.7 h against 0.77 h of simulation in all.

Own checks (``make own-checks``, beside the sign-off) passed: clocks
(CLK_CORE 2.679 to 3.198 ns, skew 0.519 ns; CLK_HOST 2.579 to 3.098 ns, skew
0.518 ns), utilization 50.8%, decap (lowest tile 6.14%), spares (worst
144.2 um), density (no marker), routing layers (817,907 signal segments,
none above Metal5), split nets (128,430 nets, none split), scan flush (six
chains of 2,500 to 2,501 flops, 2,601 bits through each, every bit out after
its chain length) and four-state (no output unknown for 8,000 ns after the
resets).

The metal-only ECO
------------------

``make eco eco-synth`` built the level on this run's final database beside
the chip's sign-off: ``flow/eco.tcl`` chose ``spare_363_inv`` and
``spare_363_mux2``, 52.0 um from the fault register, tapped the stop on
``net51155`` (7 loads, its driver 57.0 um from the inverter), touched six
nets (``_097526_``, ``net51155``, ``u_core.u_host_port.overflow_status``,
``spare_363_tielo_other_net``, ``eco_host_run``, ``eco_fault_next``), and
found no antenna violation on its nets or on the chip. ``make eco-level``'s
own checks passed: base layers equal (56 layer pairs, in 101 s), the check's
fault caught (29 differences on the copy with a moved cell), split nets,
and routing layers (817,937 signal segments, none above Metal5).

The ECO level's sign-off
------------------------

``make eco-level`` ran the level's whole sign-off, ``signoff run
signoff/nurbs_chip_eco.toml --record -j 12``, from 19:09 to 20:33 UTC (84
minutes), alone beside its own checks, and ended ``SIGNOFF OPEN
nurbs_chip-eco (not signed off): 29 passed; open: routing``: lock,
design, placement, size, structure, antenna, equiv (6 of 6), bench (17 of
17), frozen (6 of 6: no change), crossings (21 of 21), grid (11 of 11),
parasitics (3 of 3), electrical (28 of 28), slack (60 of 60: least 0.009 ns
setup, func and bist, slow; 0.063 ns hold, fast), corners (15 of 15),
exceptions, clocks, constrained, sdc, macros, coverage, power (98.1 mW),
drc (3 of 3), lvs (25 of 25), ir (0.86% VDD, 10.3 mV; 0.76% VSS), mutants
(2 of 2), rtl (6 of 6), gatesim (24 of 24) and goals (8 of 8) passed.
Routing passed 5 of 6 items and is open on the top layer item, the same 49
bond pads (``tool:`` row). The record check wrote the level's 16 figures
to ``runs/signoff.csv``.

``make signoff`` exited with status 1, since the chip's run failed on the
record item above. It took 2 h 54 min (17:39 to 20:33 UTC); with ``make
gds``, 6 h 5 min from synthesis to both levels' sign-offs.

The routed picture
------------------

``doc/routed.png`` is drawn from this run's final database by ``make
picture-routed``.

Noticed and left alone
----------------------

- The chip's verdict with the record row gone from ``signoff/pending`` has
  not been read in a whole run; a ``--only record`` run gives no figure to
  compare ("the checks that ran gave no figure"), so only a whole run reads
  it.
- The hand-off views were not made again on this layout.
- The weaknesses of the flow that the README lists under Open stand as they
  were; this run changed no stage input.

Still to run: the chip's whole sign-off with the record row gone (``make
signoff`` in the same build folder runs both levels again).

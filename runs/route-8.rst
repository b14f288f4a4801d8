route-8: make signoff from a clean checkout, to the end of the chip's sign-off
==============================================================================

``make signoff SIGNOFF_FULL_JOBS=8`` was started at 01:40 on a clean clone of
commit ``43ce6cc`` (RTL frozen at ``cf5c276``, LANES 2) with an empty HOME.
It is route-7's flow unchanged; the sign-off ran on eight jobs instead of ten,
so that a repair trial on four threads (record eco-5) could run beside it.
Nothing else heavy ran beside the back end.

The back end took 2 h 20 min, from 01:40 to the filled GDS at 04:01:

.. list-table::
   :header-rows: 1

   * - Stage
     - time (minutes)
   * - synthesis, floorplan
     - 2.6, 0.4
   * - placement (global, resize, detailed with repair)
     - 11.5, 0.7, 5.3
   * - tree stage
     - 19.9
   * - global route with repair
     - 14.5
   * - detailed route (0 violations)
     - 29.9
   * - repair stage: extraction, repair session
     - 1, 11
   * - repair stage: route of the repaired placement (0 violations, two
       antenna rounds)
     - 33
   * - final report, GDS with seal ring and density fill
     - about 10

The chip's sign-off (``signoff run signoff/nurbs_chip.toml --record -j 8``)
then ran from 04:01 to 05:25, 5,027 s, with the ECO's build and the own
checks beside it, and ended with its verdict: the first sign-off of this flow
that ran every check to its end.

The run did not repeat route-7. The global route's 126 hold buffers were the
same, but the detailed route was not: the repair stage read -0.593 ns on 494
endpoints before its repairs, where route-7's read -0.531 ns on 473, and the
sign-off read -0.597 ns where route-7's read -0.698 ns. Which stage first
differed was not traced, since route-7's databases were not kept; the
README's claim that the stages repeat at a fixed thread count is withdrawn.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7
     - route-8
   * - repair stage, before: func setup, failing endpoints (own
       extraction, slow)
     - -0.531 ns, 473
     - -0.593 ns, 494
   * - repair stage, after: func setup (own count; new nets estimated
       from placement)
     - -0.050 ns, 1 endpoint
     - -0.025 ns, 1 endpoint
   * - repair stage: cells added, resized, removed
     - 509 added
     - 545, 59, 23
   * - sign-off setup, func and bist, slow
     - -0.698 ns, 411 endpoints, TNS -83.15 ns
     - -0.597 ns, 544 endpoints, TNS -113.5 ns
   * - sign-off hold, every mode and corner
     - met
     - met (least 0.043 ns, shift, fast)
   * - sign-off slew and load misses, slow (pad pins facing the board
       aside)
     - 17 and 4
     - 15 and 2 (11 and 1 at typical, 11 and 0 at fast)
   * - own clock check: CLK_HOST insertion and skew
     - 2.661 to 3.147 ns, 0.486 ns
     - 2.636 to 3.186 ns, 0.550 ns
   * - own clock check: CLK_CORE insertion and skew
     - 2.881 to 3.285 ns, 0.404 ns
     - 2.903 to 3.309 ns, 0.406 ns
   * - utilization at the end, decap, spares
     - 50.9%, 6.14%, 129.8 um
     - 50.9%, 6.14%, 129.8 um
   * - power and IR drop (workload)
     - 105.4 mW (instance table), 0.88% VDD
     - 105.4 mW, 0.88% (10.5 mV)

The worst setup path runs from ``u_core.core_stop`` to
``u_core.u_chan_seq.seg_rd_gray[36]``, as in route-7. The worst slew misses
are SRAM data inputs (``seg_mem1`` ``A_DIN[22]``, 1.054 ns against 0.595 ns at
slow), driven by a ``sg13g2_buf_16`` about 950 um away; the load misses are
``place50782`` (342.5 fF) and ``_188324_`` (329.6 fF) against 300 fF.

The chip's sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - PASS
     - lock, design, size, structure, antenna, placement, bench (17 of 17),
       equiv (6 of 6), coverage, crossings, grid, corners, constrained,
       clocks, exceptions, sdc, macros (11 of 11), lvs (25 of 25), power, ir,
       mutants, rtl, gatesim (24 of 24), goals
   * - OPEN (listed in ``signoff/pending``)
     - slack (58 of 60 items), electrical (13 of 28), routing (5 of 6: the
       top layer item, 49 bond pads on TopMetal2), parasitics (0 of 3)
   * - FAIL
     - drc, 3 of 4 items: the decks found no counted marker, and the item
       that fails is the pending row ``nurbs_chip:drc`` itself, which had
       nothing left to stand for ("remove the row"); the row is now removed
   * - N/A
     - rebuilt, frozen, levels, faults, record

The verdict line: ``SIGNOFF FAIL nurbs_chip (not signed off): 24 passed;
failed: drc; open: routing, parasitics, slack, electrical``. The drc check
ran the kit's main decks without the extra rules (``decks.extra_rules =
false``, which the command prints) and counted no marker; it noted 947
markers where the bond pads meet their I/O cells, inside the kit's black
boxes, which it does not count. ``runs/signoff.csv`` holds the run's
``--record`` figures.

The parasitics check failed, at every corner, on two tie nets of spare
clusters, ``spare_44_tielo_gates_net`` (as in route-7) and
``spare_414_tielo_gates_net``: their extracted resistor networks leave some
pins apart. The lvs check of the same run matched the layout, 25 of 25
items. Reading the extraction of ``spare_414_tielo_gates_net`` (the flow's
own, with the same rules) shows 13 resistors and no resistor for the Metal2
segment from (454.56, 2,587.62) to (454.56, 2,590.14) um that joins the tie
cell's via to the rest, although the database's own ordering of that wire
(odb's ``orderWires``, which the extraction runs first) gives one tree from
the tie output to all eight loads. The segment's lower end is a point where
three Metal2 segments, a Via1 and a Via2 meet; in ``spare_44`` the unjoined
end is a point where four Metal2 segments and a Via1 meet. Writing the wire
of ``spare_44`` again as one explicit tree made its extraction whole; the
same did not for ``spare_414``. The item is now a ``tool:`` row in
``signoff/pending``, and the own check ``make check-split-nets``
(``scripts/check_split_nets.py``) stands in for it: it lists every net whose
pins fall into several parts of its extracted network and fails unless the
net's drawn wire joins all its pins. On route-8's final database and its
SPEF it passed (2 such nets, each joined in one piece), and on a copy in
which net ``_007770_`` lost its segment from (1,260.00, 1,866.06) to
(1,260.00, 1,890.42) um it failed (``make check-split-nets-fault``: that net
extracted in two parts, its wire in two pieces).

The own checks all passed: clocks (figures above), utilization 50.9%, decap
6.14% in the lowest of 169 tiles, spares 129.8 um at worst, density with no
marker, routing layers (841,683 signal segments, none above Metal5), scan
flush (six chains of 2,452 or 2,453 flops, every bit out after its chain
length) and four-state (no output unknown for 8,000 ns after the resets).
The split-net check was written after this run and was run on its database
by hand, as above.

The ECO level
-------------

The metal-only ECO was built beside the chip's sign-off (``make eco
eco-synth``, four threads): it rewired ``spare_382_inv`` and
``spare_382_mux2``, 57.6 um from the fault register, took host_stop from
``net50856`` (which had a free load), and touched 6 nets (``_105968_``,
``net50856``, ``u_core.u_host_port.overflow_status``,
``spare_382_tielo_other_net``, ``eco_host_run``, ``eco_fault_next``). The ECO
level's sign-off (``signoff run signoff/nurbs_chip_eco.toml --record -j 12``)
ran from 05:25 to 06:32 and ended ``SIGNOFF FAIL nurbs_chip-eco (not signed
off): 26 passed; failed: routing; open: parasitics, slack, electrical``.
Passed: lock, design, size, structure, bench, equiv, antenna, placement,
coverage, grid, frozen (6 of 6), corners, crossings, exceptions, clocks,
constrained, sdc, macros, power, ir, mutants, rtl, lvs (25 of 25), drc (3 of
3), gatesim (24 of 24) and goals (8 of 8). Slack, electrical and parasitics
read the chip's figures; the fanout miss of route-7's ECO is gone. The
routing check failed on its top layer item, the 49 bond pads, since the ECO
level had no pending row for it; ``nurbs_chip_eco:routing:top_layer`` is now
added, and ``make signoff`` now runs ``make check-routing-layers`` and
``make check-split-nets`` on the ECO's database too. Run on it by hand, both
passed (841,694 signal segments, none above Metal5; the same two tie nets,
each joined in one piece). The base layer check found the 56 layer and
datatype pairs of the ECO's GDS equal to the chip's in 141 s, and its fault
(one cell moved) gave 29 differences.

``make signoff`` took 17,494 s (4 h 52 min) and ended with exit status 2, as
neither level is signed off.

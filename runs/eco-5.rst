eco-5: a second repair round on the routed chip
================================================

Record route-7 left setup at -0.698 ns on 411 endpoints (func and bist,
slow) and 17 slew and 4 load misses after the flow's one repair round on
the routed chip, whose session had read -0.050 ns on one endpoint before the
repaired placement was routed afresh. This record tries a second round on
the repaired, routed database, in four trials: A, B and C on route-7's
(``5_route.odb``, copied as ``5_4_route_round1.odb``), D on route-8's. Every
trial's repair session read the round's own extraction of that database,
scaled for each corner as the sign-off scales it. Its "before" figures equal
the sign-off's to the last digit (func, slow: -0.698 ns and 411 endpoints on
route-7, -0.597 ns and 544 on route-8), so the timer that the round repairs
against is the sign-off's.

Trial A: the same round again
-----------------------------

The flow's repair stage (``flow/route_repair.tcl`` and
``flow/route_repair_route.tcl`` as of ``43ce6cc``, with the database names
taken from the environment) was run a second time: repair on the
extraction, legalize the new and resized cells, write the placement without
wires, and route all of it afresh in a new database (global route, detailed
route on eight threads, 49 minutes, then the antenna rounds). The result was
read by ``signoff run --only parasitics,slack,electrical,clocks``.

.. list-table::
   :header-rows: 1

   * - Figure (func, slow)
     - route-7
     - trial A
   * - repair session, before its repairs
     - -0.698 ns, 411 endpoints
     - -0.698 ns, 411 endpoints
   * - after ``repair_design``
     -
     - -0.979 ns
   * - repair session, at its end (new nets estimated from placement)
     - -0.050 ns, 1 endpoint
     - -0.054 ns
   * - sign-off setup after the route
     - -0.698 ns, 411 endpoints
     - -0.932 ns, 571 endpoints
   * - sign-off slew misses, slow (pad pins facing the board aside)
     - 17
     - 7, all SRAM data and BIST address inputs, worst 1.008 ns against
       0.595 ns
   * - parasitics
     - ``spare_44_tielo_gates_net`` partial
     - the same net partial

The second round made setup worse. Two causes were read off its logs and
databases:

- ``repair_design`` made setup worse (-0.698 to -0.979 ns). It buffered 22
  nets as over the fanout limit of 8 (RSZ-0035) that are over it only
  because the timer counts the pins of antenna diodes as loads; the sign-off
  counts no diode.
- A full route of the same chip is not the same route. Between route-7 and
  trial A, the extracted capacitance of the same net differs by -20% to +30%
  (5th and 95th percentiles over the nets above 20 fF), although only 221
  nets were changed by the repair. The repair session judges the nets that it
  makes or splits from placement (Steiner length), which does not see the
  detours round the SRAM stacks: ``net45641`` has its pins 539 um apart and
  was routed 1,500 um long (374 fF extracted against 113 fF estimated). The
  SRAMs are 685 by 220 um, in two columns at x 934 to 1,620 um and 1,739 to
  2,425 um, stacked in y.

Trials B and C: the changed nets judged on global routes
--------------------------------------------------------

Trial B took the antenna diodes off the chip before the repair (862
diodes), and after the first repair pass it removed every wire, routed the
chip globally afresh, estimated the nets that the pass had changed from
their global routes, and repaired setup and hold in every mode again on
those estimates, before legalizing and routing from those global routes:

.. list-table::
   :header-rows: 1

   * - Repair session step (func, slow)
     - setup, endpoints
   * - before (diodes off)
     - -0.690 ns, 395
   * - after ``repair_design``
     - -0.505 ns, 321
   * - after the first pass (changed nets estimated from placement)
     - -0.054 ns, 5
   * - the same, changed nets estimated from their global routes
     - -0.595 ns, 141
   * - after the second pass (global routes)
     - -0.054 ns, 8

The placement estimate of the changed nets read 0.54 ns better than their
global routes. Trial C kept the diodes on the chip and took only their pins
off the nets around ``repair_design`` (-0.698 to -0.499 ns, 310 endpoints),
and gave every unchanged net back its own global route, so that only the
changed nets (627 in its first pass) were routed globally again. The
detailed routes of trials B and C, which ran from their global routes on
six threads (76 minutes for B, with two antenna rounds since its diodes had
been removed), were stopped with the machine before the sign-off read them;
they have no sign-off figures, and their databases are gone.

Trial D: the routed wires kept
------------------------------

Trial D ran on route-8's repaired, routed database, with
``flow/route_repair.tcl`` in its second-round form (``make repair-round2``,
``ROUTE_REPAIR_ROUTE=kept``, setup margin 0.05 ns) and the route session
``flow/route_repair_kept.tcl``, on four threads beside route-8's sign-off.
As in trial C, the antenna diodes leave their nets around
``repair_design``, and every net of a cell that the repairs resize or move
counts as changed. After the first pass, which estimates the changed nets
from placement, every net is routed globally afresh, the changed nets are
estimated from their global routes while all others stay extracted, and
setup and hold are repaired again; then only the new cells are legalized,
and only the changed nets lose their wires. The route session routes those
nets into the wires of all the others, from fresh pin access.

Two starts stopped in the second pass before the third ran through:

- ``repair_timing -setup`` on global routes crashed (a segmentation fault in
  ``Resizer::stitchTrees``, from ``UnbufferMove``, in the bist setup repair).
  The repairs on global routes now run with ``-skip_buffer_removal``.
- The repair stopped on RSZ-0074 (no tree from the global routes for net
  ``net44046``, found a route to 1 of its 2 pins), first with the routed
  chip's own guides given back to the unchanged nets, then with a fresh
  global route of every net while the unchanged nets' wires were in place.
  The wires of the unchanged nets are now detached from their nets
  (``dbWire detach``) around the global route and attached again at the end,
  and the repair ran through.

.. list-table::
   :header-rows: 1

   * - Repair session step (func, slow)
     - setup, endpoints
   * - before
     - -0.597 ns, 544 (the sign-off read -0.597 ns, 544)
   * - after ``repair_design`` (diodes off)
     - -0.591 ns, 463
   * - after the first pass (changed nets estimated from placement)
     - -0.027 ns, 1
   * - first pass: cells added, resized, removed
     - 407, 99, 43
   * - the same, changed nets estimated from their global routes
     - -0.824 ns, 151
   * - after the second pass (setup and hold in every mode)
     - -0.642 ns, 238 (bist -0.693 ns, 228)
   * - second pass: cells added, resized
     - 82, 135
   * - after legalizing the second pass's cells (global routes)
     - -1.634 ns, 238

The second pass made its own figure worse. Its worst path after the repair
runs from ``u_chan_seq.channel[0]`` through ten ``sg13g2_buf_1`` rebuffer
cells in series, each with one load (``rebuffer382`` to ``rebuffer391``,
about 0.11 ns each), which the repair built in an earlier stage and, with
buffer removal left out, could not take away. Why legalizing 82 new and 135
resized cells moved the estimate by another 1 ns was not traced.

The route session routed 1,339 changed nets into the kept wires of 131,204
nets: pin access found an access point for every pin (no DRT-1231), and the
detailed route ended with 0 violations after its third pass, in 21 minutes
on four threads. One antenna round followed (10 nets), routed the same way,
and left no antenna violation; the route session took 43 minutes in all.

The result was read by ``signoff run signoff/nurbs_chip.toml --only
parasitics,slack,electrical,clocks -j 6`` on the trial's final database:

.. list-table::
   :header-rows: 1

   * - Sign-off figure (slow unless named)
     - route-8
     - trial D
   * - func and bist setup
     - -0.597 ns, 544 endpoints, TNS -113.5 ns
     - -1.683 ns, 357 endpoints, TNS -115.9 ns
   * - worst path
     - ``core_stop`` to ``seg_rd_gray[36]``
     - ``u_chan_seq.channel[0]`` to ``chan_cp_slot[28]``
   * - slew misses (every corner)
     - 15 at slow, 11 at typical and fast
     - 7 at each corner, SRAM data inputs, worst ``seg_mem1`` ``A_DIN[23]``
       1.213 ns against 0.595 ns
   * - load misses
     - 2 at slow, 1 at typical
     - none
   * - clocks check
     - passed
     - passed
   * - parasitics
     - the two tie nets
     - the same two tie nets

Setup is worse, as the repair session's last figure said: the sign-off's
-1.683 ns lies 0.05 ns from the session's -1.634 ns after legalization. With
the wires of the unchanged nets kept, the session's figure for the changed
nets, taken from their global routes, foretold the routed result to within
50 ps, where the fresh routes of route-7, route-8 and trial A missed their
sessions' figures by 0.57 to 0.88 ns. What went wrong in trial D is the repair itself: its second pass lost
0.82 to 1.63 ns against the first pass's estimate, without buffer removal
and with the single-load rebuffer series left on the worst path. Load misses
are gone and slew misses halved, since the second pass judged the new
buffers' nets on their global routes.

What the trials leave
---------------------

- The second round's repair figure can be trusted once the unchanged
  nets keep their wires and the changed nets are judged on global routes,
  and the route of only the changed nets into the kept wires works on this
  chip (no DRT-1231 in 1,339 nets, unlike the 1,899-cell repair of record
  eco-4, whose unchanged cells were not locked).
- The repair on global routes has to reach 0 ns there before the route:
  the first pass's placement estimate read 0.8 ns too good. Removing the
  single-load rebuffer series on the failing paths before that repair, and
  tracing why legalizing the second pass's cells cost 1 ns, come first.
- Neither trial changed the default flow: ``make signoff`` still runs one
  round, routed afresh (route-8), and ``make repair-round2`` runs the
  second round of trial D on the result.

Correction
----------

Record eco-6 found that ``est::estimate_parasitic_net``, which the repair
session used for every changed net between its repair commands, estimates
from placement whatever the parasitics source is set to. The figures above
labelled "changed nets estimated from their global routes" (trials B and
D) are therefore placement estimates of the nets that the first pass
changed, after legalization; only the nets that a repair command changed
while it ran were judged on the incremental global route. The session's
figure after legalization in trial D (-1.634 ns) still came within 0.05 ns
of the sign-off's.

eco-6: the repair round on global routes, with the routed wires kept
====================================================================

Record route-8 left setup at -0.597 ns on 544 endpoints (func and bist,
slow) after the flow's repair round on the routed chip, whose session had
read -0.025 ns before it routed the repaired placement afresh. This record
reads where route-8's misses came from, tries the round in the form that
record eco-5 left as ``make repair-round2`` as the flow's first round, finds
why its estimates missed, and changes the round. Every trial ran on
route-8's unrepaired route (``5_4_route_unrepaired.odb`` and its extraction,
copied from the clean build of ``43ce6cc``), on seven threads (the routes
of trials H2 and I on fourteen). The figures after the route are the
round's own report (``ROUTE_REPAIR_STEP=report``: OpenRCX with the flow's
rules, scaled by 1.12 at slow as the sign-off scales its SPEF); the same
reading of route-8's final route (trial D of record eco-5) equalled the
sign-off's, -0.597 ns on 544 endpoints. No trial was read by ``signoff
run``.

Where route-8's misses came from
--------------------------------

A timing session of its own (not committed) read route-8's final database
with the sign-off's slow SPEF and ``constraints/func.sdc``; it gave -0.597
ns on 544 endpoints, as the sign-off did, and listed the worst path of each
failing endpoint:

- 393 of the 544 paths share one trunk: ``u_chan_seq.reg_unit_q[0]`` through
  ``place46264`` (``sg13g2_buf_8``), whose net ``net46263`` has six loads on
  both sides of the ``cp_mem0`` and ``seg_mem1`` stack. Its extracted
  wire capacitance was 328 fF before the repair and 484 fF after the fresh
  route (at slow, as every capacitance in this record), and the wire to its
  far loads took about 1 ns.
- 77 paths start at ``core_stop`` and pass ``fanout63447``, a
  ``sg13g2_buf_1`` that the round's ``repair_design`` put on a net of eight
  loads and one antenna diode, as over the fanout limit of 8, which the
  sign-off does not count with diodes. All 50 nets that the round read over
  the fanout limit were over it only by their diodes (with the diodes off the
  nets, the count was 0).

So the fresh route's noise on unchanged long nets, and buffers that the
sign-off did not ask for, made most of route-8's misses.

Trials F and G: the round with the wires kept, as ``make repair-round2``
-------------------------------------------------------------------------

Both trials ran ``flow/route_repair.tcl`` with ``ROUTE_REPAIR_ROUTE=kept``
and a setup margin of 0.05 ns on the unrepaired route: a first pass on
placement estimates of the changed nets, the single-load buffer chains that
it left removed, legalization of the new cells, a whole global route, and a
second pass (F: sizing only; G: sizing and buffering), then the route of the
changed nets only into the kept wires. Their code was a branch that is not
committed; its pieces that served are in the round.

.. list-table::
   :header-rows: 1

   * - Figure (func, slow)
     - trial F
     - trial G
   * - before the repairs
     - -0.593 ns, 494 endpoints
     - the same
   * - after ``repair_design``, diodes off
     - -0.247 ns
     - the same
   * - after the first pass
     - +0.043 ns; 53 buffer chain members removed
     - the same
   * - after legalizing, before the second pass
     - -0.062 ns, 17 endpoints
     - the same
   * - after the second pass and its legalization
     - +0.043 ns
     - +0.014 ns
   * - cells added, resized, removed (both passes)
     - 477, 94, 26
     - 480, 93, 28
   * - changed nets routed into the kept wires of 130,778 nets
     - 1,264: 9 minutes, 0 violations, then 3 antenna rounds (40 minutes in
       all)
     - 1,266: the same
   * - after the route
     - -0.377 ns, 197 endpoints
     - -0.379 ns, 198 endpoints

The unchanged nets kept their extraction: over the nets above 20 fF, the
ratio of the capacitance after the route to before lay between 0.955 and
1.053 (5th and 95th percentiles, trial G), where two fresh routes of the
same chip differ by -20% to +30% (record eco-5). But 190 of trial F's 197
misses still ran through ``net46263``, now 450 fF: the repair had resized
one of its loads, so the net counted as changed and was routed again, and
the route laid it 37% longer than before. Its placement estimate had read
206 fF.

A second round with trial F's settings on trial F's route (read by the
same timing session on the round's own extraction) took setup to -0.276 ns
on 61 endpoints; the same net, routed a third time, came to 512 fF.

Why the estimates missed
------------------------

``est::estimate_parasitic_net``, which ``read_mode`` used for every changed
net, estimates from placement whatever the parasitics source is set to
(``EstimateParasitics::estimateWireParasitic``). So the "changed nets judged
on their global routes" of trials B to D (record eco-5) and of F and G were
judged from placement between the repair commands; only the nets that a
repair command changed while it ran were estimated from the incremental
global route. A session that rebuilt trial F's second-pass view showed
``net46263`` at 206 fF of wire, against 421 fF from its global route and
450 fF extracted after the route.

Over trial G's changed nets (456 nets of over 10 fF that existed before and
after), the estimates came out against the extraction after the route as:

.. list-table::
   :header-rows: 1

   * - Estimate / extraction
     - 5th
     - 25th
     - median
     - 75th
     - 95th percentile
   * - placement, all
     - 0.51
     - 0.91
     - 1.09
     - 1.27
     - 1.55
   * - placement, nets over 100 fF (190)
     - 0.41
     - 0.60
     - 0.87
     - 1.07
     - 1.39
   * - global route, all
     - 0.82
     - 0.94
     - 1.03
     - 1.15
     - 1.40
   * - global route, nets over 100 fF
     - 0.78
     - 0.92
     - 1.02
     - 1.15
     - 1.43

Trial H: the changed nets on their global routes
------------------------------------------------

``read_spef`` drops the parasitics of every net that its file does not
hold, so a session cannot read the extraction and then estimate single nets
from global routes. The round now writes the global-route estimate of every
net to SPEF (``estimate_parasitics -global_routing -spef_file``), and
``scripts/merge_spef.py`` puts the changed nets' estimated blocks into a
copy of the extraction in place of their extracted ones, scaled for each
corner; the session reads the merged file. The repair commands then judge
the nets that they change on the incremental global route. The round, in
trial H:

- detaches every routed wire and routes the chip globally (3 minutes);
- takes the antenna diodes off their nets before the timer first reads the
  design, and puts them back before it hands the wires on (taking them off
  later stopped the next repair command, EST-0104);
- runs ``repair_design``, the macro pin buffers and the clock balancing on
  placement estimates (``repair_design`` on global routes stopped with
  RSZ-3016), legalizes their cells and routes the chip globally again
  (an incremental global route of their changes had not ended after 15
  minutes, and a whole one with the cells not yet legal ended congested,
  GRT-0116);
- repairs setup and hold in every mode with the changed nets on their
  global routes, removes the single-load buffer chains, legalizes the new
  and resized cells, and reads the result on global routes once more.

.. list-table::
   :header-rows: 1

   * - Repair session step (func, slow)
     - trial H
   * - before (diodes off)
     - -0.585 ns, 489 endpoints (-0.593 ns, 494 with them)
   * - after ``repair_design``
     - -0.264 ns
   * - after the clock balancing, changed nets on global routes
     - -0.264 ns
   * - after the setup and hold repairs
     - +0.002 ns
   * - buffer chain members removed
     - 0 of 378 new buffers
   * - cells added, resized
     - 468, 116
   * - after legalizing (global routes)
     - -0.018 ns

Its detailed route did not converge: the changed nets' guides came from the
incremental global route that the repair commands had kept, and after 44
passes the route still had 70 violations, shorts with the SRAMs' supply
pins on Metal4 at their lower edge most of them; it was stopped. Trial H2
took trial H's repaired placement, routed the chip globally once more as a
whole (3 minutes) and routed the changed nets from those guides: 9,526,
796, 686, 4 and 0 violations in its first five passes, as trial F's route
did. The round now ends with a whole global route in the repair session
itself (trial I).

Trial H2's route took 8 minutes on 14 threads and three antenna rounds (32
minutes in all), and the round's report read:

.. list-table::
   :header-rows: 1

   * - Figure (slow unless named)
     - route-8 (sign-off)
     - trial F
     - trial H2
   * - func and bist setup
     - -0.597 ns, 544 endpoints
     - -0.377 ns, 197
     - -0.682 ns, 456
   * - hold, every mode (fast)
     - met
     - met, least 0.095 ns
     - met, least 0.095 ns
   * - pins over slew, over capacitance (the 21 board-facing pad pins
       among them)
     - 36 and 23 (trial D's session, record eco-5)
     - 27 and 21
     - 28 and 21

The session's last figure (-0.018 ns) missed the route by 0.66 ns. 440 of
the 456 misses run through ``place46264`` again, and through a second long
net of the same cone, ``place43890``'s (319 fF before the round): the
repairs had resized cells on both, both were routed again, and they came to
466 fF and 419 fF. Judging the changed nets on global routes did not help
where the route of a long net into the finished chip differs from its
global route: ``net46263``'s global route read 421 fF in trial G's
placement, and its routes came to 450 to 512 fF.

Trial I: the long nets left as they are
---------------------------------------

Trial I ran the round as trial H2 did (with the whole global route at its
end) and kept the setup repairs off the long routed nets: every net of 150
fF or more in the extraction (168 fF at slow; 1,195 nets) that the round
had not changed yet, and every cell on such a net, are dont_touch while a
setup repair runs. The hold repairs run without: the first try stopped in
the shift hold repair, which can't buffer a dont_touch net (RSZ-3009).

.. list-table::
   :header-rows: 1

   * - Repair session step (func, slow)
     - trial I
   * - before (diodes off)
     - -0.585 ns, 489 endpoints
   * - after ``repair_design``, the macro pin buffers and the clock balancing
     - -0.264 ns
   * - long nets dont_touch in each setup repair
     - 979 nets and 3,477 cells
   * - after the setup and hold repairs (every mode)
     - -0.132 ns (the repairs reported RSZ-0062: not every miss repaired)
   * - buffer chain members removed
     - 0 of 259 new buffers
   * - cells added, resized
     - 482, 92
   * - after legalizing and the whole global route
     - -0.132 ns
   * - changed nets routed into the kept wires of 130,843 nets
     - 1,254

Its detailed route did not converge: after 34 passes it still had 77 to
150 violations, shorts with the SRAMs' supply pins on Metal4 over
``cp_mem1`` most of them, on the same nets as in trial H (``net47663``,
``u_core.reg_rdata[28]``, ``u_core.cp_a_wdata[16]`` and the outputs of two
status synchronisers; in trial H only ``net47663`` of these was a changed
net). The whole global
route at the end of the repair session did not cure what the whole global
route in a session of its own had cured in trial H2; why was not traced.
The route was stopped, and the trial's timing after the route was not
read. Its session's last figure, -0.132 ns, is the first of these trials
not to read near 0 ns before the route, since the long nets kept their
extracted delay.

What the flow does now
----------------------

The default flow's first round stays as in route-8 (``ROUND1`` in the
Makefile: the repaired placement routed afresh), since no trial of the
round that keeps the wires reached 0 ns after its route and the last two
forms did not route cleanly in one session. ``make repair-round2`` runs the
round in trial I's form on the first round's result, and
``ROUTE_REPAIR_ROUTE=kept`` runs it on any routed database. The next steps
are the route of trial I's form (a whole global route of the changed nets
in a session of its own, as in trial H2) and a setup repair that buffers a
long net at the channel between the SRAM columns instead of leaving it.

eco-7: why the repair session reads better than its own timer read afresh
==========================================================================

Record route-9 found that the repair stage's session read func setup at
0.001 ns after its functional repairs, and -0.229 ns on 98 endpoints when
it read the same mode again from the extraction after the test-mode hold
repairs, which changed no cell. This record traces that difference to a net
and tries one change of the repair session on it. Every session ran in a
separate checkout of commit ``c7cfadc`` (the flow of ``5c28152``) with a
build folder of its own, on four threads, from copies of route-9's
unrepaired route (``5_4_route_unrepaired.odb`` and its extraction at both
corners). The changes stand as patches to ``flow/route_repair.tcl`` beside
this record; neither is part of the flow. No session was read by ``signoff
run``.

The commands, with the patch applied to the copy::

   ROUTE_REPAIR_IN=5_4_route_unrepaired ROUTE_REPAIR_OUT=5_route \
   ROUTE_REPAIR_ROUTE=fresh ROUTE_REPAIR_SETUP_MARGIN=0 ROUTE_REPAIR_STEP=repair \
   make -f $FLOW_HOME/Makefile FLOW_HOME=$FLOW_HOME DESIGN_CONFIG=flow/config.mk \
     WORK_HOME=build/flow LANES=2 NUM_CORES=4 run RUN_SCRIPT=flow/route_repair.tcl

and for trial B then ``RUN_SCRIPT=flow/route_repair_route.tcl`` (the route)
and ``ROUTE_REPAIR_STEP=report`` (the round's own extraction and every
mode's figures).

Trace A: the same session, read afresh (``eco-7-reread.patch``)
---------------------------------------------------------------

The patch writes the worst path of every endpoint with less than 0.4 ns of
setup slack right after the functional setup and hold repairs, reads the
func mode again at once, and writes the same report. The session repeated
route-9's figures exactly: -0.597 ns on 450 endpoints before the repairs,
0.001 ns after the func repairs, and -0.229 ns on 98 endpoints read afresh,
so the test-mode hold repairs play no part. Of the 729 paths in the report
read afresh, 345 pass ``place47335/X`` (a ``sg13g2_buf_4`` on the decode of
``u_chan_seq.reg_unit_q[1]``), and none of the 623 paths of the report in
the session does. For the 97 endpoints that failed afresh and also stood in
the session's report, no driven capacitance on the pins that both readings'
paths share differed by more than 5 fF; the worst path itself changed, to
this net.

The net, ``net47334``, was probed with ``report_net`` (trial B below) before
and after each setup repair:

.. list-table::
   :header-rows: 1

   * - Reading of ``net47334`` (slow)
     - wire capacitance
   * - read from the extraction, before the bist setup repair
     - 418 fF
   * - in the session, after each of the five setup repairs (bist 1 to
       4, func 1)
     - 234 fF
   * - read afresh from the extraction after each of them
     - 418 fF

Its pins do not change, so it is not one of the changed nets that
``read_mode`` estimates; its driver sits at (1350, 2119) um and its seven
loads at y 2651 to 2667 um, from x 1285 to 1779 um, across an SRAM stack.
A setup repair that works on a net's cells re-estimates the net from the
session's parasitics source, which is placement, and that estimate of this
net, 234 fF, is 56% of its extracted wire. The session then times every path through it as if its route ran
straight across the stack, and leaves them as met. That is the 0.23 ns:
route-9's sign-off found 156 of its 308 failing paths through this net, at
472 fF after the route of the repaired placement.

Trial B: repeat the setup repair until a fresh reading agrees (``eco-7-rounds.patch``)
--------------------------------------------------------------------------------------

The patch makes each setup repair of the session (bist, then func) a loop
of up to four rounds: repair, read the mode afresh from the extraction with
the changed nets estimated, and stop once no endpoint fails on that reading.

.. list-table::
   :header-rows: 1

   * - Round
     - in the session after the repair
     - read afresh
   * - bist 1
     - 0.002 ns, 0 endpoints
     - -0.077 ns, 25 endpoints
   * - bist 2
     - 0.001 ns, 0
     - -0.229 ns, 98
   * - bist 3
     - 0.001 ns, 0
     - -0.006 ns, 2
   * - bist 4
     - 0.001 ns, 0
     - -0.004 ns, 2
   * - func 1
     - 0.001 ns, 0
     - 0.001 ns, 0

After the test-mode hold repairs the session read func and bist at 0.001
ns with no failing endpoint, where route-9's read -0.229 ns on 98. The
session took 17 minutes (the bist repair 453 s against 151 s). The route of
the repaired placement (``flow/route_repair_route.tcl``, four threads)
ended with 0 violations after two antenna rounds, in 89 minutes. The round's
own report on it (OpenRCX with the flow's rules, scaled by 1.12 at slow, as
the sign-off scales its SPEF), beside the same report read on route-9's final
route, which gave the sign-off's own figures:

.. list-table::
   :header-rows: 1

   * - Figure (the round's own report)
     - route-9's final route
     - trial B
   * - func and bist setup, slow
     - -0.897 ns, 308 endpoints, TNS -78.03 ns
     - -0.541 ns, 361 endpoints, TNS -66.87 ns
   * - hold, least (shift, fast)
     - 0.019 ns
     - 0.052 ns
   * - pins over slew and load, nets over fanout (the timer's own
       count, pads and diodes included)
     - 36, 23, 39
     - 37, 24, 42

The worst slack improved by 0.36 ns and the total by 11 ns, and setup still
fails. Of trial B's 361 failing paths, 319 start at
``u_chan_seq.reg_unit_q[0]``: its decode passes three long nets in series,
``place46264`` (``sg13g2_buf_8``, 540 fF), ``place45135`` (356 fF) and
``place43890`` (298 fF), each a wire across the SRAM columns, and the worst
path (to ``u_chan_seq.cp_length[15]``, -0.541 ns) spends about 1.05 ns on
the first of them. These are nets that the repair made or split, judged on
placement estimates and routed afresh after it, the cause that record eco-6
found.

What this leaves
----------------

- The repair session's own figures after a setup repair read the nets of
  every cell that the repair touched on placement estimates, whatever their
  extraction says; only a fresh reading shows the routed wires. The flow's
  session log therefore overstates what the repair reached, as in route-9.
- Repeating the repair against fresh readings removes that part (trial B),
  but not the nets that the repair itself makes or splits, whose routes
  come out longer than their estimates.
- Trial B is not part of the flow: a change of the repair stage needs a
  whole ``make signoff`` (4 h 33 min in route-9) before its figures can be
  signed off, and release 1.0 is built from route-9's flow. Neither the
  sign-off nor any own check read trial B's database.

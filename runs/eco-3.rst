eco-3: repair stage on the routed database of route-5
=====================================================

The repair stage of eco-2 (``flow/route_repair.tcl``) was changed as that
record asked and tried on route-5's routed database (``5_3_fillcell.odb``), on
four threads beside route-5's sign-off run. The changes:

- The repairs run in a new order: slew, load and fanout in func; the clock
  balance; hold in shift; setup and hold in bist; then setup and hold in func;
  and the test modes are read again at the end. In eco-2 the test modes' hold
  buffers came after the func setup repair and worsened it.
- One pass of the clock balancing of the clock tree stage runs on the
  extracted wires (``::balance_routed``), to bring CLK_CORE's spread under
  0.6 ns.
- Antennas are repaired on the new global routes before the detailed route,
  with every placed cell locked meanwhile.
- The placed and globally routed state is written as ``5_4_route_placed.odb``,
  and the detailed route runs in a session of its own
  (``flow/route_repair_route.tcl``); the reports have one too. In eco-2 the
  kernel killed the stage in its reports.

The Makefile calls the stage between the stock route and the final stage
only with ``ROUTE_REPAIR=1``; it is off by default until it routes clean, so
the default flow stays the one that route-5 ran. The trials ran the stage's
sessions directly (``make -f $FLOW_HOME/Makefile ... run
RUN_SCRIPT=flow/route_repair.tcl`` with ``ROUTE_REPAIR_STEP`` set, as the
Makefile does), on a copy of route-5's ``5_3_fillcell.odb``.

Figures by the stage's own extraction (slow corner; nets that the repairs
made or split are estimated from placement):

.. list-table::
   :header-rows: 1

   * - Step
     - func setup
     - bist setup
     - hold, every mode
     - slew, capacitance, fanout
   * - as routed
     - -1.366 ns, 473 endpoints
     - not read
     - func -0.007 ns (slow), -0.018 ns (fast)
     - 105, 78, 45
   * - slew and load repair
     - -2.042 ns, 643
     -
     -
     - 52, 21, 6
   * - clock balance
     - -2.369 ns, 669
     -
     - func +0.107 ns (slow), +0.011 ns (fast)
     - 52, 29, 6
   * - shift hold, then bist
     -
     - -0.509 ns, 59
     - shift +0.177 (slow), +0.100 ns (fast)
     -
   * - func setup and hold
     - -0.420 ns, 64
     -
     - func +0.177 (slow), +0.100 ns (fast)
     - 52, 29, 6
   * - read again at the end
     -
     - -0.574 ns, 123
     - shift and bist met
     - 52, 30, 6

The own extraction read the unrepaired func setup 0.64 ns better than the
sign-off did (-1.366 against -2.004 ns), where in eco-2 it read it 1.0 ns worse;
so these figures tell the direction, not the sign-off's value. The slew and
load repair cost 0.68 ns of setup, which the setup repair won back. The clock
balance took CLK_CORE's spread from 0.651 to 0.513 ns by the stage's own
figures, with 1,154 chains of 1,160 cells, and cost 0.33 ns of setup before the
setup repair.

The repairs added 1,899 cells (1,160 of them balance chains), resized 216 and
removed 45. 15,544 nets were touched (11,254 of them for a wire within 1 um of
a changed cell) and 13,645 wires destroyed. The global route left no touched
net without guides, and the antenna repair on it added 561 diodes and moved no
cell. The repair session took about 43 minutes.

The detailed route did not run:

- First trial: the router stopped before its first pass with DRT-1231 (a pin
  without an access point) on 29 pins of cells that the repairs did not touch,
  on nets that kept their wires: 22 A1 pins of sg13g2_a22oi_1, two outputs of
  sg13g2_nand2_1 and five SCD pins of scan flops. Their neighbours show no
  common new cell.
- Second trial, with every cell locked during the antenna repair: the same
  pins. The antenna repair was therefore not the cause.
- Third trial, restarted from ``5_4_route_placed.odb``: the stage read the
  pins from its log, destroyed their nets' wires and routed again. 28 wires
  went in the first round, and each later round named one new pin (an SCD pin
  of ``cp_wr_count[58]``, then of ``cp_wr_count[8]``); the stage stopped after
  its second retry.
- Fourth trial: every wire on the named pins' cells is destroyed in each
  round, for up to six rounds. The rounds named 28 pins (141 wires
  destroyed), then 29 (3 wires), then 65 (171 wires), and the trial was stopped
  in its fourth round.

The third and fourth trials are flawed. The repair session wrote
``5_4_route_placed.odb`` before it put the saved guides back, so the database
that they read held no guides on the 125,727 nets that kept their wires. Their
rounds say nothing sure about the retry, and the growth from 28 to 65 pins may
come from the missing guides. The script now writes the database after the
guides are restored; no trial has run since.

The first two trials did route with the guides restored, in the same session,
and stopped on the same 29 pins, all on nets that kept their wires. Eco-2 on
route-4 destroyed the same kind of neighbourhood and routed; why this database
differs is not known. Left for the next pass: run the route session again on
a database written after the guides are restored, with the retry of the fourth
trial (``flow/route_repair_route.tcl``); if it still stops, destroy every
signal wire, keep the restored guides and route the whole chip again from
them, which costs a full detailed route (an hour on eight threads); and read
the stock route's ``pin_access`` step, which this session does not repeat.

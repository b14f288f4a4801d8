eco-4: the repaired chip routed afresh
======================================

Record eco-3 left the repair stage unable to route: on route-5's repaired
database the detailed route stopped in its first pass with DRT-1231 (a pin
without an access point) on 29 pins of cells that the repairs had not
touched. This record traces that and changes how the stage routes.

The repair session was run again on route-5's routed database
(``5_4_route_unrepaired.odb`` and its SPEF), with the placed database now
written after the saved guides are restored, on four threads. It gave the
same repairs as in eco-3 (1,899 cells added, 15,544 nets touched, 125,727
nets with their guides restored). The route session then ran three ways:

.. list-table::
   :header-rows: 1

   * - Route session
     - Result
   * - route the changed nets into the kept wires; on DRT-1231 destroy the
       wires of every net on the named pins' cells and route again
     - DRT-1231 on 28 pins (141 wires destroyed), then on 29 (3 wires), then
       stopped
   * - as above, destroying also every wire within 2 um of the named cells
     - DRT-1231 on 28 pins (714 wires destroyed), then on 62 (930 wires),
       then stopped
   * - every signal wire and guide removed, the repaired placement written as
       DEF and read into a fresh database, global route, ``pin_access`` and
       a whole detailed route
     - no DRT-1231; 0 violations after the detailed route (51 min on six
       threads), then the antenna rounds

Destroying wires around the named pins made the count grow, so the missing
access points are not caused by a neighbouring net's wire. All the failing
pins carry a stored preferred access point (22 of the first 29 are A1 of
sg13g2_a22oi_1). Clearing the stored access points, or running ``pin_access``
again in the same session, did not change the pin access step, which still
computes 2,529 pins of 109 unique instance patterns, and its cause was not
found. The route session (``flow/route_repair_route.tcl``) now starts from a
fresh database instead: the repair session removes every signal wire and
guide and writes ``5_4_route_placed.def`` with its dont_touch cells listed
beside it, and the route session reads them with the LEFs, restores the
supply connections (``flow/supply_connect.tcl``, shared with the floorplan's
grid), routes globally with the flow's adjustments, repairs antennas,
computes pin access and routes the whole chip, then repairs antennas, fills
the rows and writes ``5_route.odb``. This costs a whole detailed route (about
an hour) where an incremental one took minutes, but it is the path on which
the flow's own route stage runs.

The repair session of this trial is eco-3's: it read route-5's extraction at
its nominal values in both corners and estimated new nets with the
platform's wire values, which record correlation-1 shows to read 0.64 ns and
more optimistic than the sign-off. It is not the repair that the flow now
runs, whose extraction is scaled as the sign-off's. The rerouted chip was
then read by the sign-off's slack and electrical checks (``signoff run
--only slack,electrical``, six jobs, on ``5_route.odb`` copied as
``6_final.odb``) and by the own clock check:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow unless named)
     - route-5
     - eco-4
   * - func and bist setup
     - -2.004 ns, 784 and 785 endpoints
     - -1.546 ns, 617 endpoints (bist)
   * - hold
     - -0.019 ns (fast), one scan input, every mode
     - -0.016 ns (shift, fast), host_data[8] to ``hold[72]``
   * - pins over slew, slow
     - 145
     - 69
   * - pins over capacitance, slow
     - 104
     - 22
   * - SRAM inputs over slew, typical and fast
     - 26 and 19
     - 31 and 24
   * - clock nets over a fanout of 8
     - 2 (16 and 9)
     - 2 (16 and 9)
   * - CLK_CORE insertion and skew (own check)
     - 4.124 to 4.839 ns, 0.716 ns
     - 4.166 to 4.785 ns, 0.619 ns
   * - CLK_HOST insertion and skew (own check)
     - 2.787 to 3.259 ns, 0.473 ns
     - 2.807 to 3.165 ns, 0.358 ns

The own clock check's route-5 figures are from its present form, which reads
the sign-off's corner scaling and Liberty (0.716 ns where route-5's own run
printed 0.666 ns). The worst setup path still ends at a clock gate's enable
(``_363914_/GATE`` from ``reg_unit_q[0]``), since route-5's tree predates the
balancing ahead of the gates (record tree-1), and the two fanout misses are
that tree's own. The route session took 84 minutes on six threads: 3 for the
global route, 51 for the detailed route (0 violations) and the rest for two
antenna rounds, which ended with no violation. No DRC deck, LVS or other
sign-off check has read this database.

route-6: the changed flow to detailed route, from route-5's floorplan
=====================================================================

The flow of commit ``133966e`` (gates balanced ahead of the gate and clock
nets split at 8 loads as in record tree-1, the wire values of record
correlation-1 in every estimate, 20% slew and capacitance margins, and every
violating endpoint repaired) was run from route-5's floorplan
(``2_floorplan.odb``, whose inputs did not change) through placement, the
tree, global route and detailed route, on eight threads, beside other jobs.
The ORFS stages were called directly, as the Makefile calls them. The
repair stage on the routed chip was started on the result but did not finish
within the working window, and no sign-off check has read this run.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-5
     - route-6
   * - placement repair, setup at placement (endpoints failing before)
     - -0.006 ns (285)
     - -0.157 ns (827)
   * - tree stage: balance cells
     - 10,518
     - 6,207 (290 chains ahead of gates)
   * - tree stage: setup after setup repair, then after hold repair
     - not printed, -0.770 ns
     - -0.197 ns, -0.787 ns (TNS -103.7 ns)
   * - tree stage: hold buffers
     - 4,342
     - 3,731 (2,871 of 4,025 hold cells on scan inputs)
   * - global route: setup after repair, by the stage's estimate
     - -0.690 ns (platform wire values)
     - -0.304 ns (fitted values), TNS -22.0 ns
   * - global route: func setup at slow read again by
       ``scripts/report_timing.tcl`` (fitted estimate)
     - -1.430 ns (record correlation-1)
     - -0.378 ns, -34.0 ns over 221 endpoints; hold met
   * - global route: overflow, wire length
     - none, 11.7 m
     - none, 11.6 m
   * - detailed route: violations, time
     - 0, 1:00:03
     - 0, 50:47
   * - routed func setup, slow (own extraction, sign-off scaling)
     - -2.004 ns, 784 endpoints (sign-off)
     - -0.488 ns, -58.6 ns over 402 endpoints
   * - routed hold, fast (own extraction)
     - -0.019 ns, one scan input, every mode (sign-off)
     - func and bist met; shift -0.017 ns at ``sp_buf`` B_DIN[3]
   * - routed bist setup, CLK_HOST
     - not read apart
     - -0.090 ns on 6 endpoints
   * - CLK_HOST insertion (own check)
     - 2.787 to 3.259 ns
     - 3.373 to 3.878 ns, over 3.5 ns
   * - CLK_CORE insertion and skew (own check)
     - 4.124 to 4.839 ns, 0.716 ns
     - 4.144 to 5.610 ns, 1.466 ns

The global route's estimate now lands within 0.11 ns of the routed chip's
extraction (-0.378 against -0.488 ns), where route-5's stage read 1.3 ns
optimistic. The routed setup is 1.5 ns better than route-5's, before any
repair on the routed wires, and the slew misses by the own count are 41 at
slow, against 145 at route-5's sign-off.

The clocks got worse. The latest CLK_CORE sink (``drain_cp_from[4]``) sits
behind clock gate ``_363959_``, whose output drives 234 fF of wire to the
first buffer of its tree with 1.48 ns of slew and 0.995 ns of delay::

     1    0.234    1.479    0.995   11.730 ^ _363959_/GCLK (sg13g2_slgcp_1)
     2    0.039    0.094    0.555   12.286 ^ clkbuf_0__181093_/X (sg13g2_buf_16)

The placer puts a gate beside its enable logic, the tree builder puts the
gate's first buffer at the centre of its sinks, and the weak gate drives the
wire between them. The fitted wire values made such gates read late at the
tree stage already (CLK_HOST's latest sink at 4.20 ns before the balance,
against 3.60 ns in route-5), and the balance pulls every sink of a domain up
to the latest one, which took CLK_HOST over its 3.5 ns insertion limit. Commit
``e1217fc`` puts a sg13g2_buf_16 at the output of every gate whose loads lie
more than 30 um away. The tree stage was run again with it on route-6's
placement (trial tree-2, same flow otherwise):

.. list-table::
   :header-rows: 1

   * - Tree stage (placement estimates)
     - route-6
     - tree-2
   * - gates buffered at their output
     - none
     - 22
   * - latest CLK_CORE sink before the balance
     - 4.908 ns
     - 4.627 ns
   * - CLK_CORE after the balance
     - 4.419 to 4.906 ns
     - 4.109 to 4.625 ns
   * - CLK_HOST before, after the balance
     - 4.202 ns, 3.679 to 4.198 ns
     - 4.202 ns, 3.679 to 4.198 ns
   * - balance cells
     - 6,207
     - 5,629
   * - hold buffers
     - 3,731
     - 66
   * - setup after the stage, TNS
     - -0.787 ns, -103.7 ns
     - -0.472 ns, -72.2 ns
   * - stage time
     - 37:48
     - 28:23

The gate buffers took the CLK_CORE outlier away, and with it nearly all of
the tree stage's hold repair and its cost in setup. CLK_HOST did not move: its
latest sink before the balance is not behind a far gate. In route-6's routed
database the latest CLK_HOST sinks (``knot_written[0]``, ``knot_released[2]``,
3.878 ns) are those that got the longest balance chains (1.33 ns), so the
chains were sized against a latest arrival that the placement estimate put at
4.20 ns and that the routed wires do not reach. Which sink set it was not
found. The balance of the repair stage on extracted wires can add chains but
not shorten them, so this needs a lower target for CLK_HOST at the tree stage,
for example from the 3.5 ns limit, and a routed run to judge it.

The tree stage's hold repair cost 0.59 ns of setup (-0.197 to -0.787 ns by the
stage's estimate), and most of its cells sit on scan inputs. It was not
studied further.

The repair stage on the routed chip (the flow's present one, with the
sign-off's corner scaling and the route session of record eco-4) ran on
route-6's routed database, on eight threads beside other jobs, in 41 minutes.
By its own extraction, with new nets estimated from placement:

.. list-table::
   :header-rows: 1

   * - Step
     - func setup, slow
     - other modes
     - slew, capacitance misses
   * - as routed
     - -0.488 ns, 402 endpoints
     -
     - 41, 22
   * - slew and load repair
     - -0.836 ns, 548
     -
     - 32, 21
   * - clock balance
     - -0.828 ns, 605; hold -0.062 ns (fast) on 82
     -
     - 32, 21
   * - shift hold, bist setup and hold
     -
     - shift hold met; bist -0.172 ns, 60
     -
   * - func setup and hold
     - -0.167 ns, 53; hold met
     -
     - 32, 21
   * - test modes read again
     -
     - bist -0.202 ns, 50; shift hold -0.517 ns (fast) on one endpoint
     - 32, 21

It added 5,967 cells, resized 127 and removed 57, and wrote the repaired
placement as DEF. The func repair broke the hold of one shift endpoint, which
nothing repairs after it. The slew and load repair leaves 32 and 21 misses by
its own count. The route session on this placement had not finished when the
working window closed, so nothing here was read after routing, and the
global route of trial tree-2 did not finish either.

``doc/routed.png`` is this run's ``5_3_fillcell.odb``, drawn with
``scripts/layout_def.tcl`` and ``scripts/layout_picture.py``.

After commit ``e3cb74e``, which moved the tree stage's buffer creation into
one procedure, the tree stage was run once more on route-6's placement. Every
figure of its log matched trial tree-2 (22 gate buffers, 649 leaf buffers, 4
fanout buffers, 5,629 balance cells, 66 hold buffers, -0.472 ns and -72.2 ns),
though the database's checksum differed; the two databases were not compared
cell by cell.

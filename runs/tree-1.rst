tree-1: clock gates balanced ahead of the gate
==============================================

In route-5 the worst setup path at sign-off (-2.004 ns, func, slow) ended
at the enable of clock gate ``_363966_``. The register that launched it sits
behind the same gate, and the tree stage had pulled that register into the
skew window with a balance chain behind the gate, so it was clocked at
4.53 ns while the gate's own clock pin saw 2.04 ns. The enable lost 2.49 ns
of its period before any logic. The balance script
(``flow/clock_balance.tcl``) only ever delayed registers, and a gate's clock
pin, which is not a register pin, stayed at the tap level.

The script now first walks each clock gate's fan-out through the tree's
buffers and earlier chains. Where every sink behind the gate is early, the
chain goes on the gate's clock pin, sized so that the latest of those sinks
lands in the middle of the window (a macro clock pin at its low edge, as
before). Sinks behind a gate that got a chain wait for the next pass; the
other early sinks get leaf chains as before. ``flow/cts_post.tcl`` also
splits any clock net over the kit's fanout limit of 8 into groups of at most
8 loads before the balance, since route-5 left a gated net's first buffer
with 16 loads and a leaf with 9, whose balance chain then drove 9.

The clock tree stage was run on route-5's placement (``3_place.odb``) with
these two changes and 20% slew and capacitance margins, on eight threads,
with the platform's wire values (before record correlation-1), and
compared with route-5's own tree stage:

.. list-table::
   :header-rows: 1

   * - Figure, tree stage (placement estimates)
     - route-5
     - tree-1
   * - setup after the balance, before repair
     - -2.436 ns
     - -1.598 ns
   * - setup after repair
     - -0.770 ns
     - -0.239 ns
   * - setup TNS after repair
     - -177.0 ns
     - -7.6 ns
   * - worst gate enable (slack at the gate's GATE pin, after repair)
     - -0.550 ns
     - -0.071 ns
   * - gate clock pin arrival, 299 gates
     - 2.09 to 3.44 ns
     - 2.20 to 4.33 ns
   * - gates with a negative enable slack
     - 46
     - 3
   * - balance chains, cells
     - 3,467, 10,518
     - 225 ahead of gates and 1,988 others, 5,835
   * - CLK_CORE sinks, after the balance
     - 4.429 to 4.930 ns
     - 4.429 to 4.930 ns
   * - CLK_HOST sinks, after the balance
     - 3.153 to 3.602 ns
     - 3.153 to 3.600 ns
   * - clock nets split for fanout
     - none
     - 4 buffers
   * - stage time
     - 37:17
     - 21:37

Lines from the stage's log (``4_1_cts.log``)::

    Clock balance pass 1: CLK_CORE 12493 sinks, 2.252 to 4.930 ns, spread 2.678 ns
    Clock balance final: CLK_CORE 12493 sinks, 4.429 to 4.930 ns, spread 0.502 ns
    Clock balance: 225 chains ahead of clock gates, 1988 behind them or on free leaves, 5835 cells
    worst slack max -0.239
    tns max -7.6

The global route stage that followed on the same database (platform wire
values, repair of 5% of the violating endpoints as route-5 had) ended at
-0.345 ns against route-5's -0.690 ns. Both figures come from the platform's
wire values, which record correlation-1 shows to read about 0.7 ns
optimistic at the worst endpoints, so they compare the two trees and say
nothing about the sign-off figure.

Not checked here: the gate-enable slack after routing and at sign-off, hold
at the fast corner after the tree, and the clock slew at the gates' new
chains. The arrival figures are placement estimates at the slow corner.

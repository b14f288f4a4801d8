release-1: the release bars of both levels on route-9's build
=============================================================

Release 1.0 is built from run route-9: a clean clone of commit ``5c28152``,
on which ``make signoff`` built the chip and its metal-only ECO and signed
both off with ``--record`` (record route-9). The clone was then brought to
commit ``c7cfadc``, whose changes since ``5c28152`` are the port timing
report, ``make release``, the default hand-off level and documents, with no
input of the flow or of the sign-off's configurations changed, and ``make
release`` ran there from 19:53 to 22:06 (7,964 s): ``signoff run
signoff/nurbs_chip.toml --release -j 10`` (4,583 s), then ``signoff run
signoff/nurbs_chip_eco.toml --release -j 12`` (3,381 s), each with its own
output folder. The command was at version 1.6d. Beside it ran the sessions
of record eco-7, on four threads.

A release leaves nothing open: the rows of ``signoff/pending`` are printed
beside each miss, but they do not turn it into an open item. Both levels
failed on the four items that route-9 listed, and ``make release`` ended
with exit status 2 (make's, for the target's status 1).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (the command's last line)
   * - ``nurbs_chip``
     - ``SIGNOFF FAIL nurbs_chip (not signed off): 26 passed; failed:
       routing, parasitics, slack, electrical; not applicable: frozen,
       rebuilt, levels, faults``
   * - ``nurbs_chip_eco``
     - ``SIGNOFF FAIL nurbs_chip-eco (not signed off): 27 passed; failed:
       routing, parasitics, slack, electrical; not applicable: rebuilt,
       levels, faults``

At each level the record check passed (18 of 18 items): every figure of the
release run equals the figure that route-9's ``--record`` run wrote to
``runs/signoff.csv``. The figures line of the chip's run::

   bench_step_cycles=122 bench_channel_cycles=525 bench_tick_cycles=3050
   synth_cells=1.9728e+05 die_area_um2=1.129e+07 core_area_um2=7.0777e+06
   cell_area_um2=2.2594e+06 wire_length_um=8.8359e+06 power_mw=105.42
   period_ns=8.333 setup_slack_ns=-0.89675 hold_slack_ns=0.018919
   timed_endpoints=1.3794e+05 exceptions=23 excepted_endpoints=22531
   max_delays_ns=118.33

The checks that passed at the chip: lock, design, size, structure,
placement, bench (17 of 17), antenna, equiv (6 of 6), coverage, grid,
crossings (21 of 21), corners, exceptions, clocks (24 of 24), constrained,
sdc, macros (11 of 11), power, ir, lvs (25 of 25), mutants, rtl, gatesim
(24 of 24), drc (3 of 3), goals (4 of 4) and record (18 of 18). The ECO
level passed the same checks and frozen (6 of 6), with goals 8 of 8 (no cell
added, moved or resized, the rerouted nets within their bound). The drc
check printed ``the kit's extra rules were not run: this is a release of
over 10,000 cells`` at both levels.

The four failures, with the figures that the release runs read (the same as
route-9's):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -0.897 ns at slow on 308 of 31,419 func endpoints (TNS -78.03
       ns), the same in bist; 58 of 60 items passed, hold among them
   * - electrical
     - 14 slew and 2 load misses at slow, 9 and 1 at typical, 10 and 1 at
       fast; 10 of 28 items passed
   * - routing
     - the top layer item: the 49 bond pads on TopMetal2, which are the
       chip's ports (a fault of the command for a padded chip; the own check
       ``make check-routing-layers`` passed in route-9); 5 of 6 items passed
   * - parasitics
     - ``spare_44_tielo_gates_net`` partial at every corner (a fault of the
       extraction; the own check ``make check-split-nets`` passed in
       route-9); 0 of 3 items passed

So neither level is signed off, and release 1.0 is the chip and its ECO as
route-9 built them, with these four items open. The own checks were not run
again by ``make release``; their figures are route-9's.

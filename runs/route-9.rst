route-9: make signoff from a clean checkout, both levels to their verdicts
==========================================================================

``make signoff`` was started at 13:43:57 on a clean clone of commit
``5c28152`` (RTL frozen at ``cf5c276``, LANES 2), with the default settings:
14 threads for the stages, ten jobs for the chip's sign-off and twelve for
the ECO level's. The flow is route-8's: the repair round on the routed chip
is the fresh round (``ROUND1`` in the Makefile), whose placed database the
record eco-6 showed byte for byte equal to route-8's on the same input.
Nothing else heavy ran beside it; an analysis session of one thread and the
layout picture ran beside the ECO level's sign-off.

The back end took 2 h 10 min, from 13:44 to the filled GDS at 15:54:

.. list-table::
   :header-rows: 1

   * - Stage
     - time (minutes)
   * - synthesis, floorplan
     - 1.9, 0.4
   * - placement (global, resize, detailed with repair)
     - 9.4, 0.6, 4.3
   * - tree stage
     - 19.1
   * - global route with repair
     - 13.3
   * - detailed route (0 violations)
     - 26.2
   * - repair stage: extraction, repair session
     - 1.1, 11.9
   * - repair stage: route of the repaired placement (0 violations, two
       antenna rounds)
     - 31.3
   * - final report, GDS with seal ring and density fill
     - 10.6

The global placement, resized and detailed placed databases are byte for
byte route-8's, and the tree stage's and global route's metrics equal
route-8's. The detailed route differed again: the repair stage read -0.597
ns on 450 endpoints before its repairs (route-8: -0.593 ns on 494).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8 (``43ce6cc``)
     - route-9 (``5c28152``)
   * - repair stage, before: func setup, failing endpoints (own
       extraction, slow)
     - -0.593 ns, 494
     - -0.597 ns, 450
   * - repair stage, after its last step: func setup (own count; new nets
       estimated from placement)
     - -0.025 ns, 1 endpoint
     - -0.229 ns, 98 endpoints (see below)
   * - sign-off setup, func and bist, slow
     - -0.597 ns, 544 endpoints, TNS -113.5 ns
     - -0.897 ns, 308 endpoints, TNS -78.03 ns
   * - sign-off hold, every mode and corner
     - met (least 0.043 ns)
     - met (least 0.019 ns, shift, fast)
   * - sign-off slew and load misses, slow (pad pins facing the board
       aside)
     - 15 and 2 (11 and 1 at typical, 11 and 0 at fast)
     - 14 and 2 (9 and 1 at typical, 10 and 1 at fast)
   * - own clock check: CLK_HOST insertion and skew
     - 2.636 to 3.186 ns, 0.550 ns
     - 2.659 to 3.180 ns, 0.521 ns
   * - own clock check: CLK_CORE insertion and skew
     - 2.903 to 3.309 ns, 0.406 ns
     - 2.916 to 3.344 ns, 0.428 ns
   * - utilization at the end, decap, spares
     - 50.9%, 6.14%, 129.8 um
     - 50.9%, 6.14%, 129.8 um
   * - power and IR drop (workload)
     - 105.4 mW, 0.88% VDD, 0.81% VSS
     - 105.4 mW, 0.88% VDD (10.5 mV), 0.81% VSS

The repair session read func setup at 0.001 ns after its functional setup
and hold repairs. The test-mode hold repairs after them changed no cell
(two shift and two bist endpoints at 0.098 ns against the 0.1 ns margin, none
repaired), but the func mode, read again from the extraction with the
changed nets estimated, then gave -0.229 ns on 98 endpoints. In route-8 the
two readings agreed (-0.025 ns). So the session's timer after its repairs and
the same timer read afresh disagree by 0.23 ns here; the nets behind the
difference were not traced in this run (record eco-7 traces them).

The failing setup paths
-----------------------

An own timing session (one corner, the sign-off's slow SPEF, the func
constraints) read -0.897 ns on 308 endpoints, the sign-off's figures, and
listed every failing path. Two nets carry nearly all of them:

- 156 paths start at ``u_chan_seq.reg_unit_q[1]``, whose decode drives
  ``place47335`` (``sg13g2_buf_4``) into a net of 472 fF at slow that spans
  an SRAM stack; the wire to ``place47333`` alone takes about 0.8 ns. It is
  the same structure as route-8's ``net46263`` from ``reg_unit_q[0]``,
  which carried 393 of route-8's 544 paths.
- 117 start at ``core_stop``. They pass ``place50782``, a
  ``sg13g2_buf_1`` from the placement stage that drives 430.8 fF (2.07 ns,
  slew 2.71 ns), and 85 of them then ``fanout63444``, a ``sg13g2_buf_1``
  that the repair round's design repair put in (177 fF, 1.33 ns). The worst
  path, ``core_stop`` to ``u_chan_seq.seg_rd_gray[36]``, is of this group.

The other 35 start at ``knot_mem``, ``seg_mem0`` and ``cp_mem5`` outputs,
``u_chan_seq.channel[0]`` and ``u_chan_seq.step[2]``. Both main nets were
judged on placement estimates in the repair round and laid longer by the
route after it, the cause that the record eco-6 found in route-8.

Electrical
----------

At slow, 14 pins are over their slew limit (the 21 board-facing pad pins
aside, which the check does not judge): eleven SRAM data, address and BIST
inputs (worst ``cp_mem0`` ``B_BIST_ADDR[7]``, 0.977 ns against 0.595 ns) and
three pins on the ``core_stop`` net above (``place50782/X``,
``fanout63444/A`` and ``place50771/A``, at most 2.788 ns against 2.507 ns).
Two are over their load limit: ``place50782`` (430.8 fF) and
``place44815`` (315.9 fF) against 300 fF. The fanout limit is met.

The chip's sign-off
-------------------

The chip's sign-off (``signoff run signoff/nurbs_chip.toml --record -j
10``) ran from 15:54 to 17:07 and ended with its verdict ``SIGNOFF OPEN
nurbs_chip (not signed off): 25 passed; open: routing, parasitics, slack,
electrical``.

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - PASS
     - lock, design, size, structure, antenna, placement, bench (17 of 17),
       equiv (6 of 6), crossings (21 of 21), coverage, corners, grid, power,
       exceptions, clocks (24 of 24), constrained, sdc, ir, macros (11 of
       11), mutants, rtl, lvs (25 of 25), gatesim (24 of 24), drc (3 of 3),
       goals
   * - OPEN (listed in ``signoff/pending``)
     - slack (58 of 60 items), electrical (10 of 28), routing (5 of 6: the
       top layer item, 49 bond pads on TopMetal2), parasitics (0 of 3: one
       tie net of a spare cluster, ``spare_44_tielo_gates_net``, at every
       corner)
   * - N/A
     - frozen, rebuilt, levels, faults, record

The drc check ran the kit's main decks without the extra rules (the command
prints that ``decks.extra_rules`` is false) and counted no marker; it noted
947 markers inside the kit's black boxes where the bond pads meet their I/O
cells, which it does not count. ``spare_414_tielo_gates_net``, partial in
route-8, extracted whole in this run. ``runs/signoff.csv`` holds the run's
``--record`` figures.

The own checks all passed: clocks (figures above), utilization 50.9%, decap
6.14% in the lowest of 169 tiles, spares 129.8 um at worst, density with no
marker, routing layers (841,084 signal segments, none above Metal5), split
nets (132,120 nets read; ``spare_44_tielo_gates_net`` extracted in two
parts, its wire joining all 9 pins in one piece), scan flush (six chains of
2,452 or 2,453 flops, 2,553 bits through each) and four-state (no output
unknown for 8,000 ns after the resets).

The routed picture, ``doc/routed.png``, is drawn from this run's final
database.

The ECO level
-------------

The metal-only ECO was built beside the chip's sign-off (``make eco
eco-synth``, four threads), as in route-8: it rewired ``spare_382_inv`` and
``spare_382_mux2``, 57.6 um from the fault register, took host_stop from
``net50856`` (five loads, its driver 125.5 um from the inverter), and touched
6 nets (``_105968_``, ``net50856``, ``u_core.u_host_port.overflow_status``,
``spare_382_tielo_other_net``, ``eco_host_run``, ``eco_fault_next``), with no
route violation. The ECO level's sign-off (``signoff run
signoff/nurbs_chip_eco.toml --record -j 12``) ran from 17:07 to 18:16 and
ended ``SIGNOFF OPEN nurbs_chip-eco (not signed off): 26 passed; open:
routing, parasitics, slack, electrical``. Passed: lock, design, size,
structure, antenna, bench, equiv (6 of 6, against the patched RTL
resynthesized), placement, grid, frozen (6 of 6: placement, base layers,
pins, ports, outline and clock tree, no change), macros, corners,
crossings, coverage, exceptions, constrained, clocks, sdc, power, ir,
mutants, rtl, lvs (25 of 25), gatesim (24 of 24), drc (3 of 3) and goals (8
of 8: no cell added, moved or resized, 7 nets rerouted against at most 10,
and the chip's bench and die goals). The four open items read the chip's
figures and are listed for the ECO level in ``signoff/pending``.

Beside it, the base layer check found the 56 layer and datatype pairs of the
ECO's GDS equal to the chip's in 112 s, and its fault (one cell moved) gave
29 differences; the split-net check passed on the ECO's database
(``spare_44_tielo_gates_net`` again, joined in one piece) and so did the
routing layer check (841,103 signal segments, none above Metal5).

``make eco-timing`` read the fault register's input on both databases:

.. list-table::
   :header-rows: 1

   * - Path into ``u_host_port.fault``
     - before the ECO
     - after the ECO
   * - setup, slow
     - 15.523 ns, from ``host_stop``
     - 15.215 ns, from ``host_stop``
   * - hold, fast
     - 0.243 ns, from the error status synchronizer
     - 0.273 ns, from ``overflow_status`` through ``spare_382_mux2``

``make signoff`` took 16,374 s (4 h 33 min), from 13:44 to 18:17, and ended
with exit status 0, since every miss of both levels is listed in
``signoff/pending``. ``runs/signoff.csv`` holds both levels' figures.

Hand-off views
--------------

``make -j3 handoff`` then made the 18 views of the ECO level
(``HANDOFF_VARIANT=eco``, the default now) into ``build/handoff/`` in about
6 minutes, each OpenROAD session on one thread, from a checkout of commit
``49b8e2b`` (``5c28152`` with the port report and ``make release`` added, no
flow input changed). Times: LEF 10 s, SPEF 35 s, each Liberty model 34 to 36
s, each mode's timing report 60 to 64 s, the port report 92 s, IR 237 s, the
pin list 4 s.

The timing reports read the written SPEF and give the sign-off's figures:
from ``timing/nurbs_chip_func.rpt``::

   setup slow CLK_CORE      worst   -0.897 ns, total    -78.03 ns over 308 endpoints, at u_core.u_chan_seq.seg_rd_gray[36]$_DFFE_PN0P_/D
   setup slow CLK_HOST      worst    0.891 ns, total      0.00 ns over 0 endpoints, at host_ready
   hold fast CLK_CORE      worst    0.050 ns, total      0.00 ns over 0 endpoints, at u_core.u_chan_seq.seg_wr_count[9]$_DFF_PN0_/SCD
   hold fast CLK_HOST      worst    0.057 ns, total      0.00 ns over 0 endpoints, at u_core.seg_mem1.u_macro/A_DIN[8]

The port report (``timing/nurbs_chip_ports.rpt``) gives each signal port's
worst slack per clock in the functional mode, against the board's budgets
and 8 pF on each output. On CLK_HOST the least setup slack of an input is
1.553 ns (``host_data[1]``) and of an output 0.891 ns (``host_ready``); the
least hold slack is 2.108 ns on an input (``host_data[4]``) and 2.759 ns on
an output (``sp_data[15]``). On TCK, tdi and tms have 38.7 and 39.4 ns of
setup and 0.405 and 0.301 ns of hold, and tdo 34.2 ns of setup. scan_en and
test_mode are not timed in this mode, which holds them constant, and the
three reset pins are timed by their maximum delays alone.

The IR report (``ir/nurbs_chip_ir.rpt``) assumes every input toggles 0.1
times per clock, which gives 395 mW at typical, 3.7 times the workload's
105.4 mW, and reads 5.66% on VDD and 7.66% on VSS. It is not the signed-off
figure: the sign-off's ir check, on the workload, read 0.88% and 0.81%, as
record handoff-1 explains for route-5.

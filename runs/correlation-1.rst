correlation-1: three timers on route-5's databases
==================================================

Route-5's func setup at the slow corner was read three ways: -2.004 ns by the
sign-off, -1.366 ns by the repair stage's own extraction (record eco-3) and
-0.690 ns by the global-route estimate in the flow's log. Each timer was
repeated on route-5's databases in an openroad session of its own, on one
thread, and the differences were traced to the parasitics. Nothing was built
or repaired. You can regenerate the table below with::

    TIMER_BUILD=BUILD TIMER_OUT=build/timer tclsh scripts/timer_table.tcl

where BUILD is route-5's build folder. It writes ``timer_table.rst`` and, for
each session, the figures of the twenty endpoints (``*.tsv``) and the path to
the worst one (``*.rpt``). The wire values of ``flow/wire_rc.tcl`` come from
``python3 scripts/wire_rc_fit.py BUILD build/wire_fit``.

Sign-off repeated
-----------------

``6_final.odb`` was timed with the sign-off's slow SPEF in one corner, in the
sign-off's order (Liberty of the slow corner, the database, the SPEF,
``constraints/func.sdc`` with propagated clocks, the SPEF again). It read
-2.004 ns, -372.3 ns in all over 784 endpoints, exactly the sign-off's
figures, and each of the twenty worst endpoints to the picosecond.

Repair stage
------------

The repair stage's extraction is not the cause of its optimism by itself. Its
SPEF (extracted after the platform's ``setRC.tcl``, as
``flow/route_repair.tcl`` does) is identical to the sign-off's typical SPEF
but for the date line. The sign-off's slow and fast SPEFs hold the same
values under another capacitance unit::

    typ_1p20V_25C.spef    *C_UNIT 1 PF
    slow_1p08V_125C.spef  *C_UNIT 1.12 PF
    fast_1p32V_m40C.spef  *C_UNIT 0.88 PF

So the sign-off times the slow corner with 12% more wire capacitance than the
extraction gives, and the repair stage reads the nominal extraction at both
corners. Swapping the SPEF between the two kinds of session settles it:

.. list-table::
   :header-rows: 1

   * - Session
     - Sign-off's slow SPEF
     - Repair stage's SPEF
   * - one corner, in the sign-off's order
     - -2.004 ns, -372.3 ns, 784
     - -1.366 ns, -139.8 ns, 473
   * - both corners, ``read_spef -corner`` and ``read_mode``'s SDC reading
     - -2.004 ns, -372.3 ns, 784
     - -1.366 ns, -139.8 ns, 473

The number of corners and the way the SDC is read change no endpoint by as
much as 1 ps. The via resistance does not enter either. The platform's
``setRC.tcl`` writes 2 ohm into the database's cut layers, and route-5's
``6_final.odb`` holds Via1 to Via4 at 2.0 ohm, but the extraction takes its
via resistance from the tech LEF's via definitions (20 ohm a cut). It gave
the same file with the cut layers at 2 ohm as the sign-off's did at 20, and no
resistor in it is 2 ohm, while 118,574 are exactly 20 ohm.

On the worst path (``g_release[4].cp_sent[3]`` to the enable of the clock gate
``_363966_``) the nominal extraction brings the data 0.79 ns sooner and the
required time 0.07 ns earlier:

.. list-table::
   :header-rows: 1

   * - Stage
     - Sign-off's SPEF
     - Repair stage's SPEF
   * - clock at ``cp_sent[3]/CLK``
     - 4.530 ns
     - 4.371 ns
   * - ``cp_sent[3]/Q``, load and delay
     - 358 fF, 1.055 ns
     - 320 fF, 0.985 ns
   * - ``_353706_/Y`` (nor4_2), load, slew and delay
     - 308 fF, 4.01 ns, 3.038 ns
     - 276 fF, 3.59 ns, 2.729 ns
   * - data at ``_363966_/GATE``
     - 11.978 ns
     - 11.186 ns
   * - required
     - 9.975 ns
     - 9.904 ns
   * - slack
     - -2.004 ns
     - -1.282 ns

The repair stage must therefore read each corner under the sign-off's
capacitance unit: the extraction is written once, copied with
``*C_UNIT 1.12 PF`` for slow and ``*C_UNIT 0.88 PF`` for fast, and each copy
is read with ``read_spef -corner``. That change to ``flow/route_repair.tcl``
is not part of this run.

Global-route estimate
---------------------

``5_1_grt.odb`` holds its guides, so ``grt::have_routes`` is true after
``read_db`` and ``estimate_parasitics -global_routing`` needs no
``read_guides``. With the platform's values it read -0.718 ns, -281.8 ns over
987 endpoints, with ``constraints/func.sdc`` and with the flow's own
``5_1_grt.sdc`` alike, in one corner and in two. The -0.690 ns of the flow's
log is the last line of ``repair_timing``, before the power recovery and the
13 diodes of the antenna repair.

The global routes follow the detailed routes closely above Metal2, so the
lengths are not the fault:

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed
     - Global route
   * - Metal2
     - 2.050 m
     - 3.575 m
   * - Metal3
     - 3.012 m
     - 3.031 m
   * - Metal4
     - 1.996 m
     - 2.022 m
   * - Metal5
     - 1.971 m
     - 1.988 m
   * - Via1, Via2, Via3, Via4
     - 447,993, 405,476, 70,226, 28,954 cuts
     - 850,497, 311,298, 69,066, 24,503 counted

The platform's values per um are the fault. A least-squares fit of the
sign-off's slow extraction over all 139,417 nets, against the routed lengths
and against the global-route lengths, gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform R (ohm/um)
     - Extraction R per routed um
     - Fitted R per global um
     - Platform C (fF/um)
     - Extraction C per routed um, slow
     - Fitted C per global um, slow
   * - Metal2
     - 2.535
     - 0.437
     - 0.524
     - 0.169
     - 0.161
     - 0.120
   * - Metal3
     - 1.543
     - 0.441
     - 0.477
     - 0.183
     - 0.183
     - 0.177
   * - Metal4
     - 0.631
     - 0.435
     - 0.457
     - 0.166
     - 0.179
     - 0.178
   * - Metal5
     - 0.684
     - 0.440
     - 0.471
     - 0.086
     - 0.203
     - 0.202
   * - Via1, Via2, Via3, Via4 (ohm)
     - 2, 2, 2, 2
     - 20.1, 20.1, 20.0, 20.1
     - 14.5, 14.7, 18.1, 19.6
     -
     -
     -

The platform's capacitance is right in sum (1.005 of the extraction over every
net) only because Metal2 is counted 1.5 m long. On the 3,204 nets with more
than 500 um of global route, which carry the long paths, it gives 0.710 of
the extraction, because Metal5 is taken at 0.086 fF/um against 0.203. The
fitted values give 0.999 on those nets and 1.042 over all, and the median
error of a net's capacitance falls from 29.7% to 11.6% on the long nets and
from 44.6% to 23.1% over all. The fitted via values are below the LEF's
20 ohm because the estimate counts a Via1 at nearly every pin.

The nets of the worst path show the same, in fF at slow:

.. list-table::
   :header-rows: 1

   * - Driver
     - Extracted
     - Platform
     - Fitted
     - Routed on Metal2 to Metal5 (um)
   * - ``cp_sent[3]/Q`` (sdfrbpq_2)
     - 349.6
     - 267.1
     - 291.4
     - 472, 649, 134, 426
   * - ``place43931/X`` (buf_2)
     - 206.2
     - 180.3
     - 189.6
     - 213, 371, 318, 165
   * - ``_353706_/Y`` (nor4_2)
     - 305.6
     - 174.8
     - 268.8
     - 0, 96, 546, 752
   * - ``_358294_/Y`` (nand2b_2)
     - 149.9
     - 85.7
     - 138.6
     - 4, 0, 279, 432

The nor4_2 was read with 175 fF at global route, so the repair there left it.
With ``flow/wire_rc.tcl`` after the platform's file the estimate reads
-1.430 ns, -331.9 ns over 878 endpoints. The worst endpoint moves from
+0.127 to -1.385 ns against the sign-off's -2.004 ns.

The same fit of the Steiner lengths gives the placement values of
``set_wire_rc``. Timed from its placement alone, ``6_final.odb`` reads
-0.552 ns, -23.0 ns over 153 endpoints with the platform's values and
-1.388 ns, -256.1 ns over 871 endpoints with the fitted ones.

Twenty worst endpoints
----------------------

Setup slack in ns at the slow corner, func mode, on the sign-off's twenty
worst endpoints, as written by ``scripts/timer_table.tcl``. "Repair stage" is
the stage's session with its own extraction; the global-route columns are
before and after ``flow/wire_rc.tcl``. In the sessions with both corners the
failing count takes an endpoint that fails at either corner.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - One corner
     - Repair stage
     - Global route, platform RC
     - Global route, fitted RC
   * - ``_363966_/GATE``
     - -2.004
     - -2.004
     - -1.282
     - 0.127
     - -1.385
   * - ``u_core.u_chan_seq.starved[1]$_DFFE_PN0P_/D``
     - -1.936
     - -1.936
     - -1.366
     - -0.566
     - -1.291
   * - ``u_core.u_chan_seq.starved[4]$_DFFE_PN0P_/D``
     - -1.930
     - -1.930
     - -1.361
     - -0.559
     - -1.284
   * - ``u_core.u_chan_seq.starved[2]$_DFFE_PN0P_/D``
     - -1.929
     - -1.929
     - -1.361
     - -0.552
     - -1.282
   * - ``u_core.u_chan_seq.starved[3]$_DFFE_PN0P_/D``
     - -1.929
     - -1.929
     - -1.361
     - -0.566
     - -1.290
   * - ``u_core.u_chan_seq.starved[5]$_DFFE_PN0P_/D``
     - -1.922
     - -1.922
     - -1.354
     - -0.544
     - -1.291
   * - ``u_core.u_chan_seq.starved[0]$_DFFE_PN0P_/D``
     - -1.914
     - -1.914
     - -1.347
     - -0.540
     - -1.276
   * - ``u_core.u_chan_seq.state[2]$_DFFE_PN0P_/D``
     - -1.739
     - -1.739
     - -1.145
     - -0.470
     - -1.109
   * - ``u_core.u_chan_seq.taylor$_DFFE_PN0P_/D``
     - -1.660
     - -1.660
     - -1.084
     - -0.309
     - -1.032
   * - ``_363963_/GATE``
     - -1.648
     - -1.648
     - -1.026
     - -0.317
     - -1.191
   * - ``u_core.u_chan_seq.rings_settled$_DFF_PN0_/D``
     - -1.648
     - -1.648
     - -0.936
     - 0.741
     - -0.981
   * - ``_363978_/GATE``
     - -1.531
     - -1.531
     - -0.902
     - 0.294
     - -0.961
   * - ``_363913_/GATE``
     - -1.465
     - -1.465
     - -1.030
     - -0.445
     - -1.267
   * - ``u_core.u_chan_seq.cp_rd_slot[17]$_DFF_PN0_/D``
     - -1.452
     - -1.452
     - -1.045
     - -0.687
     - -1.425
   * - ``_363975_/GATE``
     - -1.398
     - -1.398
     - -0.799
     - 0.076
     - -0.861
   * - ``u_core.u_chan_seq.seg_rd_count[47]$_DFF_PN0_/D``
     - -1.360
     - -1.360
     - -0.767
     - 0.319
     - -0.741
   * - ``_363914_/GATE``
     - -1.350
     - -1.350
     - -0.931
     - -0.336
     - -1.166
   * - ``u_core.u_chan_seq.seg_rd_count[38]$_DFF_PN0_/D``
     - -1.341
     - -1.341
     - -0.752
     - 0.373
     - -0.706
   * - ``u_core.u_chan_seq.seg_rd_slot[39]$_DFF_PN0_/D``
     - -1.329
     - -1.329
     - -0.882
     - -0.301
     - -1.065
   * - ``u_core.u_chan_seq.seg_rd_count[2]$_DFF_PN0_/D``
     - -1.319
     - -1.319
     - -0.731
     - 0.357
     - -0.712
   * - Worst, total (ns), failing endpoints
     - -2.004, -372.3, 784
     - -2.004, -372.3, 784
     - -1.366, -139.8, 473
     - -0.718, -281.8, 987
     - -1.430, -331.9, 878

Against the sign-off, the twenty endpoints read on average 0.567 ns better in
the repair stage, 1.445 ns better at global route with the platform's values
(0.765 to 2.389 ns) and 0.524 ns better with the fitted ones (0.027 to
0.667 ns).

What remains and what was not checked
-------------------------------------

The fitted estimate still reads the worst endpoints about 0.5 ns better than
the sign-off. A value per layer follows the average net, and the sign-off's
worst endpoints are by selection those whose nets extract above that average
(the four nets above extract 8% to 20% over their fitted values), so repair at global route needs setup
margin as well as these values.

- The values were fitted on route-5 and judged on route-5 alone. No flow run
  has used them, and no other database was read with them.
- The fast corner's capacitances are the slow fit times 0.88/1.12, which is
  exact for the sign-off's SPEFs, since they differ only in their unit. Hold
  at the fast corner was not read with the fitted values.
- The repair stage was not run with corner-scaled SPEFs, so the figure that it
  would then give on its repaired wires is not known.
- In record eco-2 the stage read route-4 worse than the sign-off did (-2.919
  against -1.884 ns), which a nominal extraction does not explain. That run's
  session was not repeated.

route-16: the current RTL, with the scan-out select
===================================================

Run route-14's gate-level run of test scan_tap on its final netlist showed
the scan chains' ends on sp_data[5:0] under EXTEST (record route-14).
Commit ``baec754`` adds a stage after the sizing stage,
``flow/scan_out_select.tcl``, and the sizing stage's second round now writes
``5_6_sized``, which the new stage reads.

The stage selects each chain's scan-out mux (``scan_out_mux_0`` to ``_5``,
which ``flow/scan_stitch.tcl`` puts ahead of the sp_data pads, after the
boundary-scan cells) with test_mode AND (instruction != EXTEST). EXTEST is
4'b0000. The instruction register's bit 0 resets to 1 (IDCODE), and
synthesis maps it to a flop that resets to 0 and holds the inverse, as its
name (``$_DFFE_NN1P_``) and the flop's type say, so the stage takes that bit
through an inverter. It adds five cells: ``scan_out_select_inv_0``
(``sg13g2_inv_1``) and ``scan_out_select_or`` (``sg13g2_or4_2``) beside the
instruction register at (2794, 2253) um, ``scan_out_select_buf``
(``sg13g2_buf_4``) halfway, and ``scan_out_select_and`` (``sg13g2_and2_2``)
beside the muxes at (2984, 727) um, whose other input is the muxes' old
select net (``net56900``, test_mode after a buffer). The new cells were
legalized with every other cell locked, and the 9 nets on their pins were
routed again into the kept wires.

``make gds NUM_CORES=12`` ran at ``baec754`` from 06:21 to 07:20 UTC in a
copy of route-15's build folder. Every stage up to the sizing stage's first
round is route-15's (their input stamps matched); the sizing stage's inputs
had not changed, but its second round's database has a new name, so
``make`` ran that round again, then the new stage, the final stage and the
GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (minutes)
     - Result
   * - sizing, second round
     - 32 (06:21 to 06:54 UTC)
     - the same session as route-15's (2 cells swapped, 4 added, +0.016
       ns); ``5_6_sized.odb`` is byte for byte route-15's ``6_1_fill.odb``
   * - scan-out select
     - 13 (06:54 to 07:07 UTC)
     - 5 cells added, 9 nets routed again, 0 violations after one antenna
       round (1 net, 1 diode)
   * - final stage, GDS
     - 7.2, 5.3
     - the flow's IR report (default activity, not the workload): 2.11% VDD,
       1.81% VSS

Before the build, the stage ran once by hand on a copy of route-15's
``6_1_fill.odb`` (flow variant ``scantest`` in the same build folder, six
threads, 06:20 to 07:00 UTC) with the same cells, nets and antenna round.

Sign-off and own checks
-----------------------

The chip's sign-off (``signoff run signoff/nurbs_chip.toml --record -j 8``,
version 1.6d, from 07:22 UTC in the checkout of ``baec754``) ran beside the
own checks, the metal-only ECO's build and, from 08:33 UTC, ``make -j2
handoff``. It was stopped at 09:29 UTC, before its end, because work had to
stop. Nothing was recorded in ``runs/signoff.csv``.

- Passed: lock, design, size, placement, structure, antenna, grid, equiv (6
  of 6), crossings (21 of 21), power (5 of 5), bench (17 of 17; its runs took
  182 s), coverage (4 of 4), lvs (25 of 25), parasitics (3 of 3), electrical
  (28 of 28), slack (60 of 60), corners (15 of 15), ir (2 of 2: 0.86% VDD,
  10.3 mV, and 0.76% VSS), drc (3 of 3; 947 Pad.fR markers inside the kit's
  pad cells noted and not counted), macros (11 of 11), exceptions (3 of 3),
  clocks (24 of 24), constrained (26 of 26) and sdc (31 of 31).
- Setup at slow: 0.016 ns at its least (func and bist), as in route-15;
  typical 3.160 ns, fast 3.426 ns. Hold: 0.063 ns at its least (fast).
- Not ended: gatesim, mutants, rtl, goals and routing. Of gatesim's runs, 92
  of 96 logs had ended, every one with BENCH PASS, among them the four runs
  of test scan_tap on the final netlist (seeds 1 to 3 and all ones), which
  failed on route-14: IDCODE, SAMPLE/PRELOAD and EXTEST on every output
  pin, sp_data[5:0] included.

Own checks: clocks (CLK_CORE 2.605 to 3.117 ns, skew 0.512 ns; CLK_HOST
2.596 to 3.101 ns, 0.505 ns), utilization 50.8%, decap (lowest tile
6.14%), spares (worst 144.2 um), density, routing layers (817,210 signal
segments, none above Metal5), split nets and four-state passed. The scan
flush failed in its chain trace: ``scripts/scan_chains.py`` took a chain's
end only at a mux selected by test_mode through buffers, and found no end
on any chain. Commit ``92b2c1b`` lets the trace accept an ``sg13g2_and2``
with test_mode on one input, and ``make scan-trace-fault`` shows it failing
on a copy whose AND lost that input. With it, ``make scan-flush`` passed
(6 chains of 2,500 to 2,501 flops, every bit out after its chain length).

The metal-only ECO was built on this final database (``flow/eco.tcl``
chose ``spare_363_inv`` and ``spare_363_mux2``, 52.0 um from the fault
register, touched six nets, no antenna net). Its base layer check passed (56
pairs equal, and its fault caught), and so did its split-net and routing
layer checks (817,240 signal segments). Its level's sign-off (``make
eco-level SIGNOFF_ECO_JOBS=6``) started at 08:10 UTC beside the chip's. The
memory guard stopped it at 08:22 UTC, when 2.9 GB of memory was left, after
lock, design, size, placement, structure, antenna, crossings (21 of 21),
equiv (6 of 6), grid and frozen (6 of 6) had passed.

``make -j2 handoff`` made all 18 views of the ECO level in 16 minutes. Its
func report reads 0.02 ns at its least, and its IR report (every input
toggling 0.1 times per clock) 61.5 mV at worst.

Still to run: the chip's sign-off to its end and the ECO level's, each in a
run of its own.

# NURBS path interpolator chip

This chip follows six cubic NURBS curves, one for each machining channel of a
CNC machine, and on every servo tick of 31.25 us it writes the next five-axis
position of each channel into a setpoint stream for the drive. A host streams
control points, knots and segment descriptors in over a 16-bit port. For each
channel and tick the core advances the curve parameter by a second-order
Taylor step from the commanded feed, limits the feed by the chord error, and
makes up to three arc-length corrections. The chip is flat in IHP SG13G2: one
core with ten two-port SRAMs inside 73 pads, clocked at 120 MHz (core) and
50 MHz (host), with a JTAG TAP, memory BIST and full scan.

![Routed chip](doc/routed.png)

The picture is the final database of the run `route-20` (commit `3e814cc`,
the RTL of `be31a44`; not signed off),
drawn by `make picture-routed` (`scripts/layout_def.tcl` and
`scripts/layout_picture.py`: wires and macros, without the supply grid and
the fill); `doc/placed.png` is the placed database of `place-3`.

## Status

The filled GDS of `route-18` breaks the kit's antenna rule on three SRAM
input nets when the metal and gates inside the SRAMs are counted and a
diode or driver counts only from the layer that joins it (244, 230 and 220
on Metal4, against 200; record `runs/route-19.rst`). Neither the router's
antenna check nor the sign-off sees them. The flow therefore now places an
antenna diode beside every SRAM input and beside every gate that an SRAM
output drives (`flow/macro_diodes.tcl`), and two own checks hold the
layout to it: `make check-macro-diodes` on the final database and `make
check-antennas-strict` on the filled GDS (Test). `route-18`'s build folder
is no longer on this machine, so the strict check has not run on its GDS
here.

**No layout of the current flow is finished or signed off.** Run
`route-20` (record `runs/route-20.rst`) laid out the RTL of `be31a44` with
the diodes at commit `3e814cc`, from the floorplan to its final database (22:50 to 04:19 UTC); its GDS
step was stopped in the density fill. Global
route had no overflow and every route 0 violations; the repair stage and
the two sizing rounds ended at +0.004 and +0.001 ns (func, slow, the
flow's extraction). `make check-macro-diodes` found every SRAM input with
its diode on every stage's database, but two gates that cp_mem0 drives
(`wire57169/A` and `wire57172/A`) without a diode within 25 um after both
sizing rounds, whose diodes were placed while the rounds' added cells
still hid the free sites. The strict antenna deck (`make check-antennas-strict`) ran on a stream
of its repair stage's database without fill, not on the filled GDS: it
passed, with 8 markers at 200.5 standing on a logic net and none on an
SRAM net. Neither level's sign-off ran on
`route-20`. Commit `73af62f` changes the sizing rounds to place the diodes
after legalizing their cells (in a trial on the first round's database
both gates got diodes in reach); it reruns the layout from the first
sizing round. The earlier run `route-19` (flow of `9aa29de`) reached the
first sizing round. The figures in the table below and the accounts that
follow are `route-18`'s, a layout that has the three antenna faults above.

The current RTL (commit `be31a44`) is laid out in run `route-18` (record
`runs/route-18.rst`), built from synthesis to the filled GDS by `make gds
NUM_CORES=12` in a clean checkout of commit `c5d050d`, with the stage
inputs of `route-17`, whose build folder was not on this machine. Both
levels' whole sign-offs ran on it, each in one recorded run (`make signoff
SIGNOFF_FULL_JOBS=10 SIGNOFF_ECO_JOBS=12` in the same checkout, version
1.6d), and `runs/signoff.csv` holds both levels' rows from them. **SIGNOFF
PASS is not reached at either level**, so no layout is signed off:

- The chip (17:39 to 19:08 UTC, 10 jobs): `SIGNOFF FAIL nurbs_chip (not
  signed off): 28 passed; failed: record; open: routing`. Every other check
  passed, gatesim included (24 of 24), and routing's top layer item is the
  `tool:` row in `signoff/pending`. The record check's
  one item failed because `signoff/pending` still held the row that waited
  for this run to renew the excepted_endpoints figure ("nothing fails under
  the pending row nurbs_chip:record:excepted_endpoints: remove the row").
  The run renewed it (23,066), and the row is gone from `signoff/pending`;
  the chip's verdict without it has not been read in a whole run.
- The ECO level (19:09 to 20:33 UTC, 12 jobs): `SIGNOFF OPEN
  nurbs_chip-eco (not signed off): 29 passed; open: routing`. It is open
  only on routing's top layer item (`tool:` row); frozen (6 of 6), equiv
  (6 of 6), bench (17 of 17), gatesim (24 of 24), slack (60 of 60; least
  0.009 ns setup, 0.063 ns hold), electrical (28 of 28), drc (3 of 3), lvs
  (25 of 25), ir (0.86% VDD) and goals (8 of 8) are among the passes. This
  is the level that a release delivers.

The RTL changed after run `route-12` for the reasons that the
specification's RTL freeze section gives. A segment that ends 256 or more
knots after its start span ended at once (record `runs/faults-2.rst`,
commit `dc0c3bd`). The ports opened up to 24.9 ns before the core side had
resumed from a reset (record `runs/faults-3.rst`, commit `f5f9aa2`).
Assertions on logic behind clock gates stopped the RTL in a scan shift: the
Gray-step assertions in a shift from power-up (`dc0c3bd`), and the span
unit's divider checks in a shift entered while the channels compute a tick
(record `runs/faults-4.rst`, commit `be31a44`). Each has a bench test that
fails on the RTL before its mend, and `route-18`'s GDS carries every mend:
its sign-off ran the bench (17 of 17) and gatesim (24 of 24), with case
long_segment and the reset-window checks, on the synthesized and the final
netlist. The last RTL change touches assertions alone, and its synthesized
netlist is byte for byte that of `b899a1b`.

The back end took 3 h 11 min (14:28 to 17:39 UTC): the repair stage, the
sizing stage in two rounds on the routed wires (-0.354 ns on 8 endpoints
before its first round, -0.007 ns on 1 before its second, +0.009 ns
after), and `flow/scan_out_select.tcl`, which selects the scan-out muxes by
test_mode AND (instruction != EXTEST). It did not repeat `route-17`: its
repair stage read -0.277 ns on 22 endpoints before its session, where
`route-17`'s read -0.306 ns on 26.

The chip's own checks all passed on `route-18`: clocks (CLK_CORE 2.679 to
3.198 ns, skew 0.519 ns; CLK_HOST 2.579 to 3.098 ns, skew 0.518 ns, against
0.6 ns), utilization (50.8%), decap (lowest tile 6.14%), spares (worst
144.2 um), density, routing layers (817,907 signal segments, none above
Metal5), split nets, four-state and the scan flush (six chains of 2,500 to
2,501 flops). The metal-only ECO (`flow/eco.tcl`: `spare_363_inv` and
`spare_363_mux2`, 52.0 um from the fault register, six nets touched, no
antenna net) passed its own checks: base layers equal in 56 layer pairs
(and the check's fault caught), split nets, and routing layers (817,937
signal segments, none above Metal5).

What is left, each with its cause in `signoff/pending` or under Open:

- A whole run of the chip's sign-off with the record row gone from
  `signoff/pending` (`make signoff` in the same build folder runs it
  again, with the ECO level's), to read the chip's verdict without it.
- Routing's top layer item is a fault of the command (`tool:` row). It was
  tried again at both levels of `route-18` with the same 49 ports. The own
  check `make check-routing-layers` stands in for it and passed at both.
- `flow/scan_stitch.tcl` still selects the scan-out muxes by test_mode
  alone; the later stage `flow/scan_out_select.tcl` drives their select
  (Open).
- `flow/clock_balance.tcl` misses every clock gate with a generated name;
  the sizing stage delays those gates instead (Open).

Every figure in the table below is `route-18`'s unless its row says
otherwise: its stages, sign-off runs, own checks and ECO build ran at
`c5d050d`.

| target | specification | measured | run |
|---|---|---|---|
| bench items passing | all | 17 of 17 | `route-18` (its runs took 143 s) |
| longest correction step, channel, tick (bench) | 140, 608, 3,750 cycles at two lanes | 122, 525, 3,050 | `route-18` (bench `test=workload`, LANES 2) |
| worst correction step (model, LANES 2) | 140 at two lanes | 140 | `python3 model/nurbs_model.py` |
| mutants caught, all modules and control logic | 85% and 70% | 86.7% (26 of 30) and 85% (17 of 20), seven survivors | `route-18` (the chip's sign-off) |
| line and branch coverage | 90% | 99.18% and 98.84% (2 of 1,770 points left out with a reason) | `route-18` (the chip's sign-off) |
| logic cells at synthesis (buffers aside) | about 32,000 (sign-off bar 96,000) | 91,087 of 190,179 cells (the size check's count; `synth_stat.txt` reads 190,213 cells); the size check passed | `route-18` |
| setup after routing, sign-off, slow | 0 | met in every mode (least 0.009 ns, func and bist); met at typical (3.201 ns) and fast (3.444 ns) | `route-18` |
| hold after routing, sign-off | 0 | met in every mode and corner (least 0.063 ns, fast) | `route-18` |
| slew and load, sign-off (board-facing pad pins aside) | 0 | met at every corner (28 of 28 items); fanout met | `route-18` |
| parasitics, sign-off | every loaded net | passed at every corner (3 of 3); the own check `make check-split-nets` found no split net | `route-18` |
| gate-level runs, sign-off | every bench run on the synthesized and final netlists | 24 of 24 (three random starts and all ones each) at the chip, 24 of 24 at the ECO level | `route-18` |
| CLK_HOST insertion, every sink (own check) | 3.5 ns | 2.579 to 3.098 ns | `route-18` |
| clock skew per domain (own check) | 0.6 ns | 0.518 ns (CLK_HOST), 0.519 ns (CLK_CORE) | `route-18` |
| IR drop (sign-off, workload) | 1.6% per rail | 0.86% VDD (10.3 mV), 0.76% VSS (9.1 mV) | `route-18` |
| power (sign-off, workload) | none set | 98.1 mW; the power check passed (5 of 5) | `route-18` |
| utilization at the end | 53% | 50.8% | `route-18` |
| decap in every 200 um square | 4% | lowest 6.14% | `route-18` |
| spare flop within 150 um | 150 um | 144.2 um | `route-18` |
| DRC and antenna in the router | 0 | 0 DRC; 0 antenna nets after each late stage's antenna round; the sign-off's antenna check passed | `route-18` |
| DRC, kit decks on the filled GDS | 0 | 0 counted markers, main decks without the kit's extra rules (947 Pad.fR markers inside the kit's pad cells, which the check notes and does not count) | `route-18` |
| LVS | match | 25 of 25 items | `route-18` |
| scan flush, six chains | all bits through | passes, 2,500 to 2,501 flops each | `route-18` |
| four-state simulation | no output unknown after reset | passes | `route-18` |
| signal routing layers | Metal1 to Metal5 | Metal2 to Metal5, no shape above (`make check-routing-layers`, 817,907 signal segments) | `route-18` |
| die | square, at most 11,289,600 um2 | 3.36 mm (11,289,600 um2; core 2.66 mm) | `route-18` |
| ECO level: base layers, nets touched, sign-off | kept, equal; SIGNOFF PASS | base layers equal (56 layer pairs); 6 nets touched; its whole sign-off SIGNOFF OPEN, 29 passed, open only on routing's `tool:` item | `route-18` |
| back end and both sign-offs from synthesis | one working window | 6 h 5 min in two commands: `make gds` 3 h 11 min on 12 threads, then `make signoff` 2 h 54 min (the chip's sign-off 89 min on ten jobs beside the own checks and the ECO build, the ECO level's 84 min on twelve); not one clean `make signoff` | `route-18` |
| release bars, `signoff run --release` of both levels | SIGNOFF PASS | SIGNOFF FAIL at both: the chip 26 checks passed, the ECO level 27; failed slack, electrical, routing and parasitics; the record check equal to `route-9` (18 of 18 figures) | `release-1` (build of `route-9`, checkout of `c7cfadc`) |

### Closed

- Specification, interface and the design review table, with the review of
  the core resize (row C6) and rows R6, R8 and R12 covered by `route-4`.
  The documents state the register timing against a channel's turn, the
  limits on knots passed per tick and on short rings, the write stall (at
  most nine CLK_HOST cycles), the order of a read response
  against a tick frame, and the reset windows of host_ready and sp_valid.
- The bit-exact reference model, the whole RTL at full width, and the bench
  with coverage above its bar. The five faults of record `faults-1`, the two
  of `faults-2` (a segment ending 256 or more knots after its start span,
  and the Gray-step assertions in scan shift), the reset window of
  `faults-3` and the divider assertions of `faults-4` in a shift entered
  during a tick are mended, each with a test that failed before its mend.
- Constraints for the func, shift and bist modes. Every port budget counts
  from its clock pin, as the pads are timed. The layout is built with CLK_HOST
  at the memory test's 8.333 ns, the lockup latches are bounded as crossings,
  and EXTEST is bounded to half a TCK period.
- The back end to a filled GDS with the seal ring, and `make signoff`, which
  rebuilds every result from a clean checkout to GDS and runs the whole
  sign-off of both levels with the own checks; runs `route-5`, `route-7`
  to `route-12` and `route-16` to `route-18`.
- The scan outputs under EXTEST: `flow/scan_out_select.tcl` selects the
  scan-out muxes only while test_mode is high and the instruction is not
  EXTEST (`route-16` to `route-18`). The sign-off's gate-level run of test
  scan_tap on the final netlist failed before it (`route-14`) and passed
  after it, from every start, in the chip's whole sign-off of `route-18`
  (gatesim 24 of 24).
- Setup after routing: met in every mode and corner at the sign-off
  (`route-18`, least 0.009 ns, func and bist, slow), by the sizing stage's
  two rounds on the routed chip (`flow/route_sizing.tcl`, records
  `route-12` and `route-15`).
- Hold: met in every mode and corner at the sign-off (`route-18`, least
  0.063 ns at fast).
- Clock skew (own check, `route-18`): CLK_CORE sinks from 2.679 to 3.198 ns
  (0.519 ns) and CLK_HOST sinks from 2.579 to 3.098 ns (0.518 ns), against
  0.6 ns; CLK_HOST insertion within 3.5 ns.
- Every check of both levels' whole sign-offs of `route-18` that Status
  does not list as failed or open.
- drc: the kit's main decks; the kit's extra rules are not part of this
  sign-off: `signoff/nurbs_chip.toml` sets `decks.extra_rules = false`, as a
  release of over 10,000 cells does, and the command prints so on every run.
- The RTL freeze, with the die (0, 0)-(3,360, 3,360) um and the core
  (349.92, 351.54)-(3,009.60, 3,012.66) um, and the four changes made since
  with their reasons (records `place-6`, `faults-1` to `faults-4`).
- `runs/signoff.csv`: the rows of both levels are `route-18`'s, written by
  the recorded whole sign-off of each level.
- Mutants at their bar on the current RTL and bench (2 of 2 items, 26 of
  30 and control 17 of 20, seven survivors, in the chip's sign-off of
  `route-18`), with the
  project's own SRAM models, which plant stuck bits on request, so that the
  bench runs the BIST's failure path (record `mutants-4`).
- A table of every timing exception with its endpoints in each mode, in the
  specification's constraints section, generated by
  `scripts/exception_counts.tcl` on `route-5`.
- The metal-only ECO, built again on `route-18`'s final database by `make
  eco eco-synth`: `flow/eco.tcl` chose `spare_363_inv` and
  `spare_363_mux2`, 52.0 um from the fault register, and touched six nets
  with no antenna net. Its own checks passed: base layers equal (56 layer
  pairs, `make check-base-layers`, and its fault caught), split nets, and
  routing layers (817,937 signal segments, none above Metal5). Its level's
  whole sign-off ended SIGNOFF OPEN, open only on the routing check's
  `tool:` item (29 passed).
- The hand-off views: `make -j2 handoff` made all 18 views of `route-17`'s
  ECO level in 15 minutes beside a gate-level run (not committed). Its func
  report reads 0.007 ns at its least, and its IR report (every input
  toggling 0.1 times per clock) 61.5 mV at worst. They were not made again
  on `route-18`.
- The timer correlation: the sign-off's slow and fast SPEFs are its
  extraction scaled by 1.12 and 0.88, which the flow now reads the same way,
  and wire values fitted to it (record `correlation-1`). On `route-11`'s
  route the flow's extraction read that way gave the sign-off's setup
  figures exactly (record `route-12`).
- The trial patches in `runs/` (`eco-7-reread.patch`, `eco-7-rounds.patch`,
  `place-5-repair.patch`, `place-6-capture.patch`) are not part of the flow
  or of CI. Each was made at its record's commit, and each still applies
  with `git apply` at commit `3a992b3`, whose flow built `route-11` and
  `route-12` up to the repair stage.

### Open

- No layout is signed off (Status). No layout of the current flow has
  reached its filled GDS: `route-20` (flow of `3e814cc`) reached its final
  database and was stopped in the GDS's density fill, and the sizing
  rounds have changed since. Neither level's sign-off has run
  on a layout with the SRAM diodes, nor `make check-antennas-strict` on a
  filled GDS. `make gds` took 3 h 11 min in `route-18` and 5 h 29 min from the floorplan to the final database
  in `route-20` (the diodes lengthen the routes), and `make signoff`
  about 3 h after it. The chip's verdict with the record row gone from
  `signoff/pending` has not been read in a whole run either. The diode
  check's two gates out of reach on `route-20` stand in
  `signoff/pending` (`macro_diodes`).
- `flow/scan_stitch.tcl` still selects the scan-out muxes by test_mode
  alone; the stage `flow/scan_out_select.tcl` gives them their select on
  the routed chip. `route-17` and `route-18` were built from `route-16`'s
  stage inputs,
  since the change that they lay out touches assertions alone; moving the
  select into the stitch is a change of the flow, left for a layout made
  for one. The stage
  takes the instruction bit that resets to 1 through an inverter, from the
  register's name and the flop's type (a flop that resets to 0 holds the
  inverse); it stops with an error if either is not as it expects, but it
  reads the polarity from the name and not from the netlist's logic.
- The sign-off routing check's top layer item counts the chip's ports, which
  are the 49 bond pads on TopMetal2, so it can't pass on a padded chip and
  stays in `signoff/pending` as a fault of the command (`tool:`). It was
  tried again in `route-12` (the command at version 1.6d) and failed the
  same way, and again in `route-14`, `route-17` and at both levels of
  `route-18`. The own check `make check-routing-layers` stands in for it
  and passed on `route-18`'s database (817,907 signal segments, none above
  Metal5) and on its ECO level (817,937).
- `flow/scan_out_select.tcl` repeats two blocks of `flow/route_sizing.tcl`:
  taking out the fill cells and legalizing the changed cells with every
  other cell locked, and collecting the nets on their pins and destroying
  their wires before the route. One procedure each in
  `flow/route_repair_finish.tcl` would serve both, but that file and
  `flow/route_sizing.tcl` are inputs of the sizing stage. `route-17` and
  `route-18` kept `route-16`'s stage inputs, as the previous item gives.
- `flow/clock_balance.tcl`, which the tree stage and the repair stage run,
  looks a clock gate up in the timer by its database name, which escapes
  the brackets of generated names, so it inserts no chain ahead of any gate
  with such a name (53 in `route-12`) and still marks that gate's sinks as
  delayed. This is why `route-11` missed the skew. The sizing stage looks
  cells up by the timer's names and delayed those gates (in `route-18`, 51
  chains in its first round and 10 in its second); the script itself is not
  mended, because mending it changes the inputs of the tree stage and
  every stage after it.
- The sizing stage buffered one net four times in series
  (`sizing_net_74`, `_73`, `_59` and `_58`, `sg13g2_buf_8`, after
  `_247975_`): the driver's net keeps its extracted wire until the route, so
  the stage read it over its slew limit again in each mode and buffered it
  again in `route-12`. One buffer would do; the stage does not yet check
  whether a driver already feeds one of its buffers. In `route-16` to
  `route-18` neither round buffered a net.
- The sizing stage reads hold on a split net from the old net's wires, so
  after its macro pin buffers it read hold at fast at -0.022 ns and undid
  one swap in the shift step on that reading in `route-12`; after the
  route, hold was 0.075 ns in func and 0.007 ns in shift. `route-18`'s
  first round buffered one macro pin and undid no swap.
- Release 1.0 is not signed off: `make release` on `route-9`'s build
  failed at both levels on `route-9`'s four listed items, slack,
  electrical, routing and parasitics (record `release-1`), since a release
  leaves nothing open. No release is made from a later build.
- Mutants: the bars were met on the current RTL and bench (2 of 2 items,
  in the chip's sign-off of `route-18`), with seven survivors. Three were there before
  (record `mutants-4`): the BIST host engine's parking state and its
  HOST_DONE arm, which move a handshake where the interface leaves the
  timing free, and `host_pin_stop` without reset, which the stopped-clock
  reset round does not catch. The start guard of `point_eval.sv` is argued
  equivalent by reading and not proved (record `mutants-4`). The core
  engine's write-enable pin (`issue & ~op_read` stuck at 1 in its stop
  branch) has no test yet that tells it apart. Two came with the mends of
  record `faults-1`: the `!start` term of the span unit's quotient gate
  enable stuck at 1, which only adds an early shift that no output reads
  (argued, not proved), and in `chan_seq` the test of `drain_cp_drop` that
  sets a channel's `cp_drained` stuck at 1. Read in full, it is equivalent:
  the drain samples the target and the drop in one cycle, so with a drop of
  0 the target equals the read count that it would load, and nothing else
  writes that count while the channel drains. It is not proved.
- The RTL bench takes about 144 to 195 s across its runs with the clock
  gates simulated and the long_segment case (143 s in `route-18`'s
  sign-off, 195 s beside the back end), against the sign-off's guidance of
  40 s, so the mutants and gatesim runs take longer (mutants 2,502 s on
  three jobs at `df575d4`). On the final netlist each gate-level run is
  about nine times as slow as on the synthesized one: the curves run took
  2,176 to 2,220 s in `route-18`'s chip sign-off, against 261 to 268 s, and
  sets the length of each level's sign-off.
- Test scan_in_tick enters the shift at fixed counts of CLK_HOST cycles
  after a tick (100, 500 and 900). A change of the turns' timing can move
  every point out of the window in which a divide starts, and the test
  would then pass on the fault without a sign; on the RTL before its mend
  only 100 and 500 fail. Its capture cycles between bursts still run every
  assertion on the state that the shift left, and LANES 4 was not
  simulated (record `faults-4`).
- The bench's comparison of the cycle measurements with the model (record
  `faults-5`) has run on the RTL in the sign-off's bench, coverage (4 of 4)
  and mutants (2 of 2, the same seven survivors) checks (`make bench
  SIGNOFF_JOBS=4` on commit `c416702`, 3,027 s for the mutants), and in
  the ECO level's bench (`make eco-bench ECO_BENCH_JOBS=3` on commit
  `3e814cc`: 17 of 17, 471 s; workload 122, 525 and 3,050 cycles).
  Gatesim has not run with it, and the workload run,
  whose activity the power and IR checks read, now stops its tick right
  after its last model tick.
- The kept-wire repair round (`make repair-round2`) removes the single-load
  buffer chains that it adds after its last hold repair, with no hold repair
  after that, and computes its list of changed nets in the fresh round too,
  where nothing uses it (record `eco-6`).
- At LANES 3 and 4 the model's worst correction step is above its bound of
  128 cycles (specification, Stepping, Cycle schedule); the chip is built at
  LANES 2.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator 5,
KLayout with its Python module, Python 3 with docutils, and the IHP SG13G2
PDK under `PDK_ROOT` (default `/opt/pdk`). ORFS is found at `FLOW_HOME`
(default `/opt/orfs/flow`).

## Test

The test command, which CI runs on every landing:

    make ci

It checks the documents first. Then the sign-off run for the bench, its
mutants and coverage runs with six jobs beside the flow steps, which run in
order on eight threads, and each step prints its time:

| step | command | dry run on `7311e15` |
|---|---|---|
| documents | `make docs` | a few seconds |
| sign-off run, beside the flow steps | `signoff run signoff/nurbs_chip.toml --only lock,design,bench,mutants,coverage` | 619 s |
| synthesis | `make synth` | 131 s |
| clock gate check and its fault | `make check-clock-gates check-clock-gates-fault` | a few seconds each |
| floorplan | `make floorplan` | 20 s |
| placement, with scan, spares, decap and timing repair | `make place` | 959 s |
| floorplan check | `make check-floorplan` | 7 s |
| its faults | `make check-floorplan-fault` | 27 s |
| early check on the placed database | `make early` (`signoff run --early`) | 86 s |

Items that fail and are listed in `signoff/pending` leave the verdict at
SIGNOFF OPEN (SIGNOFF PARTIAL for a run with `--only` or `--early`). The
whole CI passed in 1,239 s (20.7 minutes) on a clean clone of commit
`7311e15`, with an empty HOME, beside two other flow jobs on the machine, and
again in 1,516 s on a clean clone of `e3cb74e` (placement 1,157 s, the
sign-off run 714 s) beside a tree-stage run (record `ci-2`), and in 1,428 s
on a clean clone of `84a93b2` (placement 1,102 s, the sign-off run 733 s)
beside a repair-stage trial and an ECO route, and in 1,524 s on a clean clone
of `19f3841` (the sign-off run 791 s) beside the same repair-stage trial, and in 1,591 s on a clean clone of
`822a141` (placement 1,202 s, the sign-off run 845 s) beside the ECO level's
sign-off on 12 jobs and a route on four threads, and in 1,316 s on a clean
clone of `a7c078d` (placement 979 s with its second, sizing-only setup
repair, the sign-off run 638 s) beside a final-stage run and a sign-off
timing run on four jobs each (record `place-5`), and in 1,068 s on a clean
clone of `8d7e2b6`, the changed RTL (placement 770 s, the sign-off run
634 s), with an empty HOME, beside an antenna repair trial on four threads
and, from its tenth minute, a placement trial on 14 threads (record
`place-6`), and in 1,812 s on a clean clone of `6a1b912`, the mended RTL
(placement 1,284 s, the sign-off run 1,654 s, which the simulated clock
gates slow), with an empty HOME, beside a test run on four jobs. Placement is most of it: its timing repair now repairs
every violating endpoint on the fitted wire values (7 minutes in `route-6`,
against 2 in `route-5`). CI's flow goes on past global placement to detailed
placement, because the floorplan check's keep-outs can't be judged on cells
that are not legalized yet, and stopping earlier would save only about 3
minutes (record `ci-1`). The keep-out item counts no antenna cell, since
the SRAM pin diodes stand in the halos by design; on `route-19`'s placed
database the floorplan check and its three faults passed.

The bench's curves run includes five cases for the stepping rules, written
by `model/make_cases.py`: `zero_length` (a zero-length segment inside a
triple knot, after channel 0 has filled every knot_mem slot through a ring of
512 that a stop empties), `long_segment` (one segment of 300 spans, from k3
to k303, along X at 2,000 nm a tick), `slow_feeds` (lines at 0.1 to 1 nm a
tick on six channels), `rest_start` (P1 on P0, 1 um and 100 um beyond it) and
`segment_hold`. Besides the frame compare, the bench holds these cases to
rules that rest on no model: a tick moves at most 2 V + 1 nm (V the largest
commanded travel of the channel, looser than the specification's bound, which
the model's own check holds), a running channel whose every V is at least 1 nm holds its
position for at most three ticks, U read after every tick never passes
the end knot of its segment, and after the last frame STATUS.DONE is set
only if U has reached the end of a segment with LAST.

Every case that starts from a core reset (each case of the curves run,
ring42 in the rings run and the workload) is also held to the model's cycle
counts. The bench stops the tick between the case's last model tick and the
next one and checks that TICK_COUNT has moved by exactly the case's frames.
It then reads STEP_CYCLES, CHANNEL_CYCLES and TICK_CYCLES, and each must
equal the figure that the case file gives for the bench's lane count (the
`lanes` line of `tests/cases/NAME.txt`). The bench runs at LANES 2, the
default of `nurbs_core`, and you must add `+lanes=N` to run a netlist built
at another count. A correction step one cycle longer than the
specification's schedule passed every earlier run, and it fails the
workload, curves and rings runs on this check (record `faults-5`). The workload run still prints the three figures as
`FIGURE` lines for the sign-off and then checks that a write clears each
register. `route-18`'s sign-off ran the bench before this check.

The tap run first runs `scan_tap` (`+test` takes a list): from power-up it
shifts with test_mode and scan_en high and both clocks at 40 ns in phase, and while the
chains shift it reads IDCODE and checks SAMPLE/PRELOAD and EXTEST, which
must drive sp_data[5:0] over the scan outputs. It then runs
`scan_in_tick`, which enters the same shift with no reset 100, 500 and 900
CLK_HOST cycles after a tick on six running channels, shifts in bursts with
short captures, and reads IDCODE (record `faults-4`). The bist run captures BIST_RESULT every six TCK
cycles at 147 ns in six marches, one per phase, so that some capture falls on
each TCK cycle around the rise of done, and done must come with pass. The
packets run reads U, STATUS and CTRL of one channel back to back through a
knot error, a start, a resume and the end of a program, and every read must
give the value before or after the channel's turn. On the RTL before the
mends of record `faults-1` these checks failed the curves, packets and bist
runs, and they pass now. Every run judges host_ready and sp_valid low from
the sixth clk_host edge after power-up and after every fall of rst_core_n or
rst_host_n until both domains can have resumed, as the interface bounds them.
The end of each window comes from a model of the specification's reset
sequence that reads only the pins, so the gate-level runs judge the same
way. `make power-up-fault` (about 7 minutes, not in CI) builds the bench on
a copy of the RTL whose sp_valid stays high on its pad until the ninth edge
of power-up, and `make reset-window-fault` (about 4 minutes, not in CI) on a
copy whose host_ready is high for eight cycles after a lone fall of
rst_core_n or on the second edge after the pins rise. Each requires the
bench to fail first on the window check (record `faults-3`).

The Verilator of the sign-off's bench (5.046) keeps the RTL's immediate
assertions on by default, and a failed assertion fails its run.

`make check-clock-gates` holds the synthesized netlist (`SYNTH_NETLIST`, by
default the synthesis result) to the specification's clock gates: every
`sg13g2_slgcp_1` sits in a `clock_gate` instance, with SCE on the scan_en
pad's net, or tied low where TCK clocks it. It prints each failing gate and a
count per module. `make check-clock-gates-fault` ties one gate's SCE low in a
copy of the netlist and requires the check to name that gate. CI runs both
right after `make synth`, and each takes a few seconds. Synthesis places no
gate of its own, so the check passes on all 328 gates of this commit's
netlist. Neither target runs in `make signoff`.

The back end runs outside CI: `make signoff` builds the clock trees, routes,
repairs the routed chip on its extraction and routes the repaired placement
again, sizes that route on its own extraction in two rounds, each routing
the nets that it changed into the kept wires (`flow/route_sizing.tcl`,
records `route-12` and `route-15`), selects the scan outputs only outside
EXTEST (`flow/scan_out_select.tcl`, record `route-16`), and streams the
filled GDS with the seal ring. Then `signoff run
signoff/nurbs_chip.toml --record` runs on 10 jobs (`SIGNOFF_FULL_JOBS`),
with two things beside it: the build of the metal-only ECO on the final
database on four threads (`make eco eco-synth`, output in
`build/own/eco_build.log`), and the own checks of the chip (`make
own-checks`, output in `build/own/checks.log`): `make checks
CHECK_STAGE=6_final` (CLK_HOST insertion, skew, utilization, decap, spares),
`make check-density`, `make check-routing-layers`, `make check-split-nets`,
`make check-macro-diodes`, `make check-antennas-strict`, `make scan-flush`
and `make four-state`, whose faults are `make
check-routing-layers-fault`, `make check-split-nets-fault`, `make
check-macro-diodes-fault`, `make check-antennas-strict-fault`, `make
scan-flush-fault`, `make scan-trace-fault` and `make four-state-fault`. After the chip's sign-off,
`make eco-level` runs `make eco eco-synth` (which rebuilds nothing after
the build beside the chip's sign-off) and judges its exit status, then runs
`signoff run signoff/nurbs_chip_eco.toml --record` on
12 jobs (`SIGNOFF_ECO_JOBS`) beside `make check-base-layers` and its fault
`make check-base-layers-fault`, and the split-net, routing layer, SRAM diode
and strict antenna checks on the ECO's database and GDS (output in `build/own/signoff_eco.log` and
`build/own/base_layers.log`). The two sign-off runs no longer run side by
side: in `route-7` their processes held 15 and 19 GB at once and the kernel
killed the chip's run for memory. Both write their main figures to
`runs/signoff.csv`, and every log is printed at the end. The routing layer
check decodes the wires, vias and special wires of every signal net in the
routed database and fails on any shape above Metal5. It stands in for the
sign-off routing check's top layer item, which also counts the bond pads on
TopMetal2. Its fault adds one segment on TopMetal1 to a copy of the
database. The split-net check reads the final stage's SPEF, lists every net
whose pins fall into several parts of its extracted resistor network, and
fails unless that net's drawn wire joins all its pins; it stands in for the
sign-off parasitics item on two tie nets whose extraction is split while
lvs matches. Its fault cuts one segment out of a net in a copy of the
database and extracts the copy. `make check-antennas-strict` runs a
stricter copy of the kit's antenna deck, made in the build folder at run
time, on the filled GDS (`ANTENNA_GDS`), and fails on any ratio over 1.1
times its limit (220 against 200 on metal) or any marker of another rule.
It covers what the sign-off antenna item can't see, the metal and gates
inside an SRAM, and what the kit's deck passes, a diode or driver that only
a higher metal joins. On the full chip it takes over half an hour. Its fault
`make check-antennas-strict-fault` must flag an inverter input on a 60 x 60
um Metal2 plate without a diode and one whose diode only Metal3 joins, but
not one with a diode on Metal1. `make check-macro-diodes` requires a diode
within 45 um of every SRAM input and within 25 um of every gate that an
SRAM output drives (`flow/macro_diodes.tcl`), and its fault takes one pin
diode off its net in a copy of the database. `make signoff` fails if either sign-off run,
the ECO's build or any own check fails. The stages run on 14 threads (`NUM_CORES` in
`flow/config.mk`), since nothing runs beside them in `make signoff`; CI runs
its flow steps on 8 (`CI_FLOW_THREADS`). The floorplan and placement of
`route-7` on 14 threads were byte for byte those of `route-6` on 8, but
`route-8`, the same flow as `route-7` on the same thread count, did not
repeat its detailed route (record `route-8`), nor did `route-9`, the same
flow again (record `route-9`), so figures of two runs of the
same commit can differ. The own checks stand for targets that the sign-off command does
not measure. The own clock and timing scripts read the extraction scaled for
each corner as the sign-off scales it (1.12 at slow, 0.88 at fast) and the
platform's Liberty, as the sign-off does (record `correlation-1`).

## Metal-only ECO

The ECO level makes `fault` also assert while the setpoint buffer has
overflowed (the sticky GSTATUS.SP_OVERFLOW bit, `overflow_status` in
`host_port`). The frozen RTL and scripts stay as they are: the RTL change,
the bench change and the design file's paths are patches in `eco/`, which
`make eco-sources` applies to a copy in `build/eco/src`, and `make
eco-synth` synthesizes that copy for the equivalence check. `flow/eco.tcl`
rewires two placed spare cells beside the fault register (an inverter and a
mux) on the final routed database by metal and vias only, reroutes the
touched nets and writes the level under the flow variant `eco`, whose filled
GDS with the seal ring `make eco` builds. `signoff/nurbs_chip_eco.toml`
signs it off against the same locked limits, with a `[frozen]` table
against the base database (placement, base layers, pins, ports, outline and
clock tree) and goals of no cell added, moved or resized and at most 10
rerouted nets. `make check-base-layers` XORs every layer below Metal1 of the
ECO GDS against the base GDS and fails on any difference;
`make check-base-layers-fault` shows it failing on a copy with one cell
moved. The patched bench fails on the frozen RTL (`make eco-bench-pre`) and
passes on the patched one (`make eco-bench`). `make signoff` builds the ECO
on the final database beside the chip's sign-off, then signs the ECO level
off. A trial on
`route-5`'s database rerouted 6 nets with no route violation, kept every
base layer, and passed frozen and equiv (record `metal-eco-1`); in `route-8`
and `route-9` the ECO level's whole sign-off ran to its end, and in
`route-9` it passed 26 checks and is open only on the chip's four listed
items (record `route-9`). In `route-11` the ECO was built again on the new
final database, after its script was mended to take the fault register's D
gate at any drive strength, and its level's sign-off ended SIGNOFF OPEN on
the chip's three listed items (record `route-11`). In `route-12` it was
built again on the sized chip (record `route-12`), in `route-16` and
`route-17`, and in `route-18` on the current RTL's chip, where its level's
whole sign-off ended SIGNOFF OPEN, open only on the routing check's `tool:`
item (record `route-18`).

## Hand-off views

`make handoff` writes the views of a level's final database into
`build/handoff/`: the filled GDS with the seal ring, a LEF abstract, a
Liberty model per corner (each written in a session with that corner alone,
from the functional SDC without the board's driving cell), the final
netlist, SPEF per corner (the own checks' extraction, capacitance scaled by
1.12 at slow and 0.88 at fast), the SDC of each mode in one file, setup (slow)
and hold (fast) reports of each mode, a static IR report and the pin list
(`pins/nurbs_chip_pins.csv`: pad, side, order, centre, direction, pad cell,
function and clock domain, from `scripts/pin_functions.csv`), and the worst
setup and hold slack of each signal port per clock in the functional mode
(`timing/nurbs_chip_ports.rpt`, from `scripts/port_timing.tcl`). The level is
`HANDOFF_VARIANT`: by default `eco`, the metal-only ECO on the chip's final
database, which is the level that a release delivers, or `base` for the chip
before the ECO. None of these files is committed. The
IR report assumes every input toggles 0.1 times per clock, which is not the
workload that the sign-off's ir check reads, so its figure is not the
signed-off IR drop. `make handoff-pins-fault` shows the pin list failing on a
copy without the sp_valid pad. A trial on `route-5`'s database made every
view in under 6 minutes on three threads (record `handoff-1`), and one on
`route-7`'s database made all 17 in 14 minutes, with timing reports equal to
that run's sign-off (record `route-7`). On `route-9`'s ECO level, `make -j3
handoff` made all 18 views in about 6 minutes, with timing reports equal to
the sign-off's (record `route-9`). On `route-11`'s ECO level, `make -j3
handoff` made all 18 views in 10 minutes beside the ECO level's sign-off on
eight jobs; its func setup report reads -0.43 ns, as the sign-off does, and
its IR report (every input toggling 0.1 times per clock) 60.5 mV at worst.
On `route-12`'s ECO level, `make -j2 handoff` made all 18 views in 9
minutes beside the chip's sign-off; the func setup report reads 0.05 ns at
its least on CLK_CORE, and the IR report 60.5 mV at worst.
On `route-16`'s ECO level, `make -j2 handoff` made all 18 views in 16
minutes beside the chip's sign-off; the func report reads 0.02 ns at its
least, as the sign-off does, and the IR report 61.5 mV at worst.
On `route-17`'s ECO level it made all 18 views in 15 minutes beside a
gate-level run; the func report reads 0.007 ns at its least, as the chip's
sign-off does, and the IR report 61.5 mV at worst.
The views are not committed. The board integration guide is
`doc/integration.rst`, with `route-9`'s figures.

## Release

Release 1.0 is commit `205153a`, which first carried this section. Its
design and flow are those of commit `5c28152`, from which run `route-9`
built every result, and the commits between them change documents, the
hand-off level and port report, and `make release`, but no input of the
flow or of the sign-off's configurations. The flow changed after the
release (record `place-5`, from commit `a7c078d`), and so did the RTL
(records `place-6` and `faults-1`), and so did synthesis (commit
`3a992b3`), and a sizing stage was added to the flow (commits `3fb3375`
and `2853bc9`); no release has been made from them. Run `route-12` built
them; `route-18` built the current RTL, and its figures are in the Status
table. The `runs/signoff.csv` rows of both levels are `route-18`'s, from
the recorded whole sign-off of each level. Release 1.0 is not
signed off: the release bars
failed at both levels on four items, which record `release-1` lists with
their figures and causes (`signoff/pending` keeps only the routing rows,
since later layouts met the others).

| item | result | run |
|---|---|---|
| clean `make signoff`, both levels | 4 h 33 min (16,374 s), exit status 0: the back end 2 h 10 min on 14 threads, the chip's sign-off 73 min on ten jobs (SIGNOFF OPEN, 25 passed), the ECO level's 70 min on twelve (SIGNOFF OPEN, 26 passed) | `route-9`, commit `5c28152` |
| `make release` | 2 h 13 min (7,964 s), exit status 2: the chip SIGNOFF FAIL, 26 passed, and the ECO level SIGNOFF FAIL, 27 passed; failed at both: slack, electrical, routing, parasitics; the record check 18 of 18 at both | `release-1` |
| `make handoff` | the 18 views of the ECO level in about 6 minutes on three jobs, timing reports equal to the sign-off's | `route-9` |
| open at release | setup -0.897 ns on 308 endpoints, 14 slew and 2 load misses (slow), and the two faults of the command that own checks stand in for (routing layers, split nets) | `route-9` |

`make release` runs the release bars, `signoff run --release`, on the chip
and then on the ECO level, each in a run of its own (`-j 10`, then `-j 12`),
against the figures that `make signoff` wrote to `runs/signoff.csv` (the
command does not take `--record` and `--release` in one run). A release
leaves nothing open, so the target fails while `signoff/pending` has a row
that still stands, as it does now. Its logs are `build/own/release_*.log`,
and its reports `build/signoff/release_*/`.

To rebuild every result and view from a clean checkout, with nothing else
heavy beside it: `make signoff` (`route-18`: `make gds` 3 h 11 min on 12
threads, then `make signoff` 2 h 54 min, both levels built, checked and
signed off with `--record`), then `make handoff`
(about 6 minutes, into `build/handoff/`) and `make release` (about 2 h 13
min).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `nurbs_chip`, core `nurbs_core` |
| `tb/` | the chip testbench and its SRAM models |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | ORFS settings and Tcl hooks |
| `scripts/` | the floorplan and routing layer checks, the SRAM diode and strict antenna checks, the own clock, utilization, decap and spare checks, the scan flush and four-state simulations, fill, the layout pictures and the hand-off views |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | the table of runs, a record of each run that decided something, and the patches of trials that are not part of the flow |
| `doc/` | specification, interface, design review and the board integration guide (`doc/integration.rst`) |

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

The picture is the final database of the run `route-12` (commit `2853bc9`),
drawn by `make picture-routed` (`scripts/layout_def.tcl` and
`scripts/layout_picture.py`: wires and macros, without the supply grid and
the fill); `doc/placed.png` is the placed database of `place-3`.

## Status

No layout of the current RTL is signed off. The RTL changed after run
`route-12` to mend three faults that tests at the pins found, each for the
reasons that the specification's RTL freeze section gives: a segment that
ends 256 or more knots after its start span ended at once, the Gray-step
assertions stopped the RTL in scan shift (record `runs/faults-2.rst`, commit
`dc0c3bd`), and the ports opened up to 24.9 ns before the core side had
resumed from a reset (record `runs/faults-3.rst`, commit `f5f9aa2`). On the
current RTL the bench passes 17 of 17, mutants and coverage meet their bars
with the same seven survivors, and the twelve gate-level runs on its
synthesized netlist pass (sign-off runs of those checks alone, record
`runs/faults-3.rst`). Run
`route-13` built the RTL of `dc0c3bd` to a filled GDS and was not signed
off, since the RTL changed again before its sign-off (record
`runs/route-13.rst`). Run `route-14`, the first layout of the current RTL,
was started by `make gds NUM_CORES=12` at commit `f5f9aa2` and was stopped
by the end of work in its sizing stage, with every earlier stage saved
(record `runs/route-14.rst`). A later `make signoff` in the same build
folder goes on from the last stage that it saved, since a stage is redone
only when the content of its inputs changes.

The last layout signed off is `route-12`, of the RTL before these mends. Its
sign-off ended SIGNOFF OPEN, with one check open, the routing check's top
layer item, a fault of the command (`tool:` row in `signoff/pending`), so
SIGNOFF PASS is not reached. Run `route-12` (record
`runs/route-12.rst`) is `route-11`'s layout with one stage added after the
repair stage, `flow/route_sizing.tcl` (commits `3fb3375` and `2853bc9`),
which delays early clock sinks, swaps cells on failing paths and on nets
over their slew or load limits for larger ones of the same kind, buffers
what swaps can't mend, and routes only the nets that it changed, into the
kept wires. Every stage up to the repair stage is `route-11`'s (design and
flow of commit `3a992b3`); the new stage, the final report and the GDS ran
by `make` at commit `2853bc9` on six threads, in a copy of `route-11`'s
build folder. The RTL was frozen at commit `cf5c276` and had changed twice
before `route-12`, each time for reasons that the specification's RTL
freeze section gives: in `rtl/chan_seq.sv` for timing (commits `64e781a`
and `8d7e2b6`, record `runs/place-6.rst`), and to mend five faults that
tests at the pins found (record `runs/faults-1.rst`). Release 1.0 is made
from the build of run `route-9` (section Release, record
`runs/release-1.rst`) and is not signed off; no release has been made from
a later build.

The chip's sign-off (`signoff run signoff/nurbs_chip.toml --record -j 8`,
84 minutes, beside the own checks, the ECO's build and the hand-off views) ended
SIGNOFF OPEN, 28 passed, open: routing (its top layer item, which counts the 49 bond pads on TopMetal2). Setup is met at every corner (least 0.055 ns, func and bist
at slow), hold in every mode and corner (least 0.007 ns, shift, fast), and
slew, load and fanout at every corner (28 of 28 items). Every own check of
the chip passed, the clock skew among them (CLK_CORE 0.551 ns, CLK_HOST
0.543 ns, against 0.6 ns).

The metal-only ECO was built again on `route-12`'s final database by
`make eco eco-synth` beside the chip's sign-off: `flow/eco.tcl` chose
`spare_368_inv` and `spare_368_mux2` and touched six nets, and its own
checks passed (base layers equal in 56 layer pairs, with the check's fault
caught; split nets; routing layers, 826,524 signal segments, none above
Metal5). The level's sign-off (`make eco-level SIGNOFF_ECO_JOBS=9`, 81
minutes from 18:06 UTC, after a first start beside the chip's sign-off
was stopped at 17:48 UTC, when the two sign-off processes held 15.6 and 18.1
GB with 2.8 GB of memory left) ended SIGNOFF OPEN, 29 passed, open:
routing, on the same top layer item.

What `route-12` changed against `route-11` (-0.435 ns on 132 endpoints,
clock skew 0.960 ns):

- The sizing stage, `flow/route_sizing.tcl`, between the repair stage's
  route and the final report. It reads the routed wires' own extraction,
  scaled per corner as the sign-off scales it, which on `route-11`'s route
  gave the sign-off's setup figures exactly. On `route-12` it added 53 delay
  chains ahead of clock gates (57 cells), swapped 88 cells (two of them
  balance delay cells, one ahead of `knot_mem`'s `B_CLK`), buffered 13
  macro inputs and one net (with four buffers in series, see Open), moved 133 of the 162 swapped and new cells by
  at most 70.7 um, and routed 314 nets again with 0 violations after one
  antenna round (34 minutes).
- The stage keeps the decap cells when it takes the fill cells out (commit
  `2853bc9`; its first build had removed them with the fill).

What is left, each with its cause in `signoff/pending` or under Open:

- Routing's top layer item is a fault of the command (`tool:` row), tried
  again in `route-12` with the same result; the own check `make
  check-routing-layers` stands in for it and passed.
- `flow/clock_balance.tcl` misses every clock gate with a generated name,
  which is why `route-11` missed the skew; the sizing stage delays those
  gates instead (Open).
- The sizing stage buffered one net four times in series where one buffer
  would do, and reads hold on split nets from their old wires (Open).

Every figure in the table below is `route-12`'s (stages to the repair
stage from the design and flow of commit `3a992b3`, the sizing stage,
final report and GDS from `2853bc9`, the sign-off at `8f39518`)
unless its row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| bench items passing | all | 17 of 17 | `route-12` |
| longest correction step, channel, tick (bench) | 140, 608, 3,750 cycles at two lanes | 122, 525, 3,050 | `route-12` (bench `test=workload`, LANES 2) |
| worst correction step (model, LANES 2) | 140 at two lanes | 140 | `python3 model/nurbs_model.py` |
| mutants caught, all modules | 85% | 86.7% (26 of 30) | `route-12` |
| mutants caught, control logic | 70% | 85% (17 of 20) | `route-12` |
| line and branch coverage | 90% | 99.15% and 98.41% | `route-12` |
| logic cells at synthesis (buffers aside) | about 32,000 (sign-off bar 96,000) | 90,728; the size check passed | `route-12` (synthesis of `route-11`) |
| setup after routing, sign-off, slow | 0 | met in every mode (least 0.055 ns, func and bist); met at typical and fast | `route-12` |
| hold after routing, sign-off | 0 | met in every mode and corner (least 0.007 ns, shift, fast) | `route-12` |
| slew and load, sign-off (board-facing pad pins aside) | 0 | met at every corner (28 of 28 items); fanout met | `route-12` |
| parasitics, sign-off | every loaded net | passed at every corner (3 of 3); the own check `make check-split-nets` found no split net | `route-12` |
| CLK_HOST insertion, every sink (own check) | 3.5 ns | 2.482 to 3.025 ns | `route-12` |
| clock skew per domain (own check) | 0.6 ns | 0.543 ns (CLK_HOST), 0.551 ns (CLK_CORE) | `route-12` |
| IR drop (sign-off, workload) | 1.6% per rail | 0.83% VDD (9.99 mV), 0.76% VSS | `route-12` |
| power (sign-off, workload) | none set | 99.8 mW | `route-12` |
| utilization at the end | 53% | 51.0% | `route-12` |
| decap in every 200 um square | 4% | lowest 6.14% | `route-12` |
| spare flop within 150 um | 150 um | 130.7 um | `route-12` |
| DRC and antenna in the router | 0 | 0 DRC; 0 antenna nets after the sizing stage's antenna round (4 nets before it); the sign-off's antenna check passed | `route-12` |
| DRC, kit decks on the filled GDS | 0 | 0 counted markers, main decks without the kit's extra rules (947 Pad.fR markers inside the kit's pad cells, which the check notes and does not count) | `route-12` |
| LVS | match | 25 of 25 items | `route-12` |
| scan flush, six chains | all bits through | passes, 2,501 flops each | `route-12` |
| four-state simulation | no output unknown after reset | passes | `route-12` |
| signal routing layers | Metal1 to Metal5 | Metal2 to Metal5, no shape above (`make check-routing-layers`, 826,509 signal segments) | `route-12` |
| die | square, at most 11,289,600 um2 | 3.36 mm (11,289,600 um2; core 2.66 mm) | `route-12` |
| ECO level: frozen, equiv, goals, base layers | kept, equal, no cell added, moved or resized | frozen 6 of 6, equiv 6 of 6, goals 8 of 8; 6 nets touched by the ECO script; base layers equal (56 layer pairs); the level's sign-off SIGNOFF OPEN, 29 passed, open only on the routing check's top layer item | `route-12` |
| back end, clean `make signoff` | one working window | not measured as one run: `route-11`'s stages (about 3 h 20 min to the repair stage's route), then the sizing stage, final report and GDS in 46 min on six threads, the chip's sign-off in 84 min on eight jobs, and the ECO level's sign-off in 81 min on nine jobs after it | `route-12` |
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
  and the Gray-step assertions in scan shift) and the reset window of
  `faults-3` are mended, each with a test that failed before its mend.
- Constraints for the func, shift and bist modes. Every port budget counts
  from its clock pin, as the pads are timed. The layout is built with CLK_HOST
  at the memory test's 8.333 ns, the lockup latches are bounded as crossings,
  and EXTEST is bounded to half a TCK period.
- The back end to a filled GDS with the seal ring, and `make signoff`, which
  rebuilds every result from a clean checkout to GDS and runs the whole
  sign-off of both levels with the own checks; runs `route-5` and `route-7`
  to `route-12`.
- Setup after routing: met in every mode and corner at the sign-off
  (`route-12`, least 0.055 ns, func and bist, slow), by the sizing stage
  on the routed chip (`flow/route_sizing.tcl`, record `route-12`).
- Slew, load and fanout: met at every corner (28 of 28 items, `route-12`).
- Clock skew (own check, `route-12`): CLK_CORE sinks from 2.664 to 3.215 ns
  (0.551 ns) and CLK_HOST sinks from 2.482 to 3.025 ns (0.543 ns), against
  0.6 ns; CLK_HOST insertion within 3.5 ns. The sign-off's clocks check
  passed (24 of 24).
- In `route-12` these sign-off checks of the chip passed: lock, design, size, structure, placement, antenna, bench (17 of 17), equiv (6 of 6), grid (11 of 11), coverage, parasitics (3 of 3), electrical (28 of 28), slack (60 of 60), corners, crossings (21 of 21), constrained, clocks (24 of 24), sdc, exceptions, power, macros (11 of 11), drc (3 of 3), ir, lvs (25 of 25), rtl (6 of 6), mutants, gatesim (24 of 24) and goals (4 of 4).
- Size: 90,728 logic cells against 96,000 (`route-12`, synthesis of
  `route-11`).
- Antenna: no net over the ratio, in the router and in the sign-off
  (`route-12`).
- Parasitics: every loaded net extracted whole at every corner (`route-12`),
  and the own check `make check-split-nets` found no split net.
- Hold: met in every mode and corner at the sign-off (`route-12`).
- drc (`route-12`): the kit's main decks count no marker on the filled GDS (947 Pad.fR markers inside the kit's pad cells, which the check notes and does not count). The kit's extra rules are not part of this
  sign-off: `signoff/nurbs_chip.toml` sets `decks.extra_rules = false`, as a
  release of over 10,000 cells does, and the command prints so on every run.
- The RTL freeze, with the die (0, 0)-(3,360, 3,360) um and the core
  (349.92, 351.54)-(3,009.60, 3,012.66) um, and the three changes made since
  with their reasons (records `place-6`, `faults-1`, `faults-2` and
  `faults-3`).
- `runs/signoff.csv`: the rows of both levels written by `route-12`'s `--record` runs.
- Mutants at their bar (26 of 30, and 17 of 20 in control logic, in `route-12`'s sign-off), with the project's own SRAM models,
  which plant stuck bits on request, so that the bench runs the BIST's
  failure path (record `mutants-4`).
- A table of every timing exception with its endpoints in each mode, in the
  specification's constraints section, generated by
  `scripts/exception_counts.tcl` on `route-5`.
- The metal-only ECO, built again on `route-12`'s final database by `make
  eco eco-synth`: `flow/eco.tcl` chose `spare_368_inv` and
  `spare_368_mux2`, 34.1 um from the fault register, touched six nets, and
  routed them in 14 minutes with no antenna net. Its level's sign-off ended SIGNOFF OPEN on the routing check's top layer item alone (29 passed), and its own checks passed: base layers equal (56 layer pairs, `make check-base-layers`), split nets, and routing layers (826,524 signal segments, none above Metal5).
- The hand-off views: `make -j2 handoff` made all 18 views of `route-12`'s
  ECO level in 9 minutes (not committed).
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

- The current RTL (commit `f5f9aa2`) has no signed-off layout. Run
  `route-14` was stopped in its sizing stage, after the repair stage's
  route (0 violations), which the sizing stage read at -1.011 ns on 43
  endpoints. The rest of its sizing stage, its GDS, the
  chip's whole sign-off, the metal-only ECO made again on its final
  database, the ECO level's sign-off and the own checks of both levels are
  still to run; every figure of the table above is `route-12`'s, of the RTL
  before records `faults-2` and `faults-3`.
- The sign-off routing check's top layer item counts the chip's ports, which
  are the 49 bond pads on TopMetal2, so it can't pass on a padded chip and
  stays in `signoff/pending` as a fault of the command (`tool:`). It was
  tried again in `route-12` (the command at version 1.6d) and failed the
  same way. The own check `make check-routing-layers` stands in for it and
  passed on `route-12`'s database (826,509 signal segments, none above
  Metal5) and on its ECO level.
- `flow/clock_balance.tcl`, which the tree stage and the repair stage run,
  looks a clock gate up in the timer by its database name, which escapes
  the brackets of generated names, so it inserts no chain ahead of any gate
  with such a name (53 in `route-12`) and still marks that gate's sinks as
  delayed. This is why `route-11` missed the skew. The sizing stage looks
  cells up by the timer's names and delayed those gates; the script itself
  is not mended, because mending it changes the inputs of stages that
  `route-12` reuses from `route-11`.
- The sizing stage buffered one net four times in series
  (`sizing_net_74`, `_73`, `_59` and `_58`, `sg13g2_buf_8`, after
  `_247975_`): the driver's net keeps its extracted wire until the route, so
  the stage read it over its slew limit again in each mode and buffered it
  again. One buffer would do; the stage does not yet check whether a driver
  already feeds one of its buffers.
- The sizing stage reads hold on a split net from the old net's wires, so
  after its macro pin buffers it read hold at fast at -0.022 ns and undid
  one swap in the shift step on that reading; after the route, hold was
  0.075 ns in func and 0.007 ns in shift.
- Release 1.0 is not signed off: `make release` on `route-9`'s build
  failed at both levels on `route-9`'s four listed items, slack,
  electrical, routing and parasitics (record `release-1`), since a release
  leaves nothing open. No release is made from `route-12`.
- `make eco-level` judges the status file that `make signoff`'s own ECO
  build wrote, so an ECO rebuilt afterwards by `make eco eco-synth` is not
  seen by it unless that build writes the file too; mending the target to
  judge the ECO's results is not done.
- Mutants: the bars are met (26 of 30, and 17 of 20 in control logic, in
  `route-12`'s sign-off), with seven survivors. Three were there before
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
- The RTL bench takes about 165 to 172 s across its runs with the clock
  gates simulated and the long_segment case, against the sign-off's guidance
  of 40 s, so the mutants and gatesim runs take longer (mutants 2,917 s on
  three jobs).
- The kept-wire repair round (`make repair-round2`) removes the single-load
  buffer chains that it adds after its last hold repair, with no hold repair
  after that, and computes its list of changed nets in the fresh round too,
  where nothing uses it (record `eco-6`).
- Hold in shift at fast is 0.007 ns at its least, in `route-11` and
  `route-12`: met, with little margin.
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
minutes (record `ci-1`).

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
only if U has reached the end of a segment with LAST. The tap run first
runs `scan_tap` (`+test` takes a list): from power-up it shifts with
test_mode and scan_en high and both clocks at 40 ns in phase, and while the
chains shift it reads IDCODE and checks SAMPLE/PRELOAD and EXTEST, which
must drive sp_data[5:0] over the scan outputs. The bist run captures BIST_RESULT every six TCK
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
again, sizes that route on its own extraction and routes the nets that the
sizing changed into the kept wires (`flow/route_sizing.tcl`, record
`route-12`), and streams the filled GDS with the seal ring. Then `signoff run
signoff/nurbs_chip.toml --record` runs on 10 jobs (`SIGNOFF_FULL_JOBS`),
with two things beside it: the build of the metal-only ECO on the final
database on four threads (`make eco eco-synth`, output in
`build/own/eco_build.log`), and the own checks of the chip (`make
own-checks`, output in `build/own/checks.log`): `make checks
CHECK_STAGE=6_final` (CLK_HOST insertion, skew, utilization, decap, spares),
`make check-density`, `make check-routing-layers`, `make check-split-nets`,
`make scan-flush` and `make four-state`, whose faults are `make
check-routing-layers-fault`, `make check-split-nets-fault`, `make
scan-flush-fault` and `make four-state-fault`. After the chip's sign-off,
`make eco-level` runs `signoff run signoff/nurbs_chip_eco.toml --record` on
12 jobs (`SIGNOFF_ECO_JOBS`) beside `make check-base-layers` and its fault
`make check-base-layers-fault` (output in `build/own/signoff_eco.log` and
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
database and extracts the copy. The target fails if either sign-off run, the ECO's build or any
own check fails. The stages run on 14 threads (`NUM_CORES` in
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
built again on the sized chip (record `route-12`).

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
them; its figures are in the Status table, and its `runs/signoff.csv` rows of both levels replace the earlier ones, so `make release` at this commit would compare both levels with `route-12`. Release 1.0 is not signed off: the release bars
failed at both levels on four items, which `signoff/pending` lists with
their figures and causes.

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
heavy beside it: `make signoff` (about 4 h 33 min on this machine: both
levels built, checked and signed off with `--record`), then `make handoff`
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
| `scripts/` | the floorplan and routing layer checks, the own clock, utilization, decap and spare checks, the scan flush and four-state simulations, fill, the layout pictures and the hand-off views |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | the table of runs, a record of each run that decided something, and the patches of trials that are not part of the flow |
| `doc/` | specification, interface, design review and the board integration guide (`doc/integration.rst`) |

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

The picture is the routed database of the run `route-3`, drawn by `make
picture-routed` (wires and macros, without the supply grid and the fill);
`doc/placed.png` is the placed database of `place-3`.

## Status

The RTL passes its bench and is placed at the specification's clocks. The
first pass of the back end reached a routed, filled GDS (run `route-3`), and
the whole sign-off ran on it. It is not signed off, and the RTL is not frozen.
The chip is one flat level, so the command's timing is already flat.
Each figure names its run, whose record in `runs/` gives the commit.

| target | specification | measured | run |
|---|---|---|---|
| bench runs passing | all 12 | 12 of 12 | `mutants-3` (`2d58105`) |
| longest correction step, channel, tick (bench) | 128, 560, 3,750 cycles | 122, 525, 3,050 | bench `test=workload`, LANES 2 |
| worst correction step (model, LANES 2) | 140 at two lanes (locked goal 128) | 140 | `python3 model/nurbs_model.py` |
| mutants caught, all modules | 85% | 83.3% (25 of 30), in `signoff/pending` | `mutants-3` |
| mutants caught, control logic | 70% | 80% (16 of 20) | `mutants-3` |
| line and branch coverage | 90% | 98.92% and 97.90% | `coverage-1` |
| logic cells at synthesis (buffers aside) | about 32,000 (sign-off bar 96,000) | 94,817; size check passes | `synth-3`, `route-3` |
| CLK_CORE setup WNS, placed | at least -0.42 ns at this stage | -0.275 ns | `place-4` |
| CLK_HOST setup, placed | met at 20 ns (func) and 8.333 ns (bist) | met in both (+0.692 ns in bist) | `place-4` |
| setup after routing, sign-off, slow | 0 | -7.047 ns, behind 381 slew misses | `route-3` |
| hold after routing, sign-off, fast | 0 | -0.065 ns (38 endpoints); shift -1.171 ns at slow | `route-3` |
| CLK_HOST insertion, every sink | 3.5 ns | 1.744 to 2.226 ns | `route-3` |
| clock skew per domain | 0.6 ns | 0.482 ns (CLK_HOST), 0.767 ns (CLK_CORE) | `route-3` |
| utilization at the end | 53% | 54.9% | `route-3` |
| decap in every 200 um square | 4% | lowest 1.66% (1 of 151) | `route-3` |
| spare flop within 150 um | 150 um | 122.8 um | `route-3` |
| DRC and antenna in the router | 0 | 0 and 0 | `route-3` |
| LVS (sign-off) | pass | pass | `route-3` |
| die | square | 3.25 mm (core 2.55 mm) | `place-4` |

### Closed

- Specification, interface and the design review table, with the review of
  the core resize (row C6).
- The bit-exact reference model, the whole RTL at full width, and the bench
  with coverage above its bar.
- Constraints for the func, shift and bist modes. The layout is built with
  CLK_HOST at the memory test's 8.333 ns, the lockup latches are bounded as
  crossings, and EXTEST is bounded to half a TCK period.
- Placement in CI at -0.275 ns on CLK_CORE with CLK_HOST met in both modes.
- The back end to a filled GDS with the seal ring, and `make signoff`, which
  rebuilds to GDS and runs the sign-off command with the own checks (clocks,
  utilization, decap, spares, density, scan flush, four-state simulation).

### Open

- Mutants: 25 of 30 against 26 (`signoff/pending`). No behaviour that the
  documents fix separates the five survivors (record `mutants-3`).
- Back end (record `route-3`): three cloned clock gates without a clock, which
  break three scan chains, and spare cells without supplies; both have fixes
  in the scripts that no run has used yet. The routed wires were never
  repaired, so slew and setup fail in sign-off; repair at global route is now
  on. Hold on the routed database needs an ECO stage. CLK_CORE skew,
  utilization (the core is too small for 53% at the end) and one decap tile
  fail. The [[allow]] list for the lockup latches and the boundary-scan
  crossings are missing from the sign-off configuration. The fill squares are off
  the 5 nm grid (drc), the pad nets reach TopMetal2 (routing), and every gate
  run from an all-ones start fails because the bench's setpoint monitor
  judges sp_data before the reset has acted (gatesim). runs/signoff.csv does
  not exist yet (record). The next states of 53 registers differ from the RTL
  in the rtl check and are not yet traced. Each failing check stands in
  `signoff/pending` with its figure and reason.
- The model's worst step at LANES 3 and 4 is 137 cycles, above 128; the chip
  is built at LANES 2.
- The RTL is not frozen. No setup failure traced so far calls for an RTL
  change, but the routed timing has not yet been read with the wires repaired.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator 5,
KLayout with its Python module, Python 3 with docutils, and the IHP SG13G2
PDK under `PDK_ROOT` (default `/opt/pdk`). ORFS is found at `FLOW_HOME`
(default `/opt/orfs/flow`).

## Test

The test command, which CI runs on every landing:

    make ci

It runs `signoff run signoff/nurbs_chip.toml --only lock,design,bench,mutants`,
synthesis, floorplan and placement (with scan, spares, decap and timing
repair), the floorplan check (`make check-floorplan`) and its fault (`make
check-floorplan-fault`), and `signoff run --early` on the placed database.
Items that fail and are listed in `signoff/pending` leave the verdict at
SIGNOFF OPEN. It took 26 minutes on a clean clone of commit `df07c30`.

The back end runs outside CI: `make signoff` builds the clock trees, routes,
streams the filled GDS with the seal ring, runs `signoff run
signoff/nurbs_chip.toml`, and then the own checks: `make checks
CHECK_STAGE=6_final` (CLK_HOST insertion, skew, utilization, decap, spares),
`make check-density`, `make scan-flush` and `make four-state`, whose faults are
`make scan-flush-fault` and `make four-state-fault`. The own checks stand for
targets that the sign-off command does not measure.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `nurbs_chip`, core `nurbs_core` |
| `tb/` | the chip testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | ORFS settings and Tcl hooks |
| `scripts/` | the floorplan check, the own clock, utilization, decap and spare checks, the scan flush and four-state simulations, fill and the layout pictures |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface and design review |

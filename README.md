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

The picture is the routed database of the run `route-4`, drawn by `make
picture-routed` (wires and macros, without the supply grid and the fill);
`doc/placed.png` is the placed database of `place-3`.

## Status

The RTL passes its bench and is placed at the specification's clocks. The
second pass of the back end reached a routed, filled GDS (run `route-4`, flow
of commit `569d55e`), and the sign-off ran on it in parts. It is not signed
off. The RTL is frozen at commit `cf5c276` (see the specification, section RTL
freeze). The chip is one flat level, so the command's timing is already flat. Each figure names its run, whose record in `runs/`
gives the commit.

| target | specification | measured | run |
|---|---|---|---|
| bench runs passing | all 12 | 12 of 12 | `mutants-3` (`2d58105`) |
| longest correction step, channel, tick (bench) | 128, 560, 3,750 cycles | 122, 525, 3,050 | bench `test=workload`, LANES 2 |
| worst correction step (model, LANES 2) | 140 at two lanes (locked goal 128) | 140 | `python3 model/nurbs_model.py` |
| mutants caught, all modules | 85% | 83.3% (25 of 30), in `signoff/pending` | `mutants-3` |
| mutants caught, control logic | 70% | 80% (16 of 20) | `mutants-3` |
| line and branch coverage | 90% | 98.92% and 97.90% | `coverage-1` |
| logic cells at synthesis (buffers aside) | about 32,000 (sign-off bar 96,000) | 96,129, over the bar; the synthesis fix since gives 94,731 by the project's count | `route-4` |
| setup after routing, sign-off, slow | 0 | -1.884 ns on 290 endpoints, behind 150 slew misses | `route-4` |
| hold after routing, sign-off | 0 | met in func and bist; shift -0.046 ns on one endpoint | `route-4` |
| CLK_HOST insertion, every sink | 3.5 ns | 2.906 to 3.496 ns | `route-4` |
| clock skew per domain | 0.6 ns | 0.590 ns (CLK_HOST), 0.904 ns (CLK_CORE) | `route-4` |
| clock-pin slew at typical (sign-off) | 150 ps | 104 ps | `route-4` |
| IR drop (sign-off, workload) | 1.6% per rail | 0.92% VDD, 0.85% VSS | `route-4` |
| utilization at the end | 53% | 51.9% | `route-4` |
| decap in every 200 um square | 4% | lowest 6.14% | `route-4` |
| spare flop within 150 um | 150 um | 124.5 um | `route-4` |
| DRC and antenna in the router | 0 | 0 and 0 | `route-4` |
| scan flush, six chains | all bits through | passes, 2,451 or 2,452 flops each | `route-4` |
| die | square | 3.36 mm (core 2.66 mm) | `route-4` |

### Closed

- Specification, interface and the design review table, with the review of
  the core resize (row C6) and rows R6, R8 and R12 covered by `route-4`.
- The bit-exact reference model, the whole RTL at full width, and the bench
  with coverage above its bar.
- Constraints for the func, shift and bist modes. Every port budget counts
  from its clock pin, as the pads are timed. The layout is built with CLK_HOST
  at the memory test's 8.333 ns, the lockup latches are bounded as crossings,
  and EXTEST is bounded to half a TCK period.
- The back end to a filled GDS with the seal ring, and `make signoff`, which
  rebuilds to GDS and runs the sign-off command with the own checks (clocks,
  utilization, decap, spares, density, scan flush, four-state simulation).
- In `route-4` the sign-off checks structure, crossings, grid, ir, clocks,
  constrained, sdc, exceptions, equiv, rtl, gatesim, lvs, power, placement,
  macros, antenna and parasitics pass.
- The RTL freeze, with the die (0, 0)-(3,360, 3,360) um and the core
  (349.92, 351.54)-(3,009.60, 3,012.66) um.

### Open

- Mutants: 25 of 30 against 26 (`signoff/pending`). No behaviour that the
  documents fix separates the five survivors (record `mutants-3`).
- Setup and slew after routing (`route-4`): long routed wires stay over their
  slew limit, which costs func setup 1.884 ns. The repair stage for the
  routed database, `flow/route_repair.tcl`, is not yet called by the
  Makefile. On route-4's database it routed clean and left func setup at
  -0.515 ns by its own extraction, but it was killed in its final reports
  and no sign-off check has read its result (records `eco-1`, `eco-2`).
- The sign-off drc on route-4 had not finished when the run was recorded. Its
  density deck found no marker.
- CLK_CORE skew is 0.904 ns against 0.6 ns: the balance chains were sized on
  placement estimates and came out uneven on the routed wires.
- Cell count: route-4's synthesis mapped every register array word by word
  and went over the sign-off bar (96,129 against 96,000). The synthesis
  script now maps only the one array that needs it; no sign-off run has read
  that netlist yet.
- The routing limit counts the bond pads, which are the chip's ports, on
  TopMetal2 (49 nets). Signal wires stay on Metal2 to Metal5, so the limit
  misstates the requirement for pads; the item stays in `signoff/pending`.
- runs/signoff.csv does not exist yet (record).
- The model's worst step at LANES 3 and 4 is 137 cycles, above 128; the chip
  is built at LANES 2.
- The scan stitch now keeps synchronizer first stages off the flop ahead of a
  lockup latch. It moved one flop in the CI placement of `268d763`, but no
  routed run has used it yet.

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
SIGNOFF OPEN. It took 43 minutes on a clean clone of commit `268d763`, on a
machine shared with other runs.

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

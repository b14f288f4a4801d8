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

![Placed chip](doc/placed.png)

The picture is the placed database of the run `place-2` (commit named in the
table below), drawn by `make picture`.

## Status

The RTL is complete and passes its bench, but the chip is not signed off and
the RTL is not frozen. The figures below come from commit `d09dfe7` unless a row
names another.

| target | specification | measured | run |
|---|---|---|---|
| bench runs passing | all 12 | 12 of 12 | `make bench`, commit `9710d85` |
| longest correction step (bench) | 128 cycles | 116 | bench `test=workload`, LANES 2 |
| longest channel tick (bench) | 560 cycles | 507 | bench `test=workload`, LANES 2 |
| longest tick (bench) | 3,750 cycles | 2,954 | bench `test=workload`, LANES 2 |
| worst correction step (model, LANES 2) | 128 (three-lane bound) | 132 | `python3 model/nurbs_model.py` |
| mutants caught, all modules | 85% | 90% (27 of 30) | `make bench`, commit `9710d85` |
| mutants caught, control logic | 70% | 90% (18 of 20) | `make bench`, commit `9710d85` |
| logic cells at synthesis (buffers aside) | about 32,000 (ceiling 64,000) | 86,049 at LANES 2 | `synth-2` |
| utilization at placement | 53% | 49.4% on a 2.4 mm core | `place-2` |
| CLK_CORE setup WNS, slow corner, placed | at least -0.42 ns at this stage | -5.418 ns | `place-2` |
| CLK_HOST setup WNS, slow corner, placed | 0 | -1.724 ns (an unbounded crossing) | `place-2` |
| die | square, plan 2.7 mm | 3.1 mm (core 2.4 mm) | `place-2` |

### Closed

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`) and
  the design review table (`doc/design_review.rst`).
- The bit-exact reference model (`model/`), with the schedule's cycle counts at
  LANES 2, 3 and 4, and the expected frames in `tests/cases/`.
- The whole RTL at full width, and the testbench with twelve runs, all passing,
  with the mutant bars met (27 of 30 and 18 of 20).
- Constraints for the func, shift and bist modes, and the flow through
  placement with the pad ring, macro rows and power grid.

### Open

- Area. Synthesis gives about three times the planned 32,000 logic cells
  (runs `synth-1` and `synth-2`), so the core was grown from the planned 2.0 mm
  to 2.4 mm. The largest units are the curve evaluator and the channel
  sequencer.
- Timing. CLK_CORE misses 8.333 ns at placement by far more than the 0.42 ns
  allowed at this stage. The long paths run from the channel sequencer's
  state into the step arithmetic's operands and through the evaluator lanes.
- LANES is 2, because at every lane count the cell count is above 32,000 and two
  lanes come nearest. The model's worst correction step at two lanes is 132
  cycles, above the locked 128, although every bench case stays within it.
- Mutants: five survivors remain. Three in the BIST comparators show only when a
  macro returns a wrong word, which no pin can cause; one is a synchronizer stage
  without reset that the link reset always clears; one is a scaler constant that
  no case shifts far enough to reach.
- Scan insertion, clock trees, routing, GDS and the whole sign-off run have not
  been started.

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
synthesis, floorplan and placement, the floorplan check (`make
check-floorplan`) and its fault (`make check-floorplan-fault`), and `signoff
run --early` on the placed database. Items that fail and are listed in
`signoff/pending` leave the verdict at SIGNOFF OPEN.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `nurbs_chip`, core `nurbs_core` |
| `tb/` | the chip testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | ORFS settings and Tcl hooks |
| `scripts/` | the floorplan check and the layout picture |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface and design review |

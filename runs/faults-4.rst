faults-4: assertions on gated logic in a shift entered during a tick
=====================================================================

A simulation of the chip at its pins found that a scan shift entered while
the channels compute a tick stops the RTL at an assertion of
``recip_divider`` in the span unit's dividers. With scan_en high every clock
gate passes the clock, so in RTL simulation each gated register loads its
functional input in every cycle (in the netlist those flops shift scan
data), and a divide can start with any operands. Record faults-2 mended the
Gray-step assertions for the same cause. This change (commit ``be31a44``)
mends every other assertion that checks the inputs or the state of logic
behind a clock gate, and the bench's new test ``scan_in_tick`` (commit
``3ad38d9``) fails on the RTL before it (``b899a1b``).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Assertion
     - What it reads
     - Change
   * - ``recip_divider``: divisor nonzero, and numerator below divisor, at
       a start
     - start, numerators and divisors from registers behind clock gates in
       the span unit
     - passes while scan_en is high
   * - ``div_sqrt_unit``: ``zero_divisor`` at a start
     - the divisor register, behind a clock gate
     - passes while scan_en is high
   * - ``chan_seq``: ``select_current`` at a grant
     - the select registers against the captured unit and address, which
       the request gate clocks
     - passes while scan_en is high
   * - Gray steps of ``host_port``, ``chan_seq`` and ``sp_port``
     - pointers behind clock gates
     - already passed while scan_en is high (record faults-2)
   * - ``mbist``: BIST_EN changes only with BIST_MEN low
     - the march state, the wait count and the pin registers, none behind a
       clock gate; march_go only picks IDLE to ENTER, where the check holds
       either way
     - unchanged

scan_en goes into each assertion's expression (``assert (scan_en || ...)``),
as in the Gray-step assertions, with no line added or removed. The
synthesized netlist ``1_2_yosys.v`` and ``1_synth.odb`` are byte for byte
those of ``b899a1b`` (190,213 cells). A first form that put ``!scan_en`` into
the enclosing ``if`` gave a different netlist of 189,932 cells. read_slang
ignores the assertions (``--ignore-assertions``) but still elaborates the
``if`` condition, and the extra cells, though removed later, shift the
numbering of Yosys's generated names and so the order of later passes. Added
comment lines shift the source line numbers and change the netlist in the
same way.

The test
--------

``scan_in_tick`` runs second in the tap run (``+test=scan_tap,scan_in_tick,tap``),
so the bench still has twelve runs. For each of three starting points it
resets the chip, writes GSTATUS 0x10, loads each channel with a line along X
(knots k0 to k3 equal, then 2^24 apart, five control points 1 mm apart with
weight 1, one LAST segment over one span, feeds of 25,876, 23,731, 28,085,
27,030, 39,501 and 25,933 nm a tick), sets CTRL.RUN on every channel and
then TICK_CTRL.ENABLE. 100, 500 and 900 CLK_HOST cycles after the first tick
it switches to both clocks at 40 ns in phase with test_mode and scan_en high
and no reset, shifts random host_data in three or four bursts of 100 to 300
cycles with one to four capture cycles after each, resets the TAP by TMS and
reads IDCODE (0x14E55001) during a further shift, and returns to functional
mode by a full reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - the tap run on ``b899a1b``'s RTL, with the new bench
     - fails at the first starting point: ``%Error: recip_divider.sv:175:
       Assertion failed in
       nurbs_chip_tb.dut.u_core.u_curve_eval.u_span_unit.u_divide_30.g_path[0]``
       at 112.83 us, 88 shift cycles into the first burst
   * - the same, one starting point per run (``+scan_offset``), 18 offsets
       from 0 to 1,400 cycles
     - 5 of 18 fail (offsets 50, 100, 250, 500 and 800), each at the same
       assertion of ``u_divide_30``
   * - the tap run on the mended RTL
     - BENCH PASS, 2.98 s for 590 us simulated (1.43 s for 283 us before
       the test was added)
   * - 50 drawn starting points (``+scan_points=25``, ``+scan_seed`` 2 and
       3) on the mended RTL
     - BENCH PASS, no assertion

The failing and probe runs were made with the assertions in the mended
``if (rst_n && start && !scan_en)`` form (commit ``389ae05``, not on main),
which reads the same in simulation as the committed form. On the committed
RTL and bench (``3ad38d9``), the sign-off's bench (``signoff run
signoff/nurbs_chip.toml --only lock,design,bench -j 3``, version 1.6d)
printed::

  PASS  bench        17 of 17 items passed, 369 s
          note: the runs took 195 s in all; over 40 s makes gatesim and mutants slow

Not done, and weaknesses
------------------------

- LANES 4 was not simulated. LANES is a parameter of ``nurbs_core``, and the
  bench's top has no parameter that reaches it.
- The starting points are fixed counts of CLK_HOST cycles after the first
  tick. A change of the turns' timing can move every point out of the
  window in which a divide starts, and the test would then pass on a fault
  without a sign. Only 100 and 500 fail on the old RTL; 900 passes there.
- The capture cycles between bursts, and the two functional cycles before
  the full reset, still run every assertion on the state that the shift
  left. None fired from 53 starting points, but a longer capture could.
- The test uses three or four bursts of 100 to 300 cycles, fewer and
  shorter than the three to eight bursts of 100 to 600 cycles of the case
  that found the fault, to keep the run short.

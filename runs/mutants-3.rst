mutants-3: new bench checks, the same five survivors
====================================================

``signoff run signoff/nurbs_chip.toml --only design,bench,mutants`` on the
RTL and bench of commit ``2d58105`` (four jobs) gave the same draw and the
same result as mutants-2:

.. list-table::
   :header-rows: 1

   * - Draw
     - mutants-2
     - mutants-3
     - Bar
   * - all modules
     - 25 of 30 (83.3%)
     - 25 of 30 (83.3%)
     - 26 of 30, fails
   * - control logic
     - passes
     - 16 of 20 (80%)
     - 14 of 20, passes

The bench gained checks in its existing runs, each written from the interface
document: writes that clear the step and channel cycle counters, writes to
read-only channel registers, a decreasing knot inside the search window
(KNOT_ERROR, the position held, the rings dropped, fault high), TAP shifts
paused in Pause-IR and Pause-DR, a Capture-to-Update pass without a shift, and
three ways to withdraw a memory test (while the port cannot park, during the
march, and by a lone rst_core_n). None of them catches a survivor:

* ``mbist.sv`` line 748, the host engine's park state bit: parking starts up to
  one CLK_HOST cycle later, behind a TCK-to-core-to-host handshake whose timing
  the interface leaves free.
* ``mbist.sv`` line 793, the settle count not cleared: a second march without
  a reset raises its clear acknowledge four cycles early. The release pointers
  have already crossed, and the ports resume at least eight handshake cycles
  later, so only the moment that done rises moves. The new check that drops a
  request during the march runs this case and passes under the mutant.
* ``point_eval.sv`` line 243, a constant of the multiply-accumulate start
  guard: by reading, ``step + 1 - mac_start`` wraps above the 36 cycles of the
  plan for every earlier step, so the mutant is equivalent. signoff's own
  proof did not finish.
* ``nurbs_core.sv`` line 121, host_pin_stop without reset: after any CLK_HOST
  edge in reset the register holds the reset value, and a functional reset
  always sees clock edges. Only test mode could show it, where the chains
  are not in the RTL.
* ``mbist_compare.sv`` line 46, the first failing address kept: only a macro
  that returns a wrong word shows it, which no pin can cause.

The miss stands in signoff/pending. The bench took 30.0 to 37.5 s in signoff's
runs under a load average of 5 to 12 (40 s allowed); it was not timed on a
quiet machine.

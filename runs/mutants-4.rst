mutants-4: marches over stuck bits, and a reset with CLK_HOST stopped
=====================================================================

``signoff run signoff/nurbs_chip.toml --only design,bench,mutants,coverage``
on commit ``185135f`` (four jobs) caught 26 of the 30 mutants drawn over all
modules, which meets the bar, so the mutants row is gone from
signoff/pending:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (mutants-3, coverage-1)
     - mutants-4
     - Bar
   * - Mutants, all modules
     - 25 of 30 (83.3%)
     - 26 of 30 (86.7%)
     - 26 of 30, passes
   * - Mutants, control logic
     - 16 of 20 (80%)
     - 17 of 20 (85%)
     - 14 of 20, passes
   * - Lines
     - 98.92% (3,302 of 3,338)
     - 98.93% (3,322 of 3,358)
     - 90%
   * - Branches
     - 97.90% (1,259 of 1,286)
     - 97.92% (1,268 of 1,295)
     - 90%

Stuck bits in the SRAM models
-----------------------------

The survivor in ``mbist_compare.sv`` line 46 needed a macro that returns a
wrong word. The bench now simulates both SRAM macros with models of its own,
``tb/sram_2p_512x32_model.sv`` and ``tb/sram_2p_256x32_model.sv``, which
signoff/nurbs_chip.toml gives as the macros' models, so that bench, mutants,
coverage and gatesim use them. They behave as the kit's models (BIST pins
selected by BIST_EN, writes under the bit mask, a read with a write returns
the new word), and their 34 signal pins match the kit's LEF in name, width
and direction. The plusarg ``+sram_stuck=MACRO.PORT.ADDRESS.BIT.VALUE``
(several joined by ``+``) holds one bit of every word read through one port
at one address. The bench predicts BIST_RESULT from the same plusarg and the
March C- order: port A before port B, and in a macro a bit stuck at 1 fails
first in up(r0,w1), one stuck at 0 in up(r1,w0).

Two bench items use it:

* ``+test=bist_fault``: cp_mem5 port A, bits stuck at 1 at addresses 37 and
  400. Two marches must each read 0x0000_4A51 (done, macro 5, port A,
  address 37), the result must survive a lone rst_host_n, and all three
  resets must clear it.
* ``+test=tap`` ends with a march over seg_mem1 port B, with a bit stuck at
  0 at address 90 and one stuck at 1 at address 200, and expects 0x0001_9181
  (macro 8, port B, address 200).

The mutant inverts ``!failed`` in the host engine's comparator of cp_mem5.
With one faulty address every mismatch carries the same address, so two
addresses are planted. Under the mutant the march passed::

    [ 153.26 us] bist_fault: ERROR march over the stuck bits: BIST_RESULT 0x00000003, expected 0x00004a51

The tap item also caught control mutant 98 (``mbist_compare.sv`` line 29,
the clear stuck at 1 in seg_mem1's core-side check), which had survived too.
Both new items reach every point of the coverage exclusions for
``mbist_compare`` and ``mbist``, which are therefore removed. To stay at
twelve runs, the two curve runs were joined into one (``+watchdog_us=12000``).

Reset with CLK_HOST stopped
---------------------------

The last round of ``+test=reset_random`` stops CLK_HOST after a case has run,
with IRQ_ENABLE set, RELOAD cleared and a refused test in BIST_RESULT. It
pulls rst_core_n, rst_host_n and trst_n, keeps the clock stopped for
2,240 ns, and holds the pins 560 ns more with both clocks running, as the
interface requires. It then expects the power-up state: every register at
its reset value, BIST_RESULT 0, IDCODE selected, no frame until the tick is
enabled, a read offered across the reset taken, and the next case's frames
from sequence 0. host_ready and sp_valid must not change while the clock is
stopped. In the bench runs Verilator starts every register that has no reset
at 0 (``--x-initial unique`` without ``+verilator+rand+reset``), and the
mutant runs start it at all ones, so the round follows a case to give the
registers other values than a power-up from time zero would.

The host_pin_stop survivor stays. The round passed under that mutant with
``+verilator+rand+reset`` at 0, 1 and 2. By reading, the register feeds only
host_active, and CLK_HOST's ``reset_sync`` holds its domain in reset for two
clock edges after its input rises. On those edges the register loads the
inverse of ``core_pin_seen``, which the same reset holds at 0, so it holds 1
before the first edge outside reset, as after its own reset. With CLK_HOST
stopped the host reset does not even assert, because its request waits for a
synchronizer on that clock. Only test mode, where the pin bypasses
``reset_sync``, could show the difference.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Draw
     - Place
     - Status
   * - all
     - ``mbist.sv`` line 748, host park state bit
     - handshake timing that the interface leaves free (mutants-3)
   * - all
     - ``mbist.sv`` line 793, settle count not cleared
     - handshake timing that the interface leaves free (mutants-3)
   * - all
     - ``point_eval.sv`` line 243, constant of the start guard
     - argued equivalent by reading, not proved (mutants-3)
   * - all
     - ``nurbs_core.sv`` line 121, host_pin_stop without reset
     - argued equivalent by reading, not proved (above)
   * - control
     - ``point_eval.sv`` line 213, ``recip_divider.sv`` line 60, ``mbist.sv`` line 302
     - not analysed, within the control bar

Checks seen failing
-------------------

Each new check was run once on a broken input outside the committed bench:

* ``+test=bist_fault`` without ``+sram_stuck`` failed with "no stuck bit
  planted with +sram_stuck".
* ``+test=bist`` with ``+sram_stuck=knot_mem.B.5.0.1`` failed on every march,
  for example "march with frames unread: BIST_RESULT 0x00000b61, expected
  0x00000003" (knot_mem, port B, address 5).
* Mutants 17 and 98 failed ``+test=bist_fault`` and ``+test=tap`` as above.
* A copy of the bench whose stopped-clock round leaves the reset pins high
  failed on the read offered across the reset and on the power-up state, for
  example "unit 15 register 0x03 reads 0x03000000, expected 0x00000000".

Times and what was not run
--------------------------

The bench's runs took 42.2 s in all in this run, at a load average of about
17, and signoff noted that this is over 40 s. The bench of ``f22bcee`` took
35.2 s at a load average of about 9 on the same machine. The simulated time
grew by 0.87 ms, 3%, to 28.6 ms:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
   * - ``+test=bist_fault``
     - 324 us (new)
     - 0.41 s
   * - ``+test=tap``
     - 224 us (was 71 us)
     - 0.55 s
   * - ``+test=reset_random +seed=7``
     - 1,294 us (was 906 us)
     - 2.11 s
   * - ``+test=curves`` (six cases, one run)
     - 7,503 us (3,345 us and 4,159 us before)
     - 11.33 s

gatesim and the macros check were not run, because this build folder holds
no synthesized netlist or routed database, so the models have been
simulated on RTL only.

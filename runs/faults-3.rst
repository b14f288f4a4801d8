faults-3: the ports' reset window
=================================

The bench judged host_ready and sp_valid after a later reset only from the
ninth clk_host sample after a pin fell, and not at all once both pins were
high again. It now judges both outputs from the sixth clk_host edge after
every fall of rst_core_n or rst_host_n, and at power-up, until both domains
can have resumed (commit ``c705f66``). The end of the window comes from a
model of the specification's reset sequence that reads only the pins and the
bench's clocks and takes every step at its fewest edges, so the gate-level
runs judge the same way. Every run prints how many windows it judged.

The restored check failed six runs on the RTL of ``dc0c3bd``. Every error was
host_ready high on the sixth clk_host edge after the reset pins rose, none on
a fall:

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Errors
     - First
   * - reset_host
     - 17
     - 12
     - 446.74 us
   * - reset_crossing
     - 90
     - 33
     - 47.64 us
   * - reset_random
     - 9
     - 1
     - 758.48 us
   * - bist
     - 7
     - 2
     - 961.64 us
   * - bist_fault
     - 4
     - 1
     - 156.10 us
   * - drift
     - 2
     - 1
     - 0.68 us (power-up)

A probe in a scratch build, not kept, showed the cause. After rst_host_n,
alone or with rst_core_n, the host side cleared host_stop once it saw the
core's active flag, and host_ready rose on the next edge, while the core side
cleared core_stop only after it had seen the host side's active flag, 16.3 to
24.9 ns later. With the bench's check failing, the sign-off's bench, mutants
and coverage failed too (``signoff run ... --only
lock,design,bench,mutants,coverage``: mutants and coverage need every run to
pass on the design).

The mend (commit ``f5f9aa2``) holds the host side stopped until it sees
core_stop low through a new two-flop synchronizer, ``u_core_running_sync``.
The core side's resume still depends only on the host side's active flag,
which follows only the core's pin, so the two domains cannot hold each other
stopped. core_stop joins the core-side senders of the crossing constraints
and the sign-off's crossing list. With the mend:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run ... --only design,bench -j 2`` on ``f5f9aa2``
     - bench 17 of 17 (391 s, the runs 172 s together)
   * - ``signoff run ... --only lock,design,bench,mutants,coverage -j 3`` on
       ``1b1fa27``
     - bench 17 of 17, coverage 4 of 4, mutants 2 of 2 with the same seven
       survivors as before (2,917 s)
   * - ``signoff run ... --only gatesim -j 2`` on the synthesized netlist of
       ``f5f9aa2`` (run route-14's synthesis)
     - the twelve runs on the synthesized netlist passed (12 of 13 items);
       the item of the final netlist failed, since that run had no final
       database yet
   * - ``make reset-window-fault`` and ``make power-up-fault`` on ``1b1fa27``
     - both PASS, each with the window check as the first error

``make reset-window-fault`` builds the bench on a copy of the RTL
(``tests/faults/reset_window_ready.py``) whose host_ready pad is driven high
for eight clk_host cycles after a lone fall of rst_core_n (``+ready_after_fall``)
or on the second edge after the pins rise (``+ready_before_resume``), and
requires the first error of each reset_core run to be the window check. On
the RTL of ``dc0c3bd`` it passed::

  [ 168.28 us] reset_core: ERROR host_ready 1 on CLK_HOST edge 6 after rst_core_n fell
  [   0.60 us] reset_core: ERROR host_ready 1 on CLK_HOST edge 2 after the reset pins rose, before both domains can have resumed
  PASS: the bench caught host_ready high inside the reset window, after the fall and before the resume

The first fault is flagged on edges 6 and 7, not 8: the copy counts the edge
on which the pin falls and the bench does not. The old bench passed the
workload run on the second fault and failed reset_core only later, on side
effects. Run route-14 is the first layout of the mended RTL.

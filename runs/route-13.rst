route-13: the RTL of faults-2 to a filled GDS, not signed off
=============================================================

``make gds NUM_CORES=11`` built the RTL of commit ``dc0c3bd`` (record
faults-2) from synthesis to the filled GDS with the flow of ``3a992b3`` and
the sizing stage of ``2853bc9``, from 21:17 to 00:37 UTC, beside the bench
work of records faults-2 and faults-3. Before it reached its sign-off, the
bench's restored reset window check found the fault of record faults-3, and
the RTL changed again (``f5f9aa2``). A layout of ``dc0c3bd`` would have
signed off a chip that the bench now fails, so it was not signed off, and
run route-14 builds the mended RTL with the same flow. Its figures show how
the flow closes on the new RTL.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (minutes)
     - Result
   * - synthesis, floorplan
     - 2.1, 0.4
     -
   * - placement: global, resize, detailed with repair
     - 9.3, 0.7, 4.3
     - 0.000 ns after repair (-0.487 ns before it)
   * - tree stage
     - 19.6
     - -0.187 ns on 5 endpoints; clock balance left CLK_CORE at 1.057 ns
       of spread
   * - global route with repair
     - 13.6
     - +0.005 ns, no overflow
   * - detailed route
     - 44.6
     - 0 violations, 0 antenna nets
   * - repair stage: session, route of the repaired placement
     - 12, 55
     - 10 endpoints failing before; +0.028 ns and hold met (0.085 ns, func,
       fast) after the session; route 0 violations after two antenna rounds
   * - sizing stage
     - 21
     - -0.160 ns on 8 endpoints before; 70 delay chains (78 cells), 12
       swaps, 83 cells added, 159 nets routed again; +0.012 ns after, hold
       0.014 ns at fast
   * - final report, GDS
     - 7.8, about 6
     -

The sizing stage read the clock skew at 1.015 ns (CLK_CORE) and 0.873 ns
(CLK_HOST) before its delay chains and 0.589 ns and 0.515 ns after them, on
the flow's own extraction. Every figure here is the flow's, with its
extraction scaled as the sign-off scales it. No sign-off check and no own
check ran on this layout.

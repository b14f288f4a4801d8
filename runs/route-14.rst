route-14: the current RTL, stopped in the sizing stage
======================================================

``make gds NUM_CORES=12`` started at 00:11 UTC on commit ``f5f9aa2``, the
RTL of records faults-2 and faults-3 with the flow of ``3a992b3`` and the
sizing stage of ``2853bc9``, the same flow as route-13. It was stopped by the
end of work while the sizing stage ran. Every stage before it is saved, and
a later ``make signoff`` in the same build folder goes on from there. No
sign-off check and no own check has run on this layout. The figures are the
flow's, with its extraction scaled as the sign-off scales it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (minutes)
     - Result
   * - synthesis, floorplan
     - 1.7, 0.3
     -
   * - placement: global, resize, detailed with repair
     - 13.2, 0.8, 2.2
     - +0.002 ns after repair
   * - tree stage
     - 19.1
     - 0.000 ns; clock balance left CLK_CORE at 1.016 ns of spread
       (2.505 to 3.521 ns) and CLK_HOST at 0.718 ns
   * - global route with repair
     - 13.2
     - -0.017 ns, no overflow
   * - detailed route
     - 36.7
     - 0 violations, 0 antenna nets
   * - repair stage: session, route of the repaired placement
     - 14, 52
     - 29 endpoints failing before (-0.356 ns, func, slow); +0.005 ns and
       hold met (0.081 ns, func, fast) after the session; route 0
       violations after two antenna rounds
   * - sizing stage
     - stopped
     - -1.011 ns on 43 endpoints (TNS -19.24 ns) before; skew 0.936 ns
       (CLK_CORE) and 0.690 ns (CLK_HOST) before, 0.580 ns and 0.564 ns
       after 43 delay chains (45 cells). Its session ended at +0.001 ns,
       hold 0.063 ns at fast, skew 0.573 ns and 0.561 ns, with 35 cells
       swapped and 48 added, and it was stopped in the detailed route of
       its 159 changed nets

The sizing stage's start, -1.011 ns on the repair stage's route against
-0.160 ns in route-13, shows that the route of the repaired placement again
lost most of the repair session's margin. Which paths those are has not been
read yet.

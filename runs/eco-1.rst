eco-1: repair on the routed database of route-3
================================================

A repair stage for the routed database was tried on the route-3 database, to
mend what sign-off found there: setup -7.0 ns behind slew on long routed wires,
hold misses in func and shift, and 381 slew, 92 capacitance and one fanout
miss. It reads the routed chip at the slow and fast corners, extracts the wires
in a session of its own and reads them back as SPEF, repairs slew, load and
fanout, then setup in func, then hold in func, shift and bist in turn, and
legalizes the new and resized cells with every other cell locked. The wires
of every net whose pins changed are destroyed, those nets are routed globally,
and the detailed router finishes them.

Three things stood in its way and were worked round:

- Extraction in the same session with two corners annotated no corner (every
  wire read 0 fF), and it rewrote the wires in memory, so that the detailed
  router later stopped on them (DRT-1010, non-orthogonal wire). Hence the
  separate session and the SPEF file.
- The sign-off SDC helper refuses a second referenced input delay on a port,
  so the modes are switched with ``sta::clear_sta`` and an emptied record.
- Guides loaded from the database stopped the resizer (GRT-0703, RSZ-0074) or
  crashed it, so the guides are cleared and repair_timing estimates new nets
  from placement.

.. list-table::
   :header-rows: 1

   * - Figure (own extraction, slow unless noted)
     - Before
     - After the repairs, before routing
   * - func setup
     - -5.872 ns, 736 endpoints
     - -0.210 ns, 67 endpoints
   * - func hold, slow and fast
     - -0.138 and -0.064 ns
     - +0.119 and +0.082 ns
   * - shift hold, slow and fast
     - -1.190 and -0.484 ns, 239 endpoints
     - -0.556 and -0.319 ns, 198 endpoints (RSZ-0064)
   * - pins over slew, capacitance; nets over fanout
     - 321, 76, 43
     - 177, 34, 5

The repairs added 1,402 cells and resized 162. The detailed route then did
not converge: 17,681 violations after the first pass, 887 after the second and
777 after the eleventh, when it was stopped after about 37 minutes. 753 of the
795 violations of the fifth pass were Metal2 shorts between new nets and wires
of untouched nets, which the router may not move because those nets have no
guides. So the stage is not part of the flow, and route-4 was finished without
it. The 177 slew misses left are mostly SRAM inputs over their 0.595 ns limit
and pad pins that carry the board's load.

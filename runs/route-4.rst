route-4: second pass to a filled GDS, with pin timing and a larger core
=======================================================================

The RTL of ``22d6207`` was built from synthesis to a filled GDS with the flow
of commit ``569d55e``, on six threads to detailed route and eight for the
final stage and the GDS. Then ``signoff run`` ran on the result with the
configuration of ``8a854c1``, in three parts: the layout, timing and power
checks (``--only design,size,structure,crossings,placement,macros,grid,
routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,goals``), the netlist checks (``--only
equiv,rtl,gatesim``) and the decks (``--only drc,lvs``). The bench, coverage
and mutants were not part of this run; the RTL is that of route-3.

Changes against route-3:

- Every port budget counts from its clock pin, as the pads are timed (the sdc
  check read the host pins 2.6 ns off in route-3). The flow repairs the host
  inputs' hold against the shift mode's 0 ns and keeps the hold checks of the
  host and core crossings, which the shift mode times in phase.
- The core grew to 2,659.68 x 2,661.12 um and the die to 3.36 mm, for 53% at
  the end (route-3 ended at 54.9% on 2,550 um).
- Decap cells are fixed where they are placed, far clock sinks get a leaf
  buffer of their own, cloned clock gates are reconnected, the spare cells'
  supplies are tied, and repair at global route is on.
- The fill is drawn on the 5 nm grid.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 2:00
     - 96,129 cells by the sign-off count (buffers and ties aside)
   * - Floorplan and placement
     - about 11 min
     - 45.5% placed; every floorplan and scan check passes
   * - Clock trees and repair
     - 21:58
     - 637 leaf buffers, 3,498 balance chains of 8,661 cells, setup -0.487 ns
       on 25 endpoints, hold met with 3,209 buffers
   * - Global route and repair
     - 16:34
     - no overflow, 11.8 m, setup -0.422 ns on 69 endpoints by the global-route
       estimate, hold met
   * - Detailed route
     - 1:00:48
     - 0 violations, 0 antenna violations
   * - Final stage and GDS with fill
     - about 12 min
     - fill 3:44

Fill of the placed chip by region (``make check-floorplan``, logic cells over
the free area; the channels span both columns and the spine):

.. list-table::
   :header-rows: 1

   * - Region
     - Fill
   * - West strip
     - 31.0%
   * - East strip
     - 27.8%
   * - Spine
     - 34.8%
   * - C1, 195 um
     - 30.1%
   * - C2, 1,103 um
     - 44.8%
   * - C3, 261 um
     - 25.8%

Own checks on the final database (slow corner, late derate, extracted):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - CLK_HOST insertion, every sink
     - 2.906 to 3.496 ns, passes
     - 3.5 ns
   * - CLK_HOST skew
     - 0.590 ns, passes
     - 0.6 ns
   * - CLK_CORE skew
     - 0.904 ns (3.329 to 4.233 ns), fails
     - 0.6 ns
   * - Utilization
     - 51.9%, passes
     - 53%
   * - Decap, lowest 200 um tile
     - 6.14%, passes
     - 4%
   * - Spare flop, farthest flop
     - 124.5 um, passes
     - 150 um
   * - Scan flush, six chains of 2,451 or 2,452
     - passes
     -
   * - Four-state simulation
     - passes
     -

The own clock check now passes the extraction through a SPEF file. Before,
its wires read with too little load: the same database gave CLK_HOST 1.678 to
2.773 ns and CLK_CORE 2.298 to 3.386 ns. The sign-off run's mean arrivals
(3.133 ns on CLK_HOST, 3.679 ns on CLK_CORE) agree with the new figures, so the
clock figures of route-3 were read too low as well. The project's timing
script (``make report-timing``) extracted the same way and read setup
+0.383 ns in route-3 where sign-off read -7.047 ns.

The bist mode's memory read was read on the final database with the slow
views, ``constraints/bist.sdc``, propagated clocks and ``scripts/parasitics.tcl``:

.. code-block:: tcl

   report_checks -from [get_pins u_core.cp_mem5.u_macro/A_CLK] -path_delay max
   report_checks -from [get_cells {u_core.cp_mem5.a_rdata*}] \
     -to [get_cells {u_core.u_mbist_host.*}] -path_delay max

From A_CLK to the capture register ``a_rdata[9]`` the slack is 0.788 ns (A_DOUT
at 6.942 ns after its clock pin), and from the capture register to the
comparator's ``group_mismatch[7]`` 5.835 ns, at 8.333 ns.

CLK_CORE's spread comes from the balance chains. The balancer sized them on
placement estimates (spread 0.516 ns), and the routed chains came out both
longer and shorter than planned: 244 sinks more than 0.3 ns below the median
and 149 more than 0.3 ns above it sit behind balance chains.

Sign-off, in the order it reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Cause, as read from the report
   * - design, placement, antenna, macros, parasitics, corners, power,
       exceptions
     - pass
     - power 106 mW on the workload
   * - structure, crossings, grid, ir, clocks, constrained, sdc, equiv, rtl,
       gatesim
     - every item passes; the check fails only on its stale pending row
     - IR drop 0.92% on VDD and 0.85% on VSS; clock slew 104 ps at typical;
       every gate-level run passes from all-ones and random starts
   * - lvs
     - pass, 25 of 25 items
     -
   * - drc
     - not finished when the run was recorded
     - the density deck and two extra decks found no marker
   * - size
     - fails
     - 96,129 cells against 96,000, from the word-by-word array mapping
   * - electrical
     - open
     - 150 pins over slew and 82 over capacitance at slow, SRAM inputs over
       their slew limit at typical and fast, two clock buffers at fanout 16
       and 9
   * - slack
     - open, 57 of 60
     - func and bist setup -1.884 ns at slow on 290 endpoints; shift hold
       -0.046 ns at fast on one endpoint
   * - routing
     - open
     - the 49 pad ports on TopMetal2 (no routing fault)
   * - goals
     - ERROR
     - the bench was not part of this run

Cause and fix. The setup and slew misses sit on long wires that the repair at
global route judged by their global routes. The worst path runs from
``u_chan_seq.state[3]`` through a nor2_2 driving 442 fF at 2.85 ns of slew into
the address of seg_mem0. A repair stage on the routed database was written
and tried on the route-3 database: its repairs took func setup from -5.9 to
-0.21 ns and met hold in func, but its detailed route did not converge (777
violations after 11 passes, mostly Metal2 shorts between new nets and wires
that it may not move). It is not part of the flow yet. Record eco-2 ran it, changed, on this run's
database.

Synthesis mapped every register array word by word here, to keep the names
of basis_unit's beta, which the coarse memory pass had merged into one wide
word (the rtl check of route-3 read four correct registers as different).
That cost 1,050 cells and the size check. ``flow/synth.tcl`` now maps only
beta that way, which gives 94,731 cells by the project's own count.

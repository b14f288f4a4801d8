route-3: first whole sign-off run, on a routed and filled chip
==============================================================

The RTL and constraints of commit ``22d6207`` (LANES 2, the same RTL as
place-4) were taken from synthesis to a filled GDS with the back-end scripts
of commit ``8680f71`` (repeated trunk runs, 1 um fill squares), on four
threads to placement and six after. The clone and spare-supply fixes of
``8680f71`` were not yet in the clock-tree script, and repair at global route
was off. Then ``signoff run signoff/nurbs_chip.toml -j 4`` ran on the result.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to placement
     - about 27 min
     - as place-4
   * - Clock trees and repair
     - 18:14
     - balancer: CLK_CORE spread 0.499 ns, CLK_HOST 2.81 to 3.29 ns
   * - Global route
     - 7:45
     - no overflow, 11.2 m of wire, 555 diodes for antennas
   * - Detailed route
     - 48:56
     - 0 DRC violations, 0 antenna violations
   * - Final report and GDS with fill
     - 5:49 and about 12 min
     -

Own checks on the final database (slow corner, late derate, extracted):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - CLK_HOST insertion, every sink
     - 1.744 to 2.226 ns, passes
     - 3.5 ns
   * - CLK_HOST skew
     - 0.482 ns, passes
     - 0.6 ns
   * - CLK_CORE skew
     - 0.767 ns, fails
     - 0.6 ns
   * - Utilization
     - 54.9%, fails
     - 53%
   * - Decap, lowest 200 um tile
     - 1.66% (1 of 151 tiles under 4%), fails
     - 4%
   * - Spare flop, farthest flop
     - 122.8 um, passes
     - 150 um
   * - Four-state simulation
     - passes
     -
   * - Scan flush
     - fails, chains 2, 3 and 4 stop at unclocked cells
     -

The sign-off command, in the order it reported. It ended with SIGNOFF FAIL
after 10,227 s:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Cause, as read from the report
   * - design, size, placement, antenna, bench, coverage, power, parasitics, corners
     - pass
     -
   * - lvs
     - pass, 25 of 25 items
     -
   * - structure
     - fails
     - the 12 lockup latches are not listed under [[allow]], and three cloned
       clock gates have an open CLK pin
   * - equiv
     - fails
     - 12 registers behind the cloned clock gates have no clock
   * - crossings
     - fails, 9 of 18
     - the boundary-scan capture paths from the host pins have no
       [[crossing]] entry, two entries match nothing, and rst_core_n reaches
       the boundary-scan cells through the TAP's logic
   * - grid, ir
     - fail, ERROR
     - 7,974 supply pins of the spare cells are on no net
   * - electrical
     - fails, 1 of 28
     - 381 pins over the slew limit at the slow corner (7.9 ns at worst), 92
       over capacitance, one clock buffer with fanout 16, because nothing
       repairs the routed wires
   * - slack
     - fails, 47 of 60
     - func setup -7.047 ns at slow on 1,089 endpoints (behind the slew
       misses), hold -0.065 ns at fast on 38, shift hold -1.171 ns on 236
   * - drc
     - fails, 3 of 9
     - the fill squares of Metal1, Metal3 to Metal5 and TopMetal2 lie off the
       5 nm grid (about 120,000 shapes), and one 800 um window of Metal2 is
       under 25%
   * - routing
     - fails, 5 of 6
     - 49 pad nets reach TopMetal2 at their pads, above the Metal5 limit
   * - gatesim
     - fails, 0 of 24
     - from an all-ones start every run stops at 0.04 us, where the bench's
       setpoint monitor reads 0xffffffff before the reset has acted
   * - rtl
     - fails, 4 of 6
     - the next states of 53 registers (``u_step_math.mul_a_q`` among them)
       differ from the RTL, not yet traced, and 12 registers behind the
       unclocked clones differ in clock
   * - mutants
     - open, the pending row
     -
   * - goals
     - pass
     -
   * - record
     - ERROR
     - runs/signoff.csv does not exist yet

The project's own timing script, which extracts with the flow's rules and
reads the same modes, gave +0.383 ns of setup on CLK_CORE at slow. It does not
see the slew that sign-off computes on the long wires, so its figure is not
used. The failures point to the flow, not to the RTL: the clone fix and the
spare supplies (``8680f71``), repair at global route (now on in
``flow/config.mk``), a hold repair on the routed database, skew balancing
against routed wires, and a core large enough for 53% at the end.

The clock figures above were read with wires at too little load: the own
scripts then took the extraction in the same session, and run route-4 showed
that it must pass through a SPEF file (there CLK_HOST read 1.678 to 2.773 ns
before and 2.906 to 3.496 ns after). They are not valid figures of route-3.

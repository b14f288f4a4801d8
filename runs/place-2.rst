place-2: placement at two lanes on the 2.4 mm core
==================================================

The RTL of commit ``d09dfe7`` (LANES 2) was synthesized, floorplanned and
placed with ``make place`` on four threads: synthesis 2:33, floorplan about
0:30, global placement 5:46, resizing 0:39 and detailed placement 1:07.

``make check-floorplan`` passed every item::

   PASS utilization: 49.4% (cells 1503218 um2, macros 1343351 um2, core 5760720 um2), band 40..53%
   PASS keep_outs: 0 cells in a halo of 40.0 um on the pin edge and 20.0 um elsewhere
   PASS pin_sides: 49 signal pads; misplaced: none

and ``make check-floorplan-fault`` showed the check failing on a copy with
cp_mem2 flipped (``FAIL macro_cp_mem2: row R4 west column, R0, pins face south
(planned north)``). ``signoff run --early`` gave SIGNOFF PARTIAL with lock,
sdc (31 items), constrained (26) and exceptions (3) passing.

Timing at the slow corner, func mode, placement parasitics, ideal clocks
(``scripts/report_placed.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS
     - Worst path
   * - CLK_CORE
     - -5.418 ns
     - ``u_chan_seq.state[0]`` to ``u_step_math.mul_b_q[11]``
   * - CLK_HOST
     - -1.724 ns
     - ``u_chan_seq.ring_error[0]`` to ``u_host_port`` status synchronizer
   * - TCK
     - +35.919 ns
     - ``u_jtag_tap.tdo`` to ``tdo``

TNS over all clocks is -4,187.5 ns. The CLK_CORE path is the same as in
place-1: the sequencer's state selects the multiplier's operands from
registers far apart, and 24 of the path's cells are buffers on long nets.
The fix belongs in the RTL: register the operand selects a cycle earlier and
keep the operand registers beside the multiplier. The CLK_HOST miss is a
crossing that the constraints do not bound yet: chan_error is now formed from
both the knot and the ring error registers, which the set_max_delay list does
not name, and the OR ahead of the synchronizer breaks the synchronizer rule
too. Both stay open.

The placer's routing estimate shows 11.7% of tiles over capacity at the start
of global placement, so routability is not yet known.

synth-2: cell count at each lane count
======================================

The flow's synthesis (``flow/synth.tcl``, ABC with area recovery) was run on
the RTL of commit ``d09dfe7`` at LANES 2, 3 and 4. Logic cells are counted
with every buffer set aside, and pads and macros left out.

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
     - Flip-flops
     - Logic area
   * - 2
     - 86,049
     - 10,992
     - 1.22 mm2
   * - 3
     - about 92,600
     - 11,188
     - about 1.3 mm2
   * - 4
     - 97,124
     - 11,359
     - 1.34 mm2

Every count is above the planned 32,000, so two lanes come nearest and LANES
is 2 in ``rtl/nurbs_core.sv`` and the flow. With two lanes the bench's longest
correction step is 116 cycles, the longest channel tick 507 and the longest
tick 2,954, all within the three-lane bounds of 128, 560 and 3,750. The
model's worst case at two lanes, a correction step that enters a span over a
triple knot with four window reads, takes 132 cycles, which is within the
two-lane bound of 140 but not within 128.

The LANES 2 and 4 figures were counted from their synthesis reports by a
short script. The LANES 3 figure was taken by hand from the cell list of the
same RTL's synthesis before LANES was changed, whose report was then
overwritten, so it is given as an estimate.
